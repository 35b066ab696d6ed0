# Scan insertion by odb: flop swap after the floorplan, stitching by location after placement

# ASAP7's scan flop SDFHxN has the pins of DFFHQNxN plus SE and SI. The masters differ in
# pin count, so dbInst swapMaster refuses them: each flop is made again under its own name.
# Until the chain is stitched, SI listens to the flop's own QN. That keeps every SI timed
# without pulling flops together in global placement.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      fail "no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [output_net $flop QN]
    incr swapped
  }
  set left [llength [scan_flops DFF*]]
  puts "scan swap: $swapped flops now scan flops, $left plain flops left"
  if {$left > 0} {
    fail "$left flops have no scan twin"
  }
  return $swapped
}

proc scan_flops {{pattern SDFH*}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The net on a port, made if synthesis left the port bare
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# One chain through every scan flop, in a snake over bands of rows so that each hop is short.
# ASAP7's scan flops have only QN, so the chain inverts at every flop.
proc stitch_scan_chain {in_port out_port {band_rows 8}} {
  set elements {}
  foreach flop [snake_order [scan_flops] [band_height $band_rows]] {
    lappend elements [list $flop SI QN]
  }
  link_scan_chain [port_net $in_port] $elements $out_port
  puts "scan chain: [llength $elements] flops from $in_port to $out_port"
  return [llength $elements]
}

proc band_height {band_rows} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {$band_rows * $row_height}]
}

# Flops in a snake: west to east in even bands of rows, east to west in odd ones
proc snake_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  # Tcl's lsort is a merge sort, so the second sort keeps the order along each band.
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Links the elements of a chain, each {instance input_pin output_pin}, from a net to an
# output port. A tie cell that held the port goes with its net.
proc link_scan_chain {in_net elements out_port} {
  set block [ord::get_db_block]
  set previous $in_net
  foreach element $elements {
    lassign $element inst in_pin out_pin
    set input [$inst findITerm $in_pin]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $previous
    set previous [output_net $inst $out_pin]
  }

  set out [$block findBTerm $out_port]
  set old [$out getNet]
  if {$old eq $previous} return
  $out disconnect
  if {$old ne "NULL"} {
    drop_dead_driver $old
  }
  $out connect $previous
}

# Removes a net that drives nothing, with its driver if that is a standard cell, and so on
# back through the driver's inputs (a tie cell and the buffer behind it, say)
proc drop_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} return
  if {[llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    if {![[lindex $iterms 0] isOutputSignal] || [[$driver getMaster] isBlock]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# Clock port that reaches a clock pin, through clock gates, buffers and inverters; empty if none
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}
