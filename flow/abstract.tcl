source [file join [file dirname [info script]] common.tcl]

# The views are timed without the input driver, which the top supplies itself.
set stage 4_detail_place
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
  set stage $::env(FLOW_VIEW_STAGE)
}
set view_dir [stage_dir $stage]
if {$stage != "4_detail_place"} {
  set view_dir [file dirname $out_dir]/views
}
file mkdir $view_dir
set sdc_text [read [open $::env(FLOW_SDC)]]
set view_sdc [open $view_dir/view.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $view_sdc
set ::env(FLOW_SDC) $view_dir/view.sdc

# VIEWS FOR THE TOP
# Each corner's view is written by a run of its own, so no corner's delays
# leak into another. A placed partition stands in for the routed one until
# the full pass, with estimated wires and ideal clocks; the routed one is
# timed on its extracted wires and its built tree.
if {$stage == "4_detail_place"} {
  load_stage $stage
  estimate_parasitics -placement
} else {
  read_libraries
  read_db [stage_dir $stage]/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef [stage_dir $stage]/$level.spef
}
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
