# POWER GRID OF THE TOP
# Rails with M5 and M6 straps in the channels, narrow M7 straps between the
# reserved tracks, and an M8 and M9 mesh over the whole die whose M9 straps
# pass under the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [core_box] core_lx core_ly core_ux core_uy

# M7 straps are one track wide and centred on free tracks, VDD and VSS one
# reserved track apart.
set m7_strap 0.032
set m7_free_track [expr {$m7_origin + $m7_pitch}]
set m7_start [expr {$m7_free_track + ceil(($core_lx - $m7_free_track) / $free_period) * $free_period}]

set bump_columns [expr {$bump_first_x - $core_lx}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing [expr {$free_period - $m7_strap}] -pitch [expr {30 * $free_period}] -offset [expr {$m7_start - $core_lx}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset $bump_columns
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 pins meet the M7 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {bkh_slice bkh_comp} -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMPS
set bumps [open $out_dir/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
for {set x $bump_first_x} {$x < $die_ux} {set x [expr {$x + $bump_pitch / 2}]} {
  set net [expr {round(($x - $bump_first_x) / ($bump_pitch / 2)) % 2 == 0 ? "VDD" : "VSS"}]
  for {set y $bump_first_y} {$y < $die_uy} {set y [expr {$y + $bump_pitch}]} {
    puts $bumps "$net,M9,$x,$y"
  }
}
close $bumps
