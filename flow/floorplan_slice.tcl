source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/taps.tcl

read_libraries
read_netlist
read_constraints

# OUTLINE
# The height is set by the two stacked macros and the rows above and below
# them; the width follows from the area at the target utilization.
set macros [insts_of_master $slice_macro]
if {[llength $macros] != 4} {
  error "floorplan: expected four $slice_macro, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

set cell_area [expr {[std_cell_area] + [scan_area_growth]}]
set core_height [snap_up $slice_core_height [expr {2 * $row_height}]]
set macro_area [expr {4 * [master_area $macro_master]}]
set core_width [snap_up [expr {($cell_area + $macro_area) / $utilization(bkh_slice) / $core_height}] $pin_step]
set tap_area [tap_area_estimate $core_width $core_height]
set needed [expr {($cell_area * (1 + $routing_growth(bkh_slice)) + $tap_area + $macro_area) / $utilization(bkh_slice)}]
set core_width [snap_up [expr {$needed / $core_height}] $pin_step]
puts "floorplan: scan cell area [format %.1f $cell_area] um2, core $core_width x $core_height um"

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [die_box] die_lx die_ly die_ux die_uy

# MACROS
# Macros 0 and 1 form the west column, mirrored so that their pins face east,
# and macros 2 and 3 the east column, whose pins face west.
set west_x $core_lx
set east_x [expr {$core_ux - $macro_width}]
set lower_y $core_ly
set upper_y [expr {$core_ly + floor(($core_uy - $core_ly - $macro_height) / $row_height) * $row_height}]
place_sram_at [lindex $macros 0] $west_x $lower_y MY
place_sram_at [lindex $macros 1] $west_x $upper_y MY
place_sram_at [lindex $macros 2] $east_x $lower_y R0
place_sram_at [lindex $macros 3] $east_x $upper_y R0

# PINS
# Stripe records enter at the south edge and results leave at the north edge,
# both in the middle logic between the macro columns. The clock pin is in the
# middle of the south edge, with reset and scan beside it.
suppress_message PPL 70
set middle [expr {($die_lx + $die_ux) / 2}]
set stripe_pins [concat [bus_bits st_data*] st_valid st_setting st_last st_ready]
set stripe_start [expr {$middle - 1.296 - [llength $stripe_pins] * $slice_pin_pitch}]
place_pin_row $stripe_pins bottom $stripe_start $slice_pin_pitch M5
place_pin_row core_clk bottom $middle $slice_pin_pitch M5
place_pin_row {rst_n scan_en} bottom [expr {$middle + 0.864}] $slice_pin_pitch M5
set scan_pins {}
foreach scan_in [bus_bits scan_in*] {
  lappend scan_pins $scan_in [string map {scan_in scan_out} $scan_in]
}
place_pin_row $scan_pins bottom [expr {$middle + 1.728}] $slice_pin_pitch M5

set result_pins [concat [bus_bits res_data*] res_valid res_ready res_first res_last res_end res_frame]
set result_start [expr {$middle - [llength $result_pins] * $slice_pin_pitch / 2}]
place_pin_row $result_pins top $result_start $slice_pin_pitch M5

# The compositor and the top line up with these positions.
set outline [open $out_dir/outline.tcl w]
puts $outline "set slice_die_width $die_ux"
puts $outline "set slice_die_height $die_uy"
foreach pin $result_pins {
  puts $outline "set slice_result_x($pin) [ord::dbu_to_microns [port_x $pin]]"
}
close $outline

# TAPS, GRID AND SCAN
insert_taps $macro_halo
macro_keepouts $macro_halo
source $flow_dir/grid_partition.tcl
swap_scan_flops

save_stage 1_floorplan
