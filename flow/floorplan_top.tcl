source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/taps.tcl

read_libraries
read_netlist
read_constraints

# OUTLINE
# Four slices stand in a row with the compositor strip above them. The die is
# twice as wide as tall; the west and east channels take what the width leaves
# and the height is split between the south channel, the gap under the strip
# and the north channel.
set slices [insts_of_master bkh_slice]
set comps [insts_of_master bkh_comp]
if {[llength $slices] != 4 || [llength $comps] != 1} {
  error "floorplan: expected four bkh_slice and one bkh_comp"
}
set slice_master [[lindex $slices 0] getMaster]
set comp_master [[lindex $comps 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set comp_width [ord::dbu_to_microns [$comp_master getWidth]]
set comp_height [ord::dbu_to_microns [$comp_master getHeight]]

set row_width [expr {4 * $slice_width + 3 * $partition_gap}]
set side_channel [expr {floor(($channel_limit - 0.5) / $pin_step) * $pin_step}]
set die_width [expr {$row_width + 2 * $side_channel}]
set die_height [expr {$die_width / $top_aspect}]

# Partition origins stay on the common step of the sites and the pin tracks,
# so the partitions' pins meet the top's tracks.
set channel_fill [expr {floor($channel_limit / 0.192) * 0.192 - 0.096}]
set vertical [expr {$die_height - $slice_height - $comp_height}]
set south_channel [snap [expr {min($channel_fill, ($vertical - $partition_gap) / 2)}] 0.192]
set comp_y [snap_up [expr {$south_channel + $slice_height + max($partition_gap, $vertical - $south_channel - $channel_fill)}] 0.192]
set under_strip [expr {$comp_y - $south_channel - $slice_height}]
set north_channel [expr {$die_height - $comp_y - $comp_height}]
puts [format "floorplan: die %.3f x %.3f um, channels west and east %.3f, south %.3f, under the strip %.3f, north %.3f" $die_width $die_height $side_channel $south_channel $under_strip $north_channel]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [die_box] die_lx die_ly die_ux die_uy

# Every third M7 track is taken out of the grid, so the router leaves it free.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [[block] findTrackGrid $m7]
set m7_x [$m7_grid getGridX]
set m7_origin [ord::dbu_to_microns [lindex $m7_x 0]]
set m7_pitch [ord::dbu_to_microns [expr {[lindex $m7_x 1] - [lindex $m7_x 0]}]]
odb::dbTrackGrid_destroy $m7_grid
set free_period [expr {$reserved_track_period * $m7_pitch}]
for {set track 1} {$track < $reserved_track_period} {incr track} {
  make_tracks M7 -x_offset [expr {$m7_origin + $track * $m7_pitch}] -x_pitch $free_period -y_offset $m7_origin -y_pitch $m7_pitch
}

# PARTITIONS
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$side_channel + $index * ($slice_width + $partition_gap)}]
  place_macro_at [lindex $slices $index] $x $south_channel R0
  [lindex $slices $index] setPlacementStatus FIRM
}
place_macro_at [lindex $comps 0] $side_channel $comp_y R0

# PINS
# Pixel input in the lower half of the west edge and APB in the upper half,
# each with its clock; outputs in the lower half of the east edge; scan on the
# south edge under the partitions whose chains it feeds.
suppress_message PPL 70
set half [expr {$die_uy / 2}]

# core_rst_n forces s_pix_tready on the west edge and every m_out*_tvalid on
# the east edge low within one period, so it enters in the middle of the south
# edge, halfway to both, and the outputs keep to the lower half of their edge.
place_pin_row core_rst_n bottom [expr {($die_lx + $die_ux) / 2}] $pin_step M5

# core_clk enters at the height of the south channel, where its trunk runs,
# so that the root's net into the channel stays short.
place_pin_row core_clk left [expr {$south_channel / 2}] $pin_step M4

set_io_pin_constraint -pin_names [get_ports s_pix_*] -region left:0-$half
set_io_pin_constraint -pin_names [concat [get_ports apb_*] [get_ports apb_rst_n]] -region left:$half-$die_uy
set_io_pin_constraint -pin_names [get_ports m_out*] -region right:0-$half
set_io_pin_constraint -pin_names [concat [get_ports scan_*]] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS, GRID AND SCAN
insert_taps $partition_halo
macro_keepouts $partition_halo

# WIRING ROWS UNDER SLICE 0
# The upper 2.2 um of the south channel from x = 40 to 135 um, under slice 0
# and the gap to slice 1, is left to wires. Every gcell edge that global
# routing left over capacity in the top's last releases lay there, where the
# stripe, scan and clock wires climb to slice 0's pins and the channel's long
# east-west wires pass, and placement had filled the rows to 47% with the APB
# register file, its read multiplexers and the commit registers. The blockage
# is soft, so that repair and legalization may still use the rows.
create_blockage -region {40.0 9.7 135.0 11.9} -soft
source $flow_dir/grid_top.tcl
swap_scan_flops

save_stage 1_floorplan
