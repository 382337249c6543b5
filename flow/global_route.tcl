source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/reports.tcl

load_built_stage 5_clock_tree
set reports [stage_dir 6_global_route]/reports
file mkdir $reports

# ROUTE
# Each route ends with a line of its own in the log, so that the overflow
# that detailed routing starts from can be read off the last one.
foreach {layers adjustment} $layer_adjustment($level) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "global route end: first"

# REPAIR ON ROUTED WIRES
# Timing is judged first on the routes as they came, then repaired, and the
# routes of the nets that the repair touched are updated.
estimate_parasitics -global_routing
read_budgets
puts "before repair on global routes"
report_timing_figures

set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $route_slew_margin($level)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
puts "global route end: repair_design"

# Legalizing after a repair loses some of what it gained, so a second round
# follows on the updated routes.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  read_budgets
  repair_timing_handed_off -setup -setup_margin $route_setup_margin($level)
  set before_hold [inst_names]
  repair_timing_handed_off -hold -hold_margin $hold_margin($level) -setup_margin $hold_setup_margin($level) -max_buffer_percent $hold_buffer_percent
  record_hold_cells $before_hold 6_global_route_$round
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing_$round.rpt
  puts "global route end: repair_timing_$round"
}
check_placement -verbose

estimate_parasitics -global_routing
read_budgets
write_stage_reports 6_global_route
save_stage 6_global_route
