# CELLS AND MACROS
set lefs [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_128x64.lef]

# CORNERS
# Placement times at SS alone. From the clock tree on, each stage loads SS and
# FF together, so that hold is repaired at both. A partition's views for one
# corner are written by a run of their own with FLOW_CORNER set.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set repair_corners {SS FF}

proc corner_liberty_files {corner} {
  global platform_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The kit gives the macros one view, which serves every corner.
  lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib
  lappend files $platform_dir/lib/NLDM/fakeram7_128x64.lib
  foreach view [block_views] {
    if {[file extension $view] == ".lib"} {
      lappend files [regsub {_SS\.lib$} $view _$corner.lib]
    }
  }
  return $files
}

# PARTITION VIEWS AT THE TOP
# The list names each partition's LEF and SS Liberty; the other corners lie beside it.
proc block_views {} {
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    return $::env(FLOW_BLOCK_VIEWS)
  }
  return {}
}
foreach view [block_views] {
  if {[file extension $view] == ".lef"} {
    lappend lefs $view
  }
}
set liberty_files [corner_liberty_files $corner]

# Half-pitch buffers and the HB delay cells stay out, as synthesis leaves them out.
# SLVT stays out of repair to keep its share of cells low.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFLQx4* *_SL}
