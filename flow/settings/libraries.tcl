# CELLS AND MACROS
set lefs [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_128x64.lef]

# CORNER
# The flow times at SS; the partitions' views for TT and FF are written in
# runs of their own with FLOW_CORNER set.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x128.lib
lappend liberty_files $platform_dir/lib/NLDM/fakeram7_128x64.lib

# PARTITION VIEWS AT THE TOP
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach view $::env(FLOW_BLOCK_VIEWS) {
    if {[file extension $view] == ".lef"} {
      lappend lefs $view
    } else {
      lappend liberty_files $view
    }
  }
}

# Half-pitch buffers and the HB delay cells stay out, as synthesis leaves them out.
# SLVT stays out of repair to keep its share of cells low.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFLQx4* *_SL}
