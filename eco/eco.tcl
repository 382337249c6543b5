source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/reports.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] patch.tcl]

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match FILLER* $name] && ![string match DECAP* $name] && $name != $::tap_master}]
}

# START
# The routed layout of the stepping before, with its own extracted wires at
# both corners, and the B0 targets read on top of the A0 constraints.
read_libraries $repair_corners
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_constraints
read_sdc $::env(ECO_SDC)
if {[handoff_transition] > 0} {
  set handoff_input_transition($level) $eco_transition_limit
}
free_scan_ports
early_inputs
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer($level) -clock M4-$top_routing_layer($level)
foreach corner $repair_corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_budgets $::env(ECO_SDC)
puts "before the ECO"
report_timing_figures
report_check_types -max_slew -violators

set start_cells 0
set start_masters [dict create]
set start_places [dict create]
foreach inst [[block] getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  incr start_cells
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
foreach file [glob -nocomplain $::env(ECO_START_DIR)/hold_cells_*.txt] {
  file copy -force $file [file dirname $out_dir]
}

# REPAIR
# The tree stays as built, so only data nets are repaired. Fill leaves the
# rows first, and comes back once the changed nets are routed.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_PATCH)]} {
  source $::env(ECO_PATCH)
  apply_patch
}
set_opt_config -keep_logic 1
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $eco_slew_margin($level)
repair_timing_handed_off -setup -setup_margin $eco_setup_margin($level) -skip_cell_moves -skip_buffer_removal -skip_last_gasp
set before_hold [inst_names]
repair_timing_handed_off -hold -hold_margin $eco_hold_margin($level) -setup_margin $eco_setup_margin($level) \
  -max_buffer_percent $hold_buffer_percent
record_hold_cells $before_hold eco_[file tail [file dirname $out_dir]]

# Hold cells that drive long wires can break the transition limit again.
repair_design -slew_margin $eco_slew_margin($level)

# PORT NETS
# Repair leaves the nets of input ports as they are, so a port whose wire
# reaches its first cell too slowly gets a buffer at its pin.
set slew_aim [expr {$eco_transition_limit * (1.0 - $eco_slew_margin($level) / 100.0)}]
foreach port [all_inputs -no_clocks] {
  set bterm [[block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set slew 0.0
  foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  if {$slew <= $slew_aim} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  $net setDoNotTouch $kept
  puts [format "port: %s read %.1f ps, buffered at its pin" [get_full_name $port] $slew]
}

# LEGALIZE
# Cells that kept their size and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] || [$inst isFixed]} {
    continue
  }
  if {[dict get $start_masters $name] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS
set added 0
set resized 0
set moved 0
set touched_nets [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![is_standard_cell $inst]} {
    continue
  }
  set changed 1
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] != [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $start_places $name] != [$inst getLocation]} {
    incr moved
  } else {
    set changed 0
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
}
set removed 0
foreach name [dict keys $start_masters] {
  if {[[block] findInst $name] == "NULL"} {
    incr removed
  }
}
set touched [expr {$added + $resized + $moved + $removed}]
set share [expr {100.0 * $touched / $start_cells}]
puts [format "figure: eco_cells_added %d" $added]
puts [format "figure: eco_cells_resized %d" $resized]
puts [format "figure: eco_cells_moved %d" $moved]
puts [format "figure: eco_cells_removed %d" $removed]
puts [format "figure: eco_cells_touched_pct %.2f" $share]
set count_file [open [file dirname $out_dir]/eco_cells.txt w]
puts $count_file "start_cells $start_cells"
puts $count_file "added $added"
puts $count_file "resized $resized"
puts $count_file "moved $moved"
puts $count_file "removed $removed"
puts $count_file "touched_pct [format %.2f $share]"
close $count_file
if {$share > $eco_touch_limit_pct} {
  error "the ECO touches [format %.2f $share]% of the standard cells, over $eco_touch_limit_pct%"
}

# ROUTE
# Nets on changed cells lose their old wires and are routed again.
foreach net [dict values $touched_nets] {
  if {[$net getWire] != "NULL" && [$net getSigType] != "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "global route end: eco"
set reports [file dirname $out_dir]/final/reports
file mkdir $reports
detailed_route -output_drc [file normalize $reports/route_drc.rpt] -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL LAYOUT
set final_dir [stage_dir 8_fill]
save_stage 8_fill
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $final_dir/$level.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner $repair_corners {
  read_spef -corner $corner $final_dir/$level.spef
}
read_budgets $::env(ECO_SDC)
puts "after the ECO"
write_stage_reports 8_fill
