source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

load_stage 1_floorplan

# FIRST PLACEMENT
# Chains are stitched by location, so a quick placement comes first.
global_placement -density $place_density($level)

# SCAN CHAINS
# A level's own chains start at the scan_in bits that no partition takes.
set free_inputs {}
foreach name [bus_bits scan_in*] {
  set net [[[block] findBTerm $name] getNet]
  if {$net == "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_inputs $name
  }
}
if {$level == "bkh_top"} {
  set core_count $top_core_chains
  set chains [dict create \
    core_clk [lrange $free_inputs 0 [expr {$core_count - 1}]] \
    apb_clk [lrange $free_inputs $core_count [expr {$core_count + $top_apb_chains - 1}]]]
} else {
  set chains [dict create core_clk $free_inputs]
}
set report [stitch_scan_chains $chains]
write_chain_report $report $out_dir/scan_chains.txt

# TIMING-DRIVEN PLACEMENT
# The stage ends legalized, so that its DEF keeps the macro halos and can be
# judged like a placed design.
global_placement -timing_driven -incremental -density $place_density($level)
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 2_global_place
write_verilog -remove_cells [list $tap_master] $out_dir/2_global_place.v

stop_on_faults global_place
