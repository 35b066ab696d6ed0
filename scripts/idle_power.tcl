# Idle-power ratio of the engines' standard cells, from pin activity of the idle and workload runs

set design $::env(DESIGN)
set activity_dir $::env(ACTIVITY_DIR)
set limit_pct $::env(IDLE_LIMIT_PCT)
set report $::env(REPORT)
package require json

# Kit views at the typical corner
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}

# Routed engine with its parasitics
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The total of one activity file, which must annotate every pin
proc engine_power {saif} {
  global design activity_dir
  read_saif -scope $design $saif
  set annotation $activity_dir/annotation.txt
  report_activity_annotation > $annotation
  set text [read [open $annotation]]
  if {![regexp {unannotated\s+(\d+)} $text -> unannotated] || ![regexp {saif\s+(\d+)} $text -> annotated]} {
    error "no annotation counts for $saif"
  }
  if {$unannotated > 0.01 * ($annotated + $unannotated)} {
    error "$saif leaves $unannotated of [expr {$annotated + $unannotated}] pins without activity"
  }
  set power_file $activity_dir/power.json
  report_power -format json -digits 6 > $power_file
  set power [json::json2dict [read [open $power_file]]]
  return [dict get $power Total total]
}

# Every engine in both runs
set out [open $report w]
puts $out [format "%-10s %12s %12s %8s" engine "idle mW" "load mW" ratio]
set idle_sum 0.0
set load_sum 0.0
set engines [lsort -dictionary [glob -tails -directory $activity_dir idle_*.saif]]
if {[llength $engines] == 0} {
  error "no activity files in $activity_dir"
}
foreach idle_file $engines {
  regexp {idle_(\d+)\.saif} $idle_file -> engine
  set idle [engine_power $activity_dir/idle_$engine.saif]
  set load [engine_power $activity_dir/workload_$engine.saif]
  set idle_sum [expr {$idle_sum + $idle}]
  set load_sum [expr {$load_sum + $load}]
  puts $out [format "%-10s %12.5f %12.5f %7.2f%%" $engine [expr {$idle * 1e3}] [expr {$load * 1e3}] [expr {100 * $idle / $load}]]
}

set ratio_pct [expr {100 * $idle_sum / $load_sum}]
puts $out [format "%-10s %12.5f %12.5f %7.2f%%" all [expr {$idle_sum * 1e3}] [expr {$load_sum * 1e3}] $ratio_pct]
puts $out [format "idle power: %.2f%% of full load over %d engines, at most %s%%" $ratio_pct [llength $engines] $limit_pct]
if {$ratio_pct > $limit_pct} {
  puts $out "FAIL: idle power above the limit"
}
close $out
