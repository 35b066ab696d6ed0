# ldpc_top routing aids for the route, ECO and finish stages

# Hooks of the router's own steps
if {![info exists ::env(ROUTE_HOOKS)] || ![file exists $::env(ROUTE_HOOKS)]} {
  error "ROUTE_HOOKS must name the router's hook file"
}
source $::env(ROUTE_HOOKS)

# SRAM pin access
# The SRAM's pins are 24 nm squares on M4 at its west edge, and its own M4 supply rails
# start 24 nm east of them, in line with some. A via from M5 onto a pin takes M4 past the
# pin's east edge, within the rails' spacing or onto them, and the router's minimum-area
# patch on such a via reaches further. A blockage on M5 over each SRAM's pin strip, from
# its west edge to where its M4 obstruction begins, leaves the pins to M4 wires from the
# west. The blockages are routing aids only and leave the database before its final views.
set sram_pin_strip 0.1

proc sram_pin_blockages {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set found {}
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
      lappend found $obstruction
    }
  }
  return $found
}

proc block_sram_pin_vias {} {
  global sram_pin_strip
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set strip [expr {round($sram_pin_strip * [$block getDbUnitsPerMicron])}]
  if {[llength [sram_pin_blockages]] > 0} {
    fail "the database already holds M5 blockages"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {[$inst getOrient] ne "R0"} {
      fail "SRAM [$inst getName] is not in R0, so its pin edge is not its west edge"
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    incr count
  }
  puts "sram pin strips: $count M5 blockages"
}

proc unblock_sram_pin_vias {} {
  set found [sram_pin_blockages]
  foreach obstruction $found {
    odb::dbObstruction_destroy $obstruction
  }
  puts "sram pin strips: [llength $found] M5 blockages removed"
}

# Routes to the end
# Detailed routing leaves a few markers where crossing wires meet at the die's edge. They
# are mended in place first, and the nets of those still left lose their wires and are
# routed again from their guides, a few rounds at most. Returns the markers left.
proc route_to_end {report rounds} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report -verbose 1
  set left [mend_routes]
  for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
    check_routes $report
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read_file $report]] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend nets $net
    }
    set nets [lsort -unique $nets]
    puts "route round $round: $left markers, [llength $nets] nets routed again"
    if {[llength $nets] == 0} break
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
    set left [mend_routes]
  }
  check_routes $report
  set counted [regexp -all -line {^\s*violation type} [read_file $report]]
  puts "route: $left markers left after mending, $counted in the final check"
  return $counted
}
