# CORE CLOCK TRUNK OF THE TOP

proc polyline_point {points distance} {
  foreach {x0 y0} [lrange $points 0 1] break
  foreach {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $length == 0} {
      set share [expr {$length == 0 ? 0 : $distance / $length}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc polyline_length {points} {
  set total 0
  foreach {x0 y0} [lrange $points 0 1] break
  foreach {x1 y1} [lrange $points 2 end] {
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $total
}

# Distances along a polyline at which stations stand: the given ones, and as
# few more as keep every gap within the spacing.
proc station_distances {points fixed spacing} {
  set length [polyline_length $points]
  set fixed [lsort -real -unique [concat 0 $fixed $length]]
  set distances {}
  foreach from [lrange $fixed 0 end-1] to [lrange $fixed 1 end] {
    set count [expr {max(1, int(ceil(($to - $from) / $spacing - 1e-6)))}]
    for {set step 0} {$step < $count} {incr step} {
      lappend distances [expr {$from + $step * ($to - $from) / $count}]
    }
  }
  lappend distances $length
  return $distances
}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Mean insertion delay inside a partition at SS, read from its view at the
# slew given, halfway between the earliest and the latest register.
proc view_insertion {master slew} {
  foreach view [block_views] {
    if {[file tail $view] != "[$master getName]_SS.lib"} {
      continue
    }
    set handle [open $view]
    set text [read $handle]
    close $handle
    set templates [dict create]
    foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
      dict set templates $name [split $index ","]
    }
    set start [string first "pin(\"core_clk\")" $text]
    set body [string range $text $start [expr {$start + 4000}]]
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
      if {![regexp $pattern $body all template values]} {
        error "clock trunk: no $kind for core_clk in $view"
      }
      lappend delays [interpolate [dict get $templates $template] [split $values ","] $slew]
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
  }
  error "clock trunk: no SS view of [$master getName]"
}

proc interpolate {index values at} {
  set at [expr {min(max($at, [lindex $index 0]), [lindex $index end])}]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$at <= $x1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + double($at - $x0) / ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return [lindex $values end]
}

# FLOORPLAN
lassign [die_box] die_lx die_ly die_ux die_uy
set comp [lindex [insts_of_master bkh_comp] 0]
proc compare_inst_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
set slices [lsort -command compare_inst_x [insts_of_master bkh_slice]]
set first_box [[lindex $slices 0] getBBox]
set last_box [[lindex $slices end] getBBox]
set west_x [expr {([ord::dbu_to_microns [$first_box xMin]] + $die_lx) / 2}]
set east_x [expr {([ord::dbu_to_microns [$last_box xMax]] + $die_ux) / 2}]
set south_y [expr {([ord::dbu_to_microns [$first_box yMin]] + $die_ly) / 2}]

set clock_port [[block] findBTerm core_clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set slice_pins {}
foreach slice $slices {
  lappend slice_pins [$slice findITerm core_clk]
}
set comp_pin [$comp findITerm core_clk]
lassign [pin_xy $comp_pin] comp_x comp_y

# The compositor's branch rises in the channel between the slices under its pin.
set branch_x $comp_x
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  set gap_lx [ord::dbu_to_microns [[$left getBBox] xMax]]
  set gap_ux [ord::dbu_to_microns [[$right getBBox] xMin]]
  if {$comp_x > $gap_lx - 6 && $comp_x < $gap_ux + 6} {
    set branch_x [expr {($gap_lx + $gap_ux) / 2}]
  }
}

# SINKS
# Each clock pin of the top's own cells joins the station nearest to it.
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend sinks $iterm
}

set east_sum 0
set east_count 0
set east_edge [ord::dbu_to_microns [$last_box xMax]]
foreach iterm $sinks {
  lassign [pin_xy $iterm] x y
  if {$x > $east_edge} {
    set east_sum [expr {$east_sum + $y}]
    incr east_count
  }
}
set east_y [expr {$east_count > 0 ? $east_sum / $east_count : $south_y}]

# STATIONS
# The partition trunk runs to the last slice's pin, with fixed stations under
# each slice pin and at the compositor's branch. The register trunk starts at
# that branch, behind a delay chain that all the top's registers share, and
# runs west to the clock pin and east up the east channel, so that the
# registers are balanced by a common delay rather than by long chains of their
# own.
set last_pin_x [lindex [pin_xy [lindex $slice_pins end]] 0]
set trunk [list $west_x $port_y $west_x $south_y $last_pin_x $south_y]
set trunk_start [expr {abs($port_y - $south_y)}]
set fixed {}
foreach pin $slice_pins {
  lappend fixed [expr {$trunk_start + [lindex [pin_xy $pin] 0] - $west_x}]
}
set branch_at [expr {$trunk_start + $branch_x - $west_x}]
lappend fixed $branch_at
set comp_line [list $branch_x $south_y $branch_x [expr {$comp_y - 2.0}]]
set west_line [list $branch_x $south_y $west_x $south_y $west_x $port_y]
set east_line [list $branch_x $south_y $east_x $south_y $east_x $east_y]

create_ndr -name clock_trunk -width *2 -spacing *2
set root [clock_cell $trunk_buffer clock_trunk_root [expr {$die_lx + 1.0}] $port_y]
[$root findITerm A] connect $port_net
set root_net [clock_net clock_trunk_root_net]
[$root findITerm Y] connect $root_net
foreach iterm $sinks {
  $iterm disconnect
}
foreach pin [concat $slice_pins [list $comp_pin]] {
  $pin disconnect
}

set station_index 0
proc build_line {kind name points fixed input_net} {
  global trunk_spacing trunk_buffer station_index
  upvar #0 $kind stations
  set previous $input_net
  set built {}
  foreach distance [lrange [station_distances $points $fixed $trunk_spacing] 1 end] {
    lassign [polyline_point $points $distance] x y
    set inst [clock_cell $trunk_buffer clock_trunk_$station_index $x $y]
    [$inst findITerm A] connect $previous
    set previous [clock_net clock_trunk_net_$station_index]
    [$inst findITerm Y] connect $previous
    assign_ndr -ndr clock_trunk -net [$previous getName]
    lappend stations [list $name $distance $x $y $inst $previous]
    lappend built [list $distance $x $y $previous]
    incr station_index
  }
  return $built
}
proc station_net_at {built distance} {
  foreach station $built {
    if {abs([lindex $station 0] - $distance) < 1e-3} {
      return [lindex $station 3]
    }
  }
  error "clock trunk: no station at $distance"
}

set partition_stations {}
set register_stations {}
assign_ndr -ndr clock_trunk -net [$root_net getName]
set trunk_built [build_line partition_stations trunk $trunk $fixed $root_net]
set junction_net [station_net_at $trunk_built $branch_at]
set comp_built [build_line partition_stations comp $comp_line {} $junction_net]

lassign [polyline_point $trunk $branch_at] x y
set register_head [clock_cell $trunk_buffer clock_trunk_registers [expr {$x + 1.0}] $y]
[$register_head findITerm A] connect $junction_net
set register_net [clock_net clock_trunk_registers_net]
[$register_head findITerm Y] connect $register_net
assign_ndr -ndr clock_trunk -net [$register_net getName]
build_line register_stations west $west_line {} $register_net
build_line register_stations east $east_line {} $register_net
set stations [concat $partition_stations $register_stations]

# TAPS
# A tap starts as one cell beside its station, driving a partition pin or the
# net of the station's own registers. Its delay chain grows in front of it.
set taps [dict create]
proc add_tap {name station_net x y {master {}}} {
  global tap_buffer taps
  if {$master == {}} {
    set master $tap_buffer
  }
  set cell [clock_cell $master clock_tap_$name [expr {$x + 0.5}] $y]
  [$cell findITerm A] connect $station_net
  set net [clock_net clock_tap_${name}_net]
  [$cell findITerm Y] connect $net
  dict set taps $name [list $cell A {}]
  return $net
}

foreach slice $slices pin $slice_pins {
  lassign [pin_xy $pin] x y
  set distance [expr {$trunk_start + $x - $west_x}]
  set net [add_tap [$slice getName] [station_net_at $trunk_built $distance] $x $south_y]
  $pin connect $net
}
set comp_station [lindex $comp_built end]
set net [add_tap [$comp getName] [lindex $comp_station 3] [lindex $comp_station 1] [lindex $comp_station 2]]
$comp_pin connect $net

set groups [dict create]
foreach iterm $sinks {
  lassign [pin_xy $iterm] x y
  set best {}
  set best_distance 1e9
  foreach station $register_stations {
    lassign $station line distance sx sy inst net
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $station
    }
  }
  dict lappend groups [[lindex $best 4] getName] $iterm
}

# A clock gate has a tap of its own beside its station, so that its
# registers are balanced apart from the station's plain registers. The gate
# can stand far from its station, so its tap has a strong last cell, and the
# gates, which drive the roots of their trees, are sized up from the single
# drive that synthesis gave them.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set leaf_nets {}
set gated_nets {}
foreach station $register_stations {
  lassign $station line distance x y inst net
  if {![dict exists $groups [$inst getName]]} {
    continue
  }
  set plain {}
  foreach iterm [dict get $groups [$inst getName]] {
    set sink [$iterm getInst]
    if {![string match ICG* [[$sink getMaster] getName]]} {
      lappend plain $iterm
      continue
    }
    $sink swapMaster [[ord::get_db] findMaster $gate_cell]
    set gate_net [add_tap [$sink getName] $net $x $y $gate_tap_buffer]
    $iterm connect $gate_net
    set gated [[$sink findITerm GCLK] getNet]
    lappend gated_nets $gated
    dict set taps [$sink getName] [lreplace [dict get $taps [$sink getName]] 2 2 [register_pins $gated]]
  }
  if {[llength $plain] == 0} {
    continue
  }
  set leaf_net [add_tap [$inst getName] $net $x $y]
  foreach iterm $plain {
    $iterm connect $leaf_net
  }
  dict set taps [$inst getName] [lreplace [dict get $taps [$inst getName]] 2 2 [register_pins $leaf_net]]
  lappend leaf_nets $leaf_net
}
puts "clock trunk: [llength $stations] stations, [dict size $taps] taps, [llength $leaf_nets] register groups, [llength $gated_nets] clock gates"
foreach station $stations {
  lassign $station line distance x y inst net
  puts [format "clock trunk: %-18s %-6s at %7.1f %7.1f um" [$inst getName] $line $x $y]
}

# LEAF TREES
# The builder builds the register groups' nets and those behind their clock
# gates first. It then builds apb_clk whole, and leaves every net of the
# core_clk network as it stands. The apb clock gates drive the roots of their
# trees too, so they are sized up like the commit gates. Neither build gives
# its nets a non-default rule (leaf_tree_ndr).
clock_tree_synthesis -clk_nets [lmap net [concat $leaf_nets $gated_nets] {$net getName}] -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -distance_between_buffers $leaf_buffer_distance -apply_ndr $leaf_tree_ndr

proc clock_network {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match {[BI][UN][FV]*} [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL" && [lsearch $nets [$output getNet]] < 0} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}
set apb_net [[[block] findBTerm apb_clk] getNet]
foreach net [clock_network $apb_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
      $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    }
  }
}
set_cts_config -skip_nets [lmap net [clock_network $port_net] {$net getName}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -distance_between_buffers $leaf_buffer_distance -apply_ndr $leaf_tree_ndr

# BALANCE
# Each tap's registers are clocked, on average, with the latest group at the
# first reading: a partition counts its pin's arrival and the mean insertion
# delay that its view gives at SS.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc partition_tap {name} {
  set inst [[block] findInst $name]
  return [expr {$inst != "NULL" && [[$inst getMaster] isBlock]}]
}

proc tap_arrival {name} {
  global taps
  lassign [dict get $taps $name] head pin registers
  if {[partition_tap $name]} {
    set pin [get_pins $name/core_clk]
    set slew [get_property $pin slew_max_rise]
    return [expr {[get_property $pin arrival_max_rise] + [view_insertion [[[block] findInst $name] getMaster] $slew]}]
  }
  set total 0
  foreach register $registers {
    set pin [get_pins -quiet $register]
    if {[llength $pin] != 1} {
      error "clock trunk: no pin $register"
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# The shared chain brings the latest register group to the latest partition.
estimate_parasitics -placement
set partition_latest 0
set register_latest 0
foreach name [dict keys $taps] {
  set arrival [tap_arrival $name]
  if {[partition_tap $name]} {
    set partition_latest [expr {max($partition_latest, $arrival)}]
  } else {
    set register_latest [expr {max($register_latest, $arrival)}]
  }
}
set shared [expr {max(0, int(round(($partition_latest - $register_latest) / $delay_step_estimate)))}]
puts [format "clock balance: registers %.1f ps, partitions %.1f ps, %d cells shared" $register_latest $partition_latest $shared]

# Delay cells go in front of the chain's head pin, at the head's place, and
# the last one inserted becomes the new head.
proc lengthen_chain {head pin count} {
  global delay_buffer
  lassign [$head getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set cell 0} {$cell < $count} {incr cell} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "[$head getName]/$pin"] -location $location -buffer_name clock_delay -net_name clock_delay_net]
    set head [[block] findInst [get_full_name $buffer]]
    set pin A
  }
  return $head
}
lengthen_chain $register_head A $shared

proc tap_advance {name} {
  foreach {pattern advance} $::clock_tap_advance {
    if {[string match $pattern $name]} {
      return $advance
    }
  }
  return 0
}

set steps [dict create]
foreach name [dict keys $taps] {
  dict set steps $name $delay_step_estimate
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach name [dict keys $taps] {
    dict set arrivals $name [tap_arrival $name]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  } else {
    foreach {name count} $added {
      set gain [expr {[dict get $arrivals $name] - [dict get $before $name]}]
      if {$gain > 1.0} {
        dict set steps $name [expr {$gain / $count}]
      }
    }
  }
  set added {}
  foreach name [dict keys $taps] {
    set short [expr {$target - [tap_advance $name] - [dict get $arrivals $name]}]
    puts [format "clock balance: round %d %-32s %7.1f ps, %6.1f ps short" $round $name [dict get $arrivals $name] $short]
    set step [dict get $steps $name]
    if {$short <= max($balance_tolerance, $step / 2)} {
      continue
    }
    set count [expr {max(1, int(round($short / $step)))}]
    lassign [dict get $taps $name] head pin registers
    dict set taps $name [list [lengthen_chain $head $pin $count] A $registers]
    lappend added $name $count
  }
  set before $arrivals
  if {[llength $added] == 0} {
    break
  }
}

# The trunk, taps and chains are kept from repair and resizing.
foreach inst [[block] getInsts] {
  if {[string match clock_t* [$inst getName]] || [string match clock_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
