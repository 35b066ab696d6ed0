# Equivalence of a netlist against its RTL, run as: tclsh tools/equiv.tcl NAME=VALUE ...

array set arg {blackboxes {} macro_libs {} ignored {} resets {} reset_cycles 8 threads 4 budget 3600}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "argument '$word' is not NAME=VALUE"
  }
  set arg($name) $value
}
foreach name {top lists netlist stages work clocks libs} {
  if {![info exists arg($name)]} {
    error "argument $name= is missing"
  }
}
foreach path [list $arg(netlist) $arg(stages)] {
  if {![file exists $path]} {
    puts stderr "equiv: $path does not exist"
    exit 4
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc quoted_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted '$item'
  }
  return "\[[join $quoted {, }]\]"
}

# Sources
set sources {}
foreach list $arg(lists) {
  foreach line [split [read_text $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
      continue
    }
    if {$line ni $sources} {
      lappend sources [file normalize $line]
    }
  }
}

# Work folder
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level down.
set work [exec realpath -m $arg(work)]
file delete -force $work/in
file mkdir $work/in

# Reference
# Scan outputs are stitched in layout and are not in the RTL's function, so they are
# taken off both sides.
set libraries [concat $arg(libs) $arg(macro_libs)]
set command [list gatesyn ref --top $arg(top) --ignore-assertions --threads $arg(threads) \
  --remove-port scan_out --findings $work/in/reference.findings -o $work/in/reference.v]
foreach library $libraries {
  lappend command --lib $library
}
foreach box $arg(blackboxes) {
  lappend command --blackbox $box
}
if {[catch {exec {*}$command {*}$sources >@stdout 2>@stderr}]} {
  puts stderr "equiv: the reference could not be written"
  exit 4
}

# An x of the RTL (a read past the end of a table, say) may take any value in the netlist.
set golden_x free
foreach line [split [read_text $work/in/reference.findings] \n] {
  if {[regexp {^(x|z|undriven|latch|async|full_case|parallel_case|stop)\s} $line -> kind]} {
    puts "equiv: reference finding: $line"
    if {$kind in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
}

# Netlist without scan_out
set text [read_text $arg(netlist)]
set header_end [string first ";" $text [string first "module $arg(top)" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*(?=[,)])} $header "" header
regsub {\(\s*scan_out\s*,} $header "(" header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub -line {^(\s*)output(\s[^;]*\mscan_out\s*;)} $body {\1wire\2} body]} {
  puts stderr "equiv: no output scan_out in $arg(netlist)"
  exit 4
}
write_text $work/in/netlist.v "$header$body"

file copy $arg(stages) $work/in/stages
set clocks [quoted_list $arg(clocks)]

# Job
set job {}
lappend job "input_paths:"
lappend job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
lappend job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
lappend job "verilog_design1_top: '$arg(top)'"
lappend job "verilog_design2_top: '$arg(top)'"
lappend job "liberty_files: [quoted_list $libraries]"
lappend job "mode: replace"
lappend job "golden_x: $golden_x"
lappend job "coarse_cells: true"
lappend job "clock: $clocks"
if {[llength $arg(clocks)] > 1} {
  # Several clocks: the pulse guard is off, and crossings are left to the crossing check.
  lappend job "control_rule: off"
}
lappend job "constants: {scan_en: 0}"
if {[llength $arg(resets)] > 0} {
  set levels {}
  foreach reset $arg(resets) {
    lassign [split $reset =] name level
    lappend levels "$name: $level"
  }
  lappend job "reset: {[join $levels {, }]}"
  lappend job "reset_cycles: $arg(reset_cycles)"
}
if {[llength $arg(ignored)] > 0} {
  # Taps and fill have no function and no Liberty view.
  lappend job "ignored_cells: [quoted_list $arg(ignored)]"
}
lappend job "hints: \['in/stages'\]"
lappend job "threads: $arg(threads)"
lappend job "budget_wall_s: $arg(budget)"
lappend job "report_json: report.json"
lappend job "log_file: eqcheck.log"
write_text $work/job.yaml "[join $job \n]\n"

# Proof
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  } else {
    puts stderr "equiv: $result"
    set status 5
  }
}
exit $status
