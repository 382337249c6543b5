# CLOCK NETWORK
# Registers reached from a clock net through the tree's buffers and inverters.
proc clock_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFFH)} $master] && [[$iterm getMTerm] getName] == "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc nearest_clock_register {net pin} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach register [clock_registers $net] {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no register on the tree of [$net getName]"
  }
  return $best
}

# An SRAM takes a buffer of its own beside the leaf buffer that clocks its
# nearest register, fed from the same net, so it gets the registers' latency
# without loading their leaf net with its pin and wire.
proc hang_on_register_tree {sram net index} {
  set pin [$sram findITerm clk]
  set register [nearest_clock_register $net $pin]
  set leaf_net [[$register findITerm CLK] getNet]
  set driver [$leaf_net getFirstOutput]
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    $pin connect $leaf_net
    return [$register getName]
  }
  set buffer [odb::dbInst_create [block] [$leaf getMaster] clkbuf_sram_$index]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set sram_net [odb::dbNet_create [block] clk_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [$register getName]
}

proc report_clock_tree_figures {} {
  foreach corner $::repair_corners {
    puts "clock figures at $corner"
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner
  }
}

# HOLD CELLS
proc inst_names {} {
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells that hold repair added are listed per round, so that their share of
# the cell area can be read on the final layout. Each round's list takes the
# next free number: lists named by the second overwrote each other when two
# rounds ended within one second, and the compositor's share read 0.84%
# for 1.70%.
# Each repair writes its own list, named by its stage, so that a stage that
# runs again replaces only its own list.
proc record_hold_cells {before label} {
  global out_dir
  set stage_dir [file dirname $out_dir]
  set added {}
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  set file [open $stage_dir/hold_cells_$label.txt w]
  puts $file [join $added "\n"]
  close $file
  puts "hold: [llength $added] cells added"
}

proc hold_cell_names {} {
  global out_dir
  set names [dict create]
  foreach file [glob -nocomplain [file dirname $out_dir]/hold_cells_*.txt] {
    set handle [open $file]
    foreach name [split [read $handle] "\n"] {
      if {$name != ""} {
        dict set names $name 1
      }
    }
    close $handle
  }
  return $names
}

# FIGURES
# Utilization counts cells, taps and macros over the core, without fill.
proc report_layout_figures {} {
  set hold [hold_cell_names]
  set cell_area 0.0
  set hold_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[dict exists $hold [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  lassign [core_box] core_lx core_ly core_ux core_uy
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  puts [format "figure: cells %d" $cells]
  puts [format "figure: cell_area_um2 %.1f" $cell_area]
  puts [format "figure: utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "figure: hold_cell_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  puts [format "figure: slvt_cells_pct %.2f" [expr {100.0 * $slvt / $cells}]]
}

proc worst_corner_slack {corner min_max} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_timing_figures {} {
  puts "figure: setup_wns_SS_ps [worst_corner_slack SS max]"
  puts "figure: setup_tns_ps [sta::total_negative_slack_cmd max]"
  foreach corner $::repair_corners {
    puts "figure: hold_wns_${corner}_ps [worst_corner_slack $corner min]"
  }
  puts "figure: hold_tns_ps [sta::total_negative_slack_cmd min]"
}

proc write_stage_reports {stage} {
  set reports [stage_dir $stage]/reports
  file mkdir $reports
  report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_setup.rpt
  foreach corner $::repair_corners {
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_tree_figures
  report_timing_figures
  report_layout_figures
}
