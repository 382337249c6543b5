source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/taps.tcl
source $::env(FLOW_SLICE_OUTLINE)

read_libraries
read_netlist
read_constraints

# OUTLINE
# The strip spans the four slices below it, and its height follows from the
# area at the target utilization, with room for rows under the macros.
set macros [insts_of_master $comp_macro]
if {[llength $macros] != 8} {
  error "floorplan: expected eight $comp_macro, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

set die_width [expr {4 * $slice_die_width + 3 * $partition_gap}]
set core_width [expr {$die_width - 2 * $core_margin}]
set cell_area [expr {[std_cell_area] + [scan_area_growth]}]
set least_height [expr {$macro_height + $comp_min_rows_below_macros * $row_height}]
set tap_area [tap_area_estimate $core_width $least_height]
set needed [expr {($cell_area * (1 + $routing_growth(bkh_comp)) + $tap_area + 8 * [master_area $macro_master]) / $utilization(bkh_comp)}]
set core_height [snap_up [expr {max($needed / $core_width, $least_height)}] [expr {2 * $row_height}]]
puts "floorplan: scan cell area [format %.1f $cell_area] um2, core $core_width x $core_height um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [die_box] die_lx die_ly die_ux die_uy

# MACROS
# Lane s stands above slice s. Its even and odd macros stand back to back in
# the middle of the lane against the north edge, the even one with its pins to
# the west and the odd one mirrored with its pins to the east, so that the
# lane's logic lies on both sides and under them. Placing a macro moves its
# pins onto the M4 tracks, up to half a track, so one M4 pitch is kept free
# under the north edge.
set m4_pitch 0.048
set macro_y [expr {$core_ly + floor(($core_uy - $core_ly - $macro_height - $m4_pitch) / $row_height) * $row_height}]
for {set lane 0} {$lane < 4} {incr lane} {
  set middle [snap [expr {$lane * ($slice_die_width + $partition_gap) + $slice_die_width / 2}] $site_width]
  place_sram_at [lindex $macros [expr {2 * $lane}]] [expr {$middle - $macro_width}] $macro_y R0
  place_sram_at [lindex $macros [expr {2 * $lane + 1}]] $middle $macro_y MY
}

# OUTPUT STAGES
# Each lane's output buffer and output register see the ready of its east-edge
# port in the same cycle, so they are held in lane 3's part of the strip, at
# its east end. The forward and return slices stay free and spread over the
# way from each lane. A region that began at lane 3's macros packed the east
# end so tightly that repair grew the cells by a fifth.
set stage_x [expr {3 * ($slice_die_width + $partition_gap)}]
set output_region [odb::dbRegion_create [block] output_stages]
odb::dbBox_create $output_region [ord::microns_to_dbu $stage_x] [ord::microns_to_dbu $core_ly] \
  [ord::microns_to_dbu $core_ux] [ord::microns_to_dbu $core_uy]
set output_group [odb::dbGroup_create $output_region output_stages]
set staged 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match {u_lane[0-3].u_output.*} $name] && ![regexp {\.u_output\.(g_slices|returned)} $name]} {
    $output_group addInst $inst
    incr staged
  }
}
if {$staged == 0} {
  error "floorplan: no output stage registers found under u_lane*.u_output"
}
puts "floorplan: $staged output stage registers held east of [format %.1f $stage_x] um"

# The logic that serves only the output stages and the out* ports joins them,
# cone by cone. Left outside, it stood along the region's west edge, and the
# wires between it and its registers overflowed the horizontal layers there.
for {set pass 0} {$pass < 32} {incr pass} {
  set joined 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|TAP)} $master]} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] != $inst} {
          incr loads
          if {[[$other getInst] getGroup] != $output_group} {
            incr outside
          }
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        incr loads
        if {![string match out* [$port getName]]} {
          incr outside
        }
      }
    }
    if {$loads > 0 && $outside == 0} {
      $output_group addInst $inst
      incr joined
    }
  }
  incr staged $joined
  if {$joined == 0} {
    break
  }
}
puts "floorplan: $staged output stage cells in all"

# PINS
# Result pins stand exactly above the result pins of each slice. Clock, reset
# and scan come up the channels between the slices, and the outputs leave at
# the east edge.
suppress_message PPL 70
for {set lane 0} {$lane < 4} {incr lane} {
  set offset [expr {$lane * ($slice_die_width + $partition_gap)}]
  foreach {slice_pin x} [array get slice_result_x] {
    set pin [string map [list res_ res${lane}_] $slice_pin]
    set location [list [track_position M5 [expr {$offset + $x}]] $die_ly]
    place_pin -pin_name $pin -layer M5 -location $location -force_to_die_boundary
  }
}

set channels {}
for {set gap 0} {$gap < 3} {incr gap} {
  lappend channels [expr {($gap + 1) * $slice_die_width + $gap * $partition_gap + 0.432}]
}
set scan_inputs [bus_bits scan_in*]
set per_channel [expr {([llength $scan_inputs] + 2) / 3}]
for {set gap 0} {$gap < 3} {incr gap} {
  set pins {}
  foreach scan_in [lrange $scan_inputs [expr {$gap * $per_channel}] [expr {($gap + 1) * $per_channel - 1}]] {
    lappend pins $scan_in [string map {scan_in scan_out} $scan_in]
  }
  if {$gap == 1} {
    set pins [concat core_clk rst_n scan_en $pins]
  }
  place_pin_row $pins bottom [lindex $channels $gap] 0.432 M5
}

set_io_pin_constraint -pin_names [get_ports out*] -region right:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS, GRID AND SCAN
insert_taps $macro_halo
macro_keepouts $macro_halo
source $flow_dir/grid_partition.tcl
swap_scan_flops

save_stage 1_floorplan
