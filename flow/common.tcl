set flow_dir [file normalize [file dirname [info script]]]
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

source $flow_dir/settings/libraries.tcl
source $flow_dir/settings/floorplan.tcl

proc read_libraries {{corners {}}} {
  global lefs liberty_files
  foreach lef $lefs {
    read_lef $lef
  }
  if {$corners == {}} {
    foreach lib $liberty_files {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_netlist {} {
  global level
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}

# The messages of read_sdc are kept, so that a constraint that matches nothing
# can stop the flow.
proc read_constraints {} {
  global platform_dir dont_use_cells
  read_constraint_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc read_constraint_file {} {
  global sdc_messages
  set sdc_file $::env(FLOW_SDC)
  if {[handoff_transition] > 0} {
    set sdc_file [write_sdc_without_driver [list $sdc_file] $::out_dir/[file rootname [file tail $sdc_file]].undriven.sdc 1]
  }
  utl::teeStringBegin
  read_sdc $sdc_file
  if {[info exists ::env(FLOW_LAYOUT_SDC)] && $::env(FLOW_LAYOUT_SDC) != ""} {
    read_sdc $::env(FLOW_LAYOUT_SDC)
  }
  set sdc_messages [utl::teeStringEnd]
}

# PORT BUDGETS
# The budgets count from the register nearest the mean clock arrival, which
# is found when the constraints are read. Read before the stage's parasitics,
# the top's budgets counted from a register that sat at the mean only without
# wires. On one layout it was clocked 11 ps after the routed mean at FF, on
# another 71 ps before the tready inputs' capture registers, and repair put
# hold cells on those inputs that setup then lacked. Where the setting asks
# for it, the constraints are read again once the parasitics are in place.
proc read_budgets {args} {
  if {![info exists ::budgets_on_parasitics($::level)] || !$::budgets_on_parasitics($::level)} {
    return
  }
  read_constraint_file
  foreach sdc_file $args {
    read_sdc $sdc_file
  }
  free_scan_ports
  early_inputs
  set_propagated_clock [all_clocks]
}

# HAND-OFF INPUTS
# A level whose views the chip times with its own drivers is repaired with
# its data inputs free of the constraints' driving cell, and with the slew
# limit as their late transition around timing repair only, since
# repair_design would buffer a port net whose slew no buffer can mend.
proc handoff_transition {} {
  if {![info exists ::handoff_input_transition($::level)]} {
    return 0
  }
  return $::handoff_input_transition($::level)
}

# SDC WITHOUT THE INPUT DRIVER
# The chip drives a view's inputs with its own cells, so views are timed from
# the constraints without their driving cell. The top's repair keeps it on the
# clock ports, since the chip's clock cells are no ideal edge and the tree's
# root must be sized for them.
proc write_sdc_without_driver {sdc_files copy {clock_driver 0}} {
  set output [open $copy w]
  foreach sdc_file $sdc_files {
    set input [open $sdc_file]
    foreach line [split [read $input] "\n"] {
      if {[string match "set_driving_cell*" [string trim $line]]} {
        if {!$clock_driver} {
          continue
        }
        if {![regsub {\[all_inputs\]\s*$} $line {[clock_ports]} line]} {
          error "read_constraints: a driving cell on other than all inputs: $line"
        }
      }
      puts $output $line
    }
    close $input
  }
  close $output
  return $copy
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports $source
    }
  }
  return $ports
}

proc handoff_inputs {transition} {
  if {[handoff_transition] == 0} {
    return
  }
  set clock_names [lmap port [clock_ports] {get_full_name $port}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
      lappend inputs $port
    }
  }
  set_input_transition -max $transition $inputs
}

proc repair_timing_handed_off {args} {
  handoff_inputs [handoff_transition]
  repair_timing {*}$args
  handoff_inputs 0
}

# STAGES
# Placement stages stay in place/, the tree in cts/, routing in route/ and the
# filled layout in final/, each under build/LEVEL.
proc stage_dir {stage} {
  global out_dir
  set build [file dirname $out_dir]
  switch -glob $stage {
    [1-4]_* { return $build/place }
    5_* { return $build/cts }
    [67]_* { return $build/route }
    default { return $build/final }
  }
}

# The functional constraints hold scan_en and scan_in by case analysis. From
# the tree on, repair sees them free, so that the scan enable tree meets its
# slew limit and shift paths get their hold cells too.
# The scan inputs then take the shift mode's hold budget from their chain's
# clock, the last chains of the top being on apb_clk.
proc free_scan_ports {} {
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  set inputs {}
  foreach port [get_ports {scan_in[*]}] {
    lappend inputs [get_full_name $port]
  }
  set inputs [lsort -dictionary $inputs]
  set apb_inputs {}
  set early [expr {-$::scan_hold_allowance($::level)}]
  if {$::level == "bkh_top"} {
    set apb_inputs [lrange $inputs end-[expr {$::top_apb_chains - 1}] end]
    set inputs [lrange $inputs 0 end-$::top_apb_chains]
    set_input_delay {*}[at_mean_arrival apb_clk] -min $early [get_ports $apb_inputs]
  }
  set_input_delay {*}[at_mean_arrival core_clk] -min $early [get_ports $inputs]
}

# Inputs that flat timing reads earlier than the level does alone take a
# hold allowance in repair.
proc early_inputs {} {
  set ports [get_ports -quiet $::early_input_ports($::level)]
  if {[llength $ports] > 0} {
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::early_input_allowance($::level)}] $ports
  }
}

proc load_stage {stage} {
  read_libraries
  read_db [stage_dir $stage]/$stage.odb
  read_constraints
  set_routing_layers -signal M2-$::top_routing_layer($::level) -clock M4-$::top_routing_layer($::level)
}

# From the tree on, SS and FF are loaded together, the port budgets follow the
# built tree and clock wires are priced as M5.
proc load_built_stage {stage} {
  global repair_corners
  read_libraries $repair_corners
  read_db [stage_dir $stage]/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  free_scan_ports
  early_inputs
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$::top_routing_layer($::level) -clock M4-$::top_routing_layer($::level)
}

# Cells added since the grid was built get their supply pins joined here.
proc save_stage {stage} {
  set dir [stage_dir $stage]
  file mkdir $dir
  global_connect
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
}

proc block {} {
  return [ord::get_db_block]
}

# QUERIES
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc block_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc die_box {} {
  set box [[block] getDieArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# An SRAM's pins must lie on the tracks of their layer for the router to
# reach them, so place_macro nudges it onto them.
proc place_sram_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# PINS
# Pins go on the layer's own tracks, so that the next level's wires meet them squarely.
proc track_position {layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set origin [ord::dbu_to_microns [lindex $lines 0]]
  set step [ord::dbu_to_microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_pin_row {pins edge start pitch layer} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set position $start
  foreach pin $pins {
    set along [track_position $layer $position]
    switch $edge {
      bottom { set location [list $along $die_ly] }
      top    { set location [list $along $die_uy] }
      left   { set location [list $die_lx $along] }
      right  { set location [list $die_ux $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# KEEP-OUTS
# A placement blockage over each macro and its halo keeps cells off its pins
# from the first global placement on.
proc macro_keepouts {halo} {
  set margin [ord::microns_to_dbu $halo]
  lassign [core_box] core_lx core_ly core_ux core_uy
  foreach inst [block_insts] {
    set box [$inst getBBox]
    odb::dbBlockage_create [block] \
      [expr {max([$box xMin] - $margin, [ord::microns_to_dbu $core_lx])}] \
      [expr {max([$box yMin] - $margin, [ord::microns_to_dbu $core_ly])}] \
      [expr {min([$box xMax] + $margin, [ord::microns_to_dbu $core_ux])}] \
      [expr {min([$box yMax] + $margin, [ord::microns_to_dbu $core_uy])}]
  }
}
