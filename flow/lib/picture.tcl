# Layout picture from a DEF, for the open tool (openroad) with QT_QPA_PLATFORM=offscreen

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, blocks and pins, without the grid, which would hide them
set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false
  Layers/M1 false Layers/M2 false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
