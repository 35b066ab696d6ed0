# Abstract views of a routed block for its parent: the LEF, or one corner's Liberty

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl

set_thread_count 4
set design $::env(DESIGN)
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

if {$view eq "lef"} {
  read_db $::env(DESIGN_ODB)

  # The engine's parent routes over it on M7 only, so M1 to M6 are closed over the whole
  # block. The obstructions live in this session only.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

} else {
  # Timing model of one corner, with only that corner's libraries loaded, on the block's
  # extracted wires and its built clock tree. Scan enable is left free, so that the model
  # has the scan arcs that the parent's shift mode times.
  # A parent level reads its blocks' and macros' views of this corner too (VIEW_LIBS).
  set block_libs [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : {}}]
  read_kit_corners [list $view] [dict create $view $block_libs]
  read_db $::env(DESIGN_ODB)
  read_constraints_with_tree $::env(SDC_FILES)
  unset_case_analysis [get_ports scan_en]

  # The block's own 5% derates stay in, so that the setup and hold arcs at the inputs carry
  # them as the block's sign-off does. The parent's derates leave timing checks alone.
  read_spef $::env(DESIGN_SPEF)
  write_timing_model -library_name ${design}_$corner_tag($view) $views_dir/${design}_$corner_tag($view).lib
}
