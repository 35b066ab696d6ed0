# ASAP7 technology, cells, corners and wire values, read from the kit at run time

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {R L SL}

proc read_kit_lefs {} {
  global platform vt_flavors
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Corner name to the kit's Liberty tag
array set corner_tag {slow SS typical TT fast FF}

proc kit_liberty_files {corner} {
  global platform vt_flavors corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_flavors {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${release}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

# Reads every corner's cells plus the extra views given per corner (macros, blocks)
proc read_kit_corners {corners {extra {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    if {[dict exists $extra $corner]} {
      foreach file [dict get $extra $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}

# Wire values
proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl

  # The platform's clock wire estimate (51 ohm/um) is that of the thin layers. Clock nets
  # take M4 and up, so M5's values stand for them.
  set_wire_rc -clock -layer M5
}

proc set_kit_dont_use {} {
  # Cells the platform bars to ease congestion, the flop without a scan twin, and the
  # negative-edge and scan flops, which only the scan swap may bring in.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}]
}

proc make_kit_tracks {} {
  global platform
  source $platform/openRoad/make_tracks.tcl
}
