# TAPS
proc insert_taps {halo} {
  global tap_master tap_distance
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo
  # Every row piece still without a tap gets one in its middle, because the
  # tap command skips pieces under about 14 um (beside macros and in the top's
  # channels).
  tap_short_rows
}

proc tap_short_rows {} {
  global tap_master
  set master [[ord::get_db] findMaster $tap_master]
  set tapped [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend tapped $y $x
    }
  }
  set added 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set found 0
    if {[dict exists $tapped $y]} {
      foreach x [dict get $tapped $y] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set tap [odb::dbInst_create [block] $master TAP_SHORT_ROW_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIXED
    incr added
  }
  puts "taps: $added taps added in short row pieces"
}

# Taps and end caps of a core of this size, for the outline.
proc tap_area_estimate {width height} {
  global tap_master tap_distance row_height
  set master [[ord::get_db] findMaster $tap_master]
  set per_row [expr {$width / $tap_distance + 2}]
  return [expr {$height / $row_height * $per_row * [master_area $master]}]
}
