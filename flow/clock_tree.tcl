source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/reports.tcl

read_libraries $repair_corners
read_db [stage_dir 4_detail_place]/4_detail_place.odb
read_constraints
set_routing_layers -signal M2-$top_routing_layer($level) -clock M4-$top_routing_layer($level)
set_wire_rc -clock -layer M5

# PLACEMENT REGIONS
# A region fences its own cells in and every other cell out. It has done its
# work once the cells are placed, so it is dissolved here, and the tree, port
# and repair buffers can stand beside the cells they serve.
foreach region [[block] getRegions] {
  set group [[block] findGroup [$region getName]]
  if {$group != "NULL"} {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports leaves out the
# inputs held by case analysis in the functional constraints, which switch in
# shift mode (scan_en, scan_in), so these get theirs one by one.
buffer_ports -inputs -outputs
set before_ports [inst_names]
foreach port [all_inputs -no_clocks] {
  set net [[[block] findBTerm [get_full_name $port]] getNet]
  if {$net == "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
}
# Setup repair took some of these out again while the scan ports were held
# constant, and at the top it moved the reset synchronizer back onto the
# core_rst_n port net, so the scan port buffers and every port net are kept.
foreach inst [[block] getInsts] {
  if {![dict exists $before_ports [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach port [[block] getBTerms] {
  set net [$port getNet]
  if {$net != "NULL" && [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers, so their clock pins leave the net while it builds and
# join the register tree afterwards, beside the register nearest to each pin.
set sram_clocks {}
foreach sram [insts_of_master fakeram*] {
  set pin [$sram findITerm clk]
  lappend sram_clocks $sram [$pin getNet]
  $pin disconnect
}

# TREE
if {$level == "bkh_top"} {
  source $flow_dir/clock_trunk_top.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
}

set index 0
foreach {sram net} $sram_clocks {
  set register [hang_on_register_tree $sram $net $index]
  puts "clock: [$sram getName] beside the leaf of $register"
  incr index
}
detailed_placement

# TIMING REPAIR
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
free_scan_ports
early_inputs
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_budgets
report_clock_tree_figures

repair_timing_handed_off -setup -setup_margin $post_tree_setup_margin
detailed_placement
set before_hold [inst_names]
estimate_parasitics -placement
read_budgets
repair_timing_handed_off -hold -hold_margin $hold_margin($level) -setup_margin $hold_setup_margin($level) -max_buffer_percent $hold_buffer_percent
detailed_placement
record_hold_cells $before_hold 5_clock_tree
check_placement -verbose

estimate_parasitics -placement
read_budgets
write_stage_reports 5_clock_tree
save_stage 5_clock_tree
