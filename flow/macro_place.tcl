# Macro placement

# The eight staging macros stand in four rows of two in the west part of the
# core. Row j holds regions 2j and 2j+1 and lies within the band of their
# pins. The rows are spread evenly from the bottom to the top of the core,
# each within a few cell rows of its even place, so that every gap holds full
# rows with their taps. The west
# column is mirrored (MY), so that its pins face east across the channel
# towards the pins of the east column (R0).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set front [expr {round($::env(MACRO_FRONT_UM) * $dbu / $site_width) * $site_width}]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu / $site_width) * $site_width}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {u_staging[^0-9]*([0-9]+)} [$inst getName] -> region]} {
      utl::error FLW 711 "macro [$inst getName] names no region"
    }
    dict set macros $region $inst
  }
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 712 "expected the macros of regions 0 to 7, found [lsort [dict keys $macros]]"
}

# Returns the offset of a macro's lowest M4 signal pin centre from its
# bottom edge
proc m4_pin_offset {master} {
  set offset ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$offset eq "" || $centre < $offset} {
            set offset $centre
          }
        }
      }
    }
  }
  return $offset
}

# The router reaches a macro pin only on a track of the pin's layer, so each
# macro stands on a row that puts its M4 pins on M4 tracks (every eighth row
# on this grid). The pins repeat at three track pitches, so the lowest pin
# decides for all. Returns the row nearest the wanted one that keeps the
# macro and its halo inside the core, since the macro is kept that far in.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
proc track_row {wanted master} {
  upvar core core row_height row_height m4_origin m4_origin m4_pitch m4_pitch halo halo
  set pin [m4_pin_offset $master]
  for {set step 0} {$step < 64} {incr step} {
    foreach rows_up [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
      set y [expr {[$core yMin] + $rows_up * $row_height}]
      if {$y >= [$core yMin] + $halo && $y + [$master getHeight] + $halo <= [$core yMax] &&
          ($y + $pin - $m4_origin) % $m4_pitch == 0} {
        return $rows_up
      }
    }
  }
  utl::error FLW 716 "no row puts the pins of [$master getName] on M4 tracks"
}

dict for {region inst} $macros {
  set master [$inst getMaster]
  set row [expr {$region / 2}]
  set gap [expr {([$core yMax] - [$core yMin] - 4 * [$master getHeight]) / 3.0}]
  set rows_up [track_row [expr {int(floor($row * ([$master getHeight] + $gap) / $row_height))}] $master]
  set y [expr {[$core yMin] + $rows_up * $row_height}]
  if {$region % 2 == 0} {
    set x [expr {[$core xMin] + $front}]
    set orientation MY
  } else {
    set span [expr {(([$master getWidth] + $channel + $site_width - 1) / $site_width) * $site_width}]
    set x [expr {[$core xMin] + $front + $span}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  if {[[$inst getBBox] yMin] != $y} {
    utl::error FLW 717 "macro [$inst getName] moved off the row that puts its pins on tracks"
  }
  $inst setPlacementStatus FIRM
}

# Refuse a macro outside the core, off the site grid or on another macro
set placed [dict values $macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 713 "macro [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    utl::error FLW 714 "macro [$inst getName] is off the site grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 715 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  puts [format "Macro %-40s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
