# SCAN FLOPS
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  # Synchronizer flops keep their master and stay off the chains, because the
  # kit's scan flops have no asynchronous clear.
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc scan_area_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin != ""} {
      set growth [expr {$growth + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
    }
  }
  return $growth
}

# The database cannot swap masters whose pins differ, so each flop is made
# anew under its own name and joined to the same nets.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set scan_enable [[block] findNet scan_en]
  if {$scan_enable == "NULL"} {
    error "no scan_en net"
  }
  set swapped 0
  foreach inst [[block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin == ""} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net != "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group != "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# CHAINS
proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set names {}
  foreach clock $clocks {
    lappend names [get_name $clock]
  }
  return [join [lsort $names] +]
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc compare_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc compare_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

proc port_x {name} {
  set bterm [[block] findBTerm $name]
  return [lindex [$bterm getFirstPinLocation] 1]
}

proc compare_port_x {a b} {
  return [expr {[port_x $a] - [port_x $b]}]
}

# Each chain takes a band of the core and runs up its west half and down its
# east half, so that it starts and ends near the scan pins on the south edge.
proc order_chain {flops} {
  set by_x [lsort -command compare_x $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -command compare_y [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command compare_y [lrange $by_x $half end]]
  return [concat $up $down]
}

# A flop's clock group is the net at its clock pin: a clock gate's output or
# the clock itself, as synthesis left them before the tree.
proc flop_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    error "scan: [$inst getName] has no clock net"
  }
  return [$net getName]
}

# Each chain keeps its band of the core, and within it the flops of one
# clock group follow one another, the groups from west to east by their mean
# place, so that the chain passes from one group to the next only once. The
# tree balances the registers of one group more closely than those of two
# groups, whose clocks part at the trunk, so a step within a group needs no
# hold cell.
proc order_grouped_chain {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [flop_clock_net $flop] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set total 0.0
    foreach flop $members {
      set total [expr {$total + [inst_x $flop]}]
    }
    lappend keyed [list [expr {$total / [llength $members]}] $net]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ordered {*}[order_chain [dict get $groups [lindex $entry 1]]]
  }
  return $ordered
}

proc tie_off_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc connect_port_to_net {port_name net} {
  set bterm [[block] findBTerm $port_name]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old != "NULL" && $old != $net} {
    tie_off_net $old
  }
  set old [[block] findNet $port_name]
  if {$old != "NULL" && $old != $net} {
    $old rename [regsub -all {[][]} $port_name _]constant
  }
}

# chains_by_clock: clock name and its list of scan_in bits, in order.
proc stitch_scan_chains {chains_by_clock} {
  set flops_by_clock [dict create]
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend flops_by_clock [flop_clock $inst] $inst
    }
  }
  foreach clock [dict keys $flops_by_clock] {
    if {![dict exists $chains_by_clock $clock]} {
      error "scan: [llength [dict get $flops_by_clock $clock]] flops on clock '$clock' have no chain"
    }
  }
  set report {}
  dict for {clock inputs} $chains_by_clock {
    if {![dict exists $flops_by_clock $clock]} {
      error "scan: no flops on clock $clock"
    }
    set flops [lsort -command compare_x [dict get $flops_by_clock $clock]]
    set count [llength $inputs]
    set inputs [lsort -command compare_port_x $inputs]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      if {$::scan_group_by_clock_net($::level)} {
        set members [order_grouped_chain [lrange $flops $first $last]]
      } else {
        set members [order_chain [lrange $flops $first $last]]
      }
      set scan_in [lindex $inputs $chain]
      set scan_out [string map {scan_in scan_out} $scan_in]
      set input_port [[block] findBTerm $scan_in]
      set previous [$input_port getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create [block] $scan_in]
        $input_port connect $previous
      }
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous == "NULL"} {
          set previous [odb::dbNet_create [block] scan_net_[llength $report]_[$flop getId]]
          $output connect $previous
        }
      }
      connect_port_to_net $scan_out $previous
      lappend report [list $scan_in $scan_out $clock [llength $members] [[lindex $members end] getName]]
    }
  }
  foreach chain $report {
    puts "scan chain: [join $chain { }]"
  }
  return $report
}

proc write_chain_report {report file_name} {
  set out [open $file_name w]
  puts $out "scan_in scan_out clock flops last"
  foreach chain $report {
    puts $out [join $chain { }]
  }
  close $out
}
