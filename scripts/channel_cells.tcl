# SOUTH CHANNEL OF THE TOP
source flow/common.tcl
read_libraries
if {![info exists ::env(CHANNEL_DB)] || ![file exists $::env(CHANNEL_DB)]} {
  error "channel: no database (CHANNEL_DB)"
}
read_db $::env(CHANNEL_DB)
set channel_top [expr {[info exists ::env(CHANNEL_TOP)] ? $::env(CHANNEL_TOP) : 12.0}]
set bin 10.0

proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match TAP* $master] || [string match FILL* $master] || [string match DECAP* $master]} { return phys }
  # Hold cells are known only by the names that the hold repair gives them.
  if {[string match hold* $name]} { return hold }
  if {[string match ICG* $master]} { return gate }
  if {[string match clkbuf* $name] || [string match clock_* $name] || [string match *clkload* $name]} { return clock }
  if {[$inst findITerm CLK] != "NULL"} { return register }
  return other
}

set classes {register gate clock hold other}
set bins {}
set count [dict create]
set used [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {[ord::dbu_to_microns $y] >= $channel_top} continue
  set class [cell_class $inst]
  if {$class == "phys"} continue
  set key [expr {int([ord::dbu_to_microns $x] / $bin)}]
  dict incr count $key,$class
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0.0) + $area}]
  lappend bins $key
}
if {[llength $bins] == 0} {
  error "channel: no cell below $channel_top um"
}
puts [format "%-10s %9s %6s %6s %6s %6s %6s" "x (um)" register gate clock hold other filled]
foreach key [lsort -integer -unique $bins] {
  set line [format "%4.0f-%-5.0f" [expr {$key * $bin}] [expr {($key + 1) * $bin}]]
  foreach class $classes {
    append line [format " %[expr {$class == "register" ? 9 : 6}]d" [expr {[dict exists $count $key,$class] ? [dict get $count $key,$class] : 0}]]
  }
  append line [format " %5.0f%%" [expr {100.0 * [dict get $used $key] / ($bin * $channel_top)}]]
  puts $line
}

# SCAN STEPS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc signal_input_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net != "NULL" && [$net getSigType] ni {POWER GROUND}} { return $net }
  }
  return ""
}
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} { return port }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_tap* $name] || [string match clock_trunk* $name]} {
      return $name
    }
    set net [signal_input_net $inst]
    if {$net == ""} { error "channel: clock of [$flop getName] ends at $name" }
  }
  error "channel: clock of [$flop getName] deeper than 32 cells"
}

set steps [dict create]
foreach inst [[block] getInsts] {
  set si [$inst findITerm SI]
  if {$si == "NULL" || [$si getNet] == "NULL"} continue
  set net [$si getNet]
  set holds 0
  set kind ""
  for {set depth 0} {$depth < 64 && $kind == ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} { set kind port; break }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} { set kind partition; break }
    if {[$cell findITerm CLK] != "NULL"} {
      set kind [expr {[clock_group $cell] == [clock_group $inst] ? "same group" : "two groups"}]
      break
    }
    if {[string match hold* [$cell getName]]} { incr holds }
    set net [signal_input_net $cell]
    if {$net == ""} { error "channel: scan input of [$inst getName] ends at [$cell getName]" }
  }
  if {$kind == ""} { error "channel: scan input of [$inst getName] deeper than 64 cells" }
  dict incr steps "$kind,steps"
  dict incr steps "$kind,cells" $holds
  if {$holds > 0} { dict incr steps "$kind,held" }
}
puts ""
puts [format "%-12s %7s %18s %11s" "scan step" steps "with hold cells" "hold cells"]
foreach kind {"same group" "two groups" port partition} {
  if {![dict exists $steps "$kind,steps"]} continue
  set held [expr {[dict exists $steps "$kind,held"] ? [dict get $steps "$kind,held"] : 0}]
  set cells [expr {[dict exists $steps "$kind,cells"] ? [dict get $steps "$kind,cells"] : 0}]
  puts [format "%-12s %7d %18d %11d" $kind [dict get $steps "$kind,steps"] $held $cells]
}

# HOLD CELL SINKS
# Each hold cell is followed forward through hold cells to the first other
# cell it drives; the sinks are counted by their block of the design (the
# instance name up to its second dot, or the cell name for glue logic) and
# pin.
proc sink_group {name} {
  if {[regexp {^([^.]+\.[^.]+)\.} $name -> head]} { return $head }
  if {[regexp {^([^.]+)\.} $name -> head]} { return $head }
  return "glue logic"
}
set sinks [dict create]
foreach inst [[block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set cell $inst
  set sink ""
  for {set depth 0} {$depth < 64 && $sink == ""} {incr depth} {
    set out ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} { set out [$iterm getNet] }
    }
    if {$out == ""} { error "channel: hold cell [$cell getName] drives nothing" }
    set next ""
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { set next $iterm; break }
    }
    if {$next == ""} { set sink "port"; break }
    set cell [$next getInst]
    if {![string match hold* [$cell getName]]} {
      set group [expr {[[$cell getMaster] isBlock] ? [$cell getName] : [sink_group [$cell getName]]}]
      set sink "$group [[$next getMTerm] getName]"
    }
  }
  if {$sink == ""} { error "channel: hold chain from [$inst getName] deeper than 64 cells" }
  dict incr sinks $sink
}
puts ""
puts [format "%-40s %10s" "hold cells end at" "hold cells"]
foreach {sink count} [lsort -stride 2 -index 1 -integer -decreasing $sinks] {
  if {$count >= 20} { puts [format "%-40s %10d" $sink $count] }
}
