set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set report_file $::env(CHECKS_REPORT)
set report_stem [file rootname $report_file]
set estimated $::env(CHECKS_ESTIMATED)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

proc finish {} {
  global failures report_file corner mode
  set out [open $report_file a]
  if {[llength $failures] == 0} {
    puts $out "verdict $mode $corner pass"
    close $out
    puts "flat timing $mode $corner: pass"
    exit 0
  }
  foreach failure $failures {
    puts $out "failure $mode $corner $failure"
  }
  puts $out "verdict $mode $corner fail"
  close $out
  puts "flat timing $mode $corner: [llength $failures] failed"
  exit 1
}

# INPUTS
# Each level gives its netlist and its parasitics. A file that is missing or
# empty, or a parasitics file without its header or nets, stops the run.
set levels {bkh_top bkh_slice bkh_comp}
foreach level $levels {
  set netlist($level) $::env(CHECKS_NETLIST_$level)
  set spef($level) $::env(CHECKS_SPEF_$level)
  foreach file [list $netlist($level) $spef($level)] {
    if {![file exists $file] || [file size $file] == 0} {
      fail "missing or empty input $file"
    }
  }
}
set sdc_files [list $::env(CHECKS_SDC)]
if {[info exists ::env(CHECKS_EXTRA_SDC)] && $::env(CHECKS_EXTRA_SDC) != ""} {
  lappend sdc_files $::env(CHECKS_EXTRA_SDC)
}
foreach file $sdc_files {
  if {![file exists $file]} {
    fail "missing constraints $file"
  }
}
if {[llength $failures] > 0} {
  finish
}
foreach level $levels {
  set handle [open $spef($level)]
  set text [read $handle]
  close $handle
  foreach section {*SPEF *DESIGN *T_UNIT *C_UNIT *R_UNIT *D_NET *CONN *END} {
    if {[string first $section $text] < 0} {
      fail "$spef($level) has no $section section"
    }
  }
  if {![regexp "\\*DESIGN\\s+\"?$level\"?" $text]} {
    fail "$spef($level) is not the parasitics of $level"
  }
  set handle [open $netlist($level)]
  set text [read $handle]
  close $handle
  if {![regexp "module\\s+$level\\s*\\(" $text]} {
    fail "$netlist($level) does not define $level"
  }
  unset text
}
if {[llength $failures] > 0} {
  finish
}

# LIBRARIES AND NETLISTS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::env(FLOW_CORNER) $corner
unset -nocomplain ::env(FLOW_BLOCK_VIEWS)
source $root/flow/settings/libraries.tcl
foreach lib $liberty_files {
  read_liberty $lib
}
foreach level {bkh_slice bkh_comp bkh_top} {
  read_verilog $netlist($level)
}
link_design bkh_top

set partitions {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master == "bkh_slice" || $master == "bkh_comp"} {
    lappend partitions [list [get_full_name $cell] $master]
  }
}
if {[llength $partitions] != 5} {
  fail "the top links [llength $partitions] partitions, not four slices and one compositor"
  finish
}

# PARASITICS
read_spef $spef(bkh_top)
foreach partition $partitions {
  lassign $partition instance master
  read_spef -path $instance $spef($master)
}

# CONSTRAINTS
# The top's constraints of the mode time the whole hierarchy. Port budgets
# follow the built tree, as in the flow after the tree. The partitions' own
# constraints are not read, so the extra derate of the typical-only macros
# is set here as each partition sets it.
if {$estimated} {
  puts "note: parasitics estimated from placement and clocks ideal, since the levels are not routed"
} else {
  set ::clock_tree_built 1
}
foreach file $sdc_files {
  read_sdc $file
}
if {!$estimated} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# A driver without parasitics is allowed only where its net has no load or
# holds a constant, as from a tie cell. Any other means a level was left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match "Found *" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object == ""} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net == ""} {
    continue
  }
  if {[get_pins -quiet $name] != "" && [sta::pin_sim_logic_value $object] in {0 1}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] driven nets have no parasitics, among them [lrange $bare 0 2]"
}

# SLACK
set out [open $report_file a]
puts $out "inputs $mode $corner estimated=$estimated"
set checks {}
if {$corner == "SS"} {
  lappend checks max
}
lappend checks min
foreach check $checks {
  set name [expr {$check == "max" ? "setup" : "hold"}]
  set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
  set violators [sta::endpoint_violation_count $check]
  puts $out [format "slack %s %s %s %.1f %.1f %d" $mode $corner $name $worst $total $violators]
  puts [format "%s %s %s: worst %.1f ps, total %.1f ps, %d endpoints failing" $mode $corner $name $worst $total $violators]
  if {$worst < 0} {
    fail [format "%s worst slack %.1f ps" $name $worst]
  }
}

# TRANSITIONS
# The constraints' limits on data and clock nets, across every level.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_violations [regexp -all -line {\(VIOLATED\)\s*$} $slew_report]
puts $out [format "transition %s %s %d" $mode $corner $slew_violations]
puts [format "%s %s transition: %d pins over their limit" $mode $corner $slew_violations]
if {$slew_violations > 0} {
  fail "$slew_violations pins over their transition limit"
  set handle [open $report_stem.transition.rpt w]
  puts $handle $slew_report
  close $handle
}

# BOUNDARIES
# The worst path into and out of each partition, which no level's own run
# times with the other level's cells and wires.
foreach check $checks {
  set name [expr {$check == "max" ? "setup" : "hold"}]
  foreach partition $partitions {
    set instance [lindex $partition 0]
    foreach direction {input output} {
      set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
      set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/(core_clk|scan_en)$}]
      set paths [find_timing_paths -through [get_pins $pins] -path_delay $check -group_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst == "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst != ""} {
        puts $out [format "boundary %s %s %s %s %s %.1f" $mode $corner $name $instance $direction $worst]
      }
    }
  }
}
close $out
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report_stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report_stem.hold.rpt

# CLOCK ARRIVALS
# Insertion delay at every register clock pin, grouped by level, for the
# targets check. Ideal clocks have no insertion to report.
if {!$estimated && $mode == "func"} {
  set out [open $report_stem.clock.csv w]
  puts $out "level,pin,arrival_ps"
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
    set name [get_full_name $pin]
    set level bkh_top
    foreach partition $partitions {
      if {[string match "[lindex $partition 0]/*" $name]} {
        set level [lindex $partition 0]
      }
    }
    puts $out "$level,$name,[get_property $pin arrival_max_rise]"
  }
  close $out
}
finish
