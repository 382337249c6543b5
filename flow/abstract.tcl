source [file join [file dirname [info script]] common.tcl]

load_stage 4_detail_place

# VIEWS FOR THE TOP
# The placed partition stands in for the routed one until the full pass, so
# the top's timing through these views is an estimate.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
write_timing_model -library_name ${level}_SS $out_dir/${level}_SS.lib
