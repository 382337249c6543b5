# CLOCK NETS AT ONE CORNER
source flow/common.tcl
set count [expr {[info exists ::env(CLOCK_NETS_COUNT)] ? $::env(CLOCK_NETS_COUNT) : 15}]
read_libraries
read_db $::env(CLOCK_NETS_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_NETS_SPEF)]} {
  read_spef $::env(CLOCK_NETS_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Wire decoder operations: 0 to 2 start a path on a layer, 4 and 5 are
# points, 6 and 7 vias, and 12 ends the wire.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [ord::dbu_to_microns $span] "hpwl"]
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != 12} {
    if {$op <= 2 || $op == 6 || $op == 7} {
      catch {set layer [[$decoder getLayer] getName]}
      if {$op <= 2} {
        set last {}
      }
    }
    if {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {$last != {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  set total 0
  set main ""
  set most 0
  dict for {layer length} $lengths {
    incr total $length
    if {$length > $most} {
      set most $length
      set main $layer
    }
  }
  return [list [ord::dbu_to_microns $total] $main]
}

set pins {}
foreach net [[block] getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    lappend pins [list [get_property $pin slew_max_rise] $name $net]
  }
}
puts [format "%-8s %-44s %-28s %7s %-5s %6s %6s" slew_ps pin driver len_um layer pins cap_fF]
foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 [expr {$count - 1}]] {
  lassign $entry slew name net
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver == "NULL" ? "port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
  lassign [net_length $net] length layer
  set cap [get_property [get_nets [$net getName]] capacitance]
  puts [format "%-8.1f %-44s %-28s %7.1f %-5s %6d %6.1f" $slew $name [lindex $driver_name 0] $length $layer [expr {[llength [$net getITerms]] - 1}] $cap]
}
