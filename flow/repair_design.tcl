source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl

load_stage 2_global_place

# ELECTRICAL REPAIR
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_repair_design
