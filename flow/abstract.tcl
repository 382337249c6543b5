source [file join [file dirname [info script]] common.tcl]

# The views are timed without the input driver, which the top supplies itself.
set sdc_text [read [open $::env(FLOW_SDC)]]
set view_sdc [open $out_dir/view.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $view_sdc
set ::env(FLOW_SDC) $out_dir/view.sdc

load_stage 4_detail_place

# VIEWS FOR THE TOP
# The placed partition stands in for the routed one until the full pass, so
# the top's timing through these views is an estimate. Each corner's view is
# written by a run of its own, so no corner's delays leak into another.
estimate_parasitics -placement
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
