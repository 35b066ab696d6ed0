# Read-back of one level of the hand-off set: its database, or its views with the netlist at one corner

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set design $::env(DESIGN)
set part $::env(PART)
set set_dir $::env(SET_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set faults 0

proc fault {message} {
  global faults
  incr faults
  puts "FAIL: $message"
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
  return $path
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Runs a command and returns the warnings and errors that it printed
# A fill or tap cell without Liberty is expected: those cells hold no logic.
proc warnings_of {command} {
  tee -quiet -variable log $command
  puts -nonewline $log
  set found {}
  foreach line [split $log "\n"] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} continue
    if {[regexp {ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)\S* has no liberty cell} $line]} continue
    lappend found $line
  }
  return $found
}

proc read_clean {what command} {
  set found [warnings_of $command]
  if {[llength $found] > 0} {
    fault "$what raised [llength $found] warnings"
  }
}

# Database
# Both netlists must be exactly what the database writes.
if {$part eq "database"} {
  read_db [need_file $set_dir/$design.odb]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $design} {
    puts "FAIL: $design.odb holds no block $design"
    exit 1
  }
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts [format "database: %d instances, %d nets, die %.3f x %.3f um" [llength [$block getInsts]] \
    [llength [$block getNets]] [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]

  write_verilog $out_dir/database.v
  write_verilog -include_pwr_gnd $out_dir/database.pwr.v
  foreach {delivered written} [list $design.v database.v $design.pwr.v database.pwr.v] {
    if {[read_text [need_file $set_dir/$delivered]] ne [read_text $out_dir/$written]} {
      fault "$delivered differs from the netlist that $design.odb writes"
    } else {
      puts "database: $delivered is the database's netlist"
    }
  }
  file delete $out_dir/database.v $out_dir/database.pwr.v
  if {$faults > 0} { exit 1 }
  exit 0
}

# Views and netlist
# The blocks below come from the set too, each with its LEF and its Liberty of this corner.
# The macros have their kit views, the SRAM a typical view that stands in at every corner.
set corner $::env(CORNER)
set tag $corner_tag($corner)
set block_libs {}
read_kit_lefs
foreach lef $::env(MACRO_LEFS) {
  read_lef [need_file $lef]
}
foreach block_set $::env(BLOCK_SETS) {
  set block_name [file tail $block_set]
  read_lef [need_file $block_set/$block_name.lef]
  lappend block_libs [need_file $block_set/${block_name}_$tag.lib]
}
read_lef [need_file $set_dir/$design.lef]
foreach lib $::env(MACRO_LIBS) {
  need_file $lib
}
read_kit_corners [list $corner] [dict create $corner [concat $::env(MACRO_LIBS) $block_libs]]
read_liberty -corner $corner [need_file $set_dir/${design}_$tag.lib]

set netlist $set_dir/$design.v
if {$part eq "supplies"} {
  set netlist $set_dir/$design.pwr.v
}
read_clean "reading [file tail $netlist]" [list read_verilog [need_file $netlist]]
read_clean "linking [file tail $netlist]" [list link_design $design]

# Supply pins
# Every supply pin of every cell and block must be on VDD or VSS, which are the netlist's ports.
if {$part eq "supplies"} {
  set block [ord::get_db_block]
  foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} {
      fault "$design.pwr.v has no port $supply"
    }
  }
  set pins 0
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      incr pins
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
      }
    }
  }
  if {$pins == 0} {
    fault "$design.pwr.v connects no supply pin"
  } elseif {$open > 0} {
    fault "$open of $pins supply pins are not on their supply"
  } else {
    puts "supplies: [llength [$block getInsts]] instances, $pins supply pins, each on VDD or VSS"
  }
  if {$faults > 0} { exit 1 }
  exit 0
}

# Ports
# The netlist's ports, the LEF macro's signal pins and the Liberty cell's pins must agree in
# name and direction.
set netlist_ports [dict create]
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] [get_property $port direction]
}
set lef_pins [dict create]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fault "$design.lef has no macro $design"
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins [dict create]
set lib_cell [get_lib_cells -quiet ${design}_$tag/$design]
if {[llength $lib_cell] != 1} {
  fault "${design}_$tag.lib has no cell $design in library ${design}_$tag"
} else {
  foreach pin [get_lib_pins -quiet ${design}_$tag/$design/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
}
foreach {view pins} [list "the LEF" $lef_pins "the Liberty" $lib_pins] {
  set differ {}
  dict for {name direction} $netlist_ports {
    if {![dict exists $pins $name]} {
      lappend differ "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend differ "$name [dict get $pins $name], not $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $netlist_ports $name]} {
      lappend differ "$name not in the netlist"
    }
  }
  if {[llength $differ] > 0} {
    fault "[llength $differ] pins of $view disagree with the netlist, such as [join [lrange $differ 0 4] {, }]"
  }
}
if {$master ne "NULL"} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "ports: %d in the netlist, the LEF (%.3f x %.3f um) and the Liberty" [dict size $netlist_ports] \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Constraints, then parasitics
# The SDC is read after one timing update, so that the libraries' own warnings stay out of it.
set mode $::env(MODE)
set sdc [need_file $set_dir/$design.$mode.sdc]
report_worst_slack > /dev/null
read_clean "[file tail $sdc]" [list read_sdc $sdc]
set spef [need_file $set_dir/${design}_$tag.spef]
read_clean "[file tail $spef]" [list read_spef $spef]

# Annotation
# A driver whose net reaches nothing else (an unread input port, the unused output of an adder)
# has no wire to annotate and is listed apart. Every other driver must be annotated in full.
proc loads_of {object is_port} {
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set name [get_full_name $object]
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$is_port || [get_full_name $pin] ne $name} { incr loads }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {!$is_port || [get_full_name $port] ne $name} { incr loads }
  }
  return $loads
}

tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set counts [dict create]
set section ""
set gaps {}
set loadless {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} {
    lappend gaps "$name (unparsed line of the annotation report)"
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set loads [loads_of $pin 0]
  } elseif {[llength $port] == 1} {
    set loads [loads_of $port 1]
  } else {
    lappend gaps "$name ($section, neither one pin nor one port)"
    continue
  }
  if {$section eq "unannotated" && $loads == 0} {
    lappend loadless $name
  } else {
    lappend gaps "$name ($section)"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $counts $kind]} {
    lappend gaps "no count of $kind drivers in the annotation report"
  }
}
set reported [expr {[llength $gaps] + [llength $loadless]}]
set counted [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$reported < $counted} {
  lappend gaps "the annotation report counts $counted drivers and names $reported"
}

set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output || direction == bidirect"]]
incr drivers [llength [get_ports -quiet -filter "direction == input || direction == bidirect"]]
set file [open $out_dir/unannotated_${mode}_$tag.rpt w]
puts $file "Drivers with loads, unannotated or partially annotated:\n[join $gaps \n]"
puts $file "Unannotated drivers without load:\n[join $loadless \n]"
close $file
puts "annotation: [expr {$drivers - $counted}] of $drivers drivers annotated, [llength $loadless] unannotated without load,\
  [llength $gaps] with loads unannotated or partially annotated"
if {[llength $gaps] > 0} {
  fault "[llength $gaps] drivers with loads unannotated or partially annotated by [file tail $spef], such as [join [lrange $gaps 0 2] {, }]"
}
if {$drivers - $counted <= 0} {
  fault "[file tail $spef] annotates no driver"
}

if {$faults > 0} { exit 1 }
puts "views: $design at $corner in mode $mode read back"
