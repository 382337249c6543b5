# STAGE CHECKS
# Each returns the number of faults it printed.
proc check_constraints {} {
  global sdc_messages
  set faults 0
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
      puts "check: constraint matches nothing: $line"
      incr faults
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set report [utl::teeStringEnd]
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (is|are) ([0-9]+)} $line -> verb count]} {
      incr faults $count
    }
  }
  return $faults
}

proc check_macros {} {
  set faults 0
  lassign [core_box] core_lx core_ly core_ux core_uy
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [block_insts]
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isPlaced]} {
      puts "check: macro $name is not placed"
      incr faults
    }
    if {[ord::dbu_to_microns [$box xMin]] < $core_lx - 1e-6 || [ord::dbu_to_microns [$box yMin]] < $core_ly - 1e-6 ||
        [ord::dbu_to_microns [$box xMax]] > $core_ux + 1e-6 || [ord::dbu_to_microns [$box yMax]] > $core_uy + 1e-6} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "check: macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[string compare $name [$other getName]] < 0 &&
          [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check: macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

proc check_supplies {} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  return $faults
}

proc check_grid {} {
  set faults 0
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      puts "check: the $net grid has parts that do not reach its pins"
      incr faults
    }
  }
  return $faults
}

proc stop_on_faults {stage} {
  set faults [expr {[check_constraints] + [check_macros] + [check_supplies] + [check_grid]}]
  if {$faults > 0} {
    error "$stage: $faults faults in constraints, macros or supplies"
  }
  puts "$stage: constraints, macros and supplies checked"
}
