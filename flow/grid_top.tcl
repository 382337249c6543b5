# POWER GRID OF THE TOP
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [core_box] core_lx core_ly core_ux core_uy

# M7 straps are one track wide and centred on free tracks, VDD and VSS one
# reserved track apart. They reach the die edge, so that the V7 under the last
# M8 strap keeps its M7 enclosure at their ends.
set m7_strap 0.032
set m7_free_track [expr {$m7_origin + $m7_pitch}]
set m7_start [expr {$m7_free_track + ceil(($core_lx - $m7_free_track) / $free_period) * $free_period}]

set bump_columns [expr {$bump_first_x - $core_lx}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing [expr {$free_period - $m7_strap}] -pitch [expr {30 * $free_period}] -offset [expr {$m7_start - $core_lx}] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
# Each bump pad lands on a single M9 strap of its net, so the straps are wide.
# With the partitions fed where the top's V6 land, the IR check read 0.71% on
# VSS at 3.9 um against 0.75% at 3 um, so the straps keep the 3 um that the
# rule deck has passed.
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing [expr {$bump_pitch / 10 - 3.0}] -pitch [expr {$bump_pitch / 5}] -offset $bump_columns
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows 19
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 pins meet the M7 straps that cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells bkh_slice -halo $partition_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The compositor draws its 59 mW over a strip 37 um tall, and the core's
# straps, 5.8 um apart, dropped 13.7% on the way to its pins. Over it, the
# second free track of every period carries a strap, VDD and VSS in turn,
# beside the core's straps on the first.
set comp_box [[lindex $comps 0] getBBox]
set comp_lx [ord::dbu_to_microns [$comp_box xMin]]
set m7_second_track [expr {$m7_origin + 2 * $m7_pitch}]
set comp_m7_start [expr {$m7_second_track + ceil(($comp_lx - $m7_second_track) / $free_period) * $free_period}]
define_pdn_grid -name compositor -voltage_domains CORE -macro -cells bkh_comp -halo $partition_halo
add_pdn_stripe -grid compositor -layer M7 -width $m7_strap -spacing [expr {$free_period - $m7_strap}] -pitch [expr {2 * $free_period}] -offset [expr {$comp_m7_start - $comp_lx}] -extend_to_boundary
add_pdn_connect -grid compositor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid compositor -layers {M7 M8} -max_rows 19

pdngen

# PIN PIECES OF THE PARTITIONS
# Each V6 that lands on a partition's M6 pin, as its M6 shape in the
# partition's own coordinates. The partitions' routed views give their supply
# pins as these pieces, so that the top's IR check takes each partition's
# current where the top's grid reaches it. The four slices share one view, so
# the slice's pieces are those of all four copies.
set m6_landings {}
set partitions [block_insts]
foreach inst $partitions {
  if {[$inst getOrient] ne "R0"} {
    error "grid: [$inst getName] is not R0, and its pin pieces would need a transform"
  }
}
foreach net_name {VDD VSS} {
  foreach wire [[[block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      lassign [$box getViaXY] via_x via_y
      foreach inst $partitions {
        set bbox [$inst getBBox]
        if {$via_x < [$bbox xMin] || $via_x > [$bbox xMax] || $via_y < [$bbox yMin] || $via_y > [$bbox yMax]} {
          continue
        }
        lassign [$inst getOrigin] origin_x origin_y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "M6"} {
            lappend m6_landings [list [[$inst getMaster] getName] $net_name \
              [expr {$via_x + [$shape xMin] - $origin_x}] [expr {$via_y + [$shape yMin] - $origin_y}] \
              [expr {$via_x + [$shape xMax] - $origin_x}] [expr {$via_y + [$shape yMax] - $origin_y}]]
          }
        }
      }
    }
  }
}
set m6_landings [lsort -unique $m6_landings]
foreach key {3 2 1 0} {
  set m6_landings [lsort -index $key [expr {$key < 2 ? "-ascii" : "-integer"}] $m6_landings]
}
set pieces [open $out_dir/pin_landings.csv w]
puts $pieces "master,net,x_min_um,y_min_um,x_max_um,y_max_um"
foreach landing $m6_landings {
  lassign $landing master net_name x_min y_min x_max y_max
  puts $pieces [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $master $net_name [ord::dbu_to_microns $x_min] \
    [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max]]
}
close $pieces

# BUMPS
# The bump list, and for each pad the points where it meets the M9 straps of
# its net, one strap width apart along each strap and as many as fit under it.
proc pad_straps {net_name x y} {
  global bump_pad
  set half [expr {$bump_pad / 2}]
  set straps {}
  foreach wire [[[block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set lx [ord::dbu_to_microns [$box xMin]]
      set ux [ord::dbu_to_microns [$box xMax]]
      if {$lx >= $x - $half && $ux <= $x + $half && [ord::dbu_to_microns [$box yMin]] <= $y - $half && [ord::dbu_to_microns [$box yMax]] >= $y + $half} {
        lappend straps [list [expr {($lx + $ux) / 2}] [expr {$ux - $lx}]]
      }
    }
  }
  return $straps
}

set bumps [open $out_dir/bumps.csv w]
set pads [open $out_dir/bump_sources.csv w]
puts $bumps "net,layer,x_um,y_um"
puts $pads "net,layer,x_um,y_um,bump_x_um,bump_y_um"
for {set x $bump_first_x} {$x < $die_ux} {set x [expr {$x + $bump_pitch / 2}]} {
  set net [expr {round(($x - $bump_first_x) / ($bump_pitch / 2)) % 2 == 0 ? "VDD" : "VSS"}]
  for {set y $bump_first_y} {$y < $die_uy} {set y [expr {$y + $bump_pitch}]} {
    puts $bumps "$net,M9,$x,$y"
    foreach strap [pad_straps $net $x $y] {
      lassign $strap centre width
      set points [expr {int(floor($bump_pad / $width + 1e-6))}]
      for {set point 0} {$point < $points} {incr point} {
        puts $pads [format "%s,M9,%.3f,%.3f,%s,%s" $net $centre [expr {$y + ($point - ($points - 1) / 2.0) * $width}] $x $y]
      }
    }
  }
}
close $bumps
close $pads
