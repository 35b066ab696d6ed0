# Routing steps of laypnr's own that the top's route, ECO and finish stages ask for by purpose

# Mends the markers that detailed routing left, in small windows, and returns how many are left
proc mend_routes {} {
  return [finish_route]
}

# Writes the markers of the routed design to a report, routing nothing
proc check_routes {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}
