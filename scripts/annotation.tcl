# Drivers that the parasitics leave without wires
# report_parasitic_annotation also counts a driver whose net reaches no other pin, such as the
# unused carry output of a full adder: it has no wire to annotate and switches no load. Such a
# driver is listed apart; every other unannotated or partially annotated driver is a gap. A
# line of the report that does not parse, or a pin that the netlist does not hold, is a gap too.
# Returns a dict: gaps (pin names with their reasons), loadless (pin names).
proc parasitic_gaps {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set counts [dict create]
  set gaps {}
  set loadless {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      lappend gaps "$name (unparsed line of the annotation report)"
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend gaps "$name ($section, not found as one pin)"
      continue
    }
    if {$section eq "unannotated" && [pin_loads $pin] == 0} {
      lappend loadless $name
    } else {
      lappend gaps "$name ($section)"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      lappend gaps "no count of $section drivers in the annotation report"
    }
  }
  set listed [expr {[llength $gaps] + [llength $loadless]}]
  set counted 0
  dict for {section count} $counts {
    incr counted $count
  }
  if {$listed < $counted} {
    lappend gaps "the annotation report counts $counted drivers and names $listed"
  }
  return [dict create gaps $gaps loadless $loadless]
}

# Number of pins and ports that a driver's net reaches besides the driver
proc pin_loads {pin} {
  # A pin on no net comes back as NULL
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      incr loads
    }
  }
  incr loads [llength [get_ports -quiet -of_objects $net]]
  return $loads
}
