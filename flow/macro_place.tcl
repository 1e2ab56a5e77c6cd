# Macro placement

# The eight staging macros stand in four rows of two in the west part of the
# core. Row j holds regions 2j and 2j+1 and lies within the band of their
# pins. The outer rows are flush with the core edges and the inner rows share
# the rest evenly, so that every gap holds full rows with their taps. The west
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
    if {![regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> region]} {
      utl::error FLW 711 "macro [$inst getName] names no region"
    }
    dict set macros $region $inst
  }
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 712 "expected the macros of regions 0 to 7, found [lsort [dict keys $macros]]"
}

dict for {region inst} $macros {
  set master [$inst getMaster]
  set row [expr {$region / 2}]
  set gap [expr {([$core yMax] - [$core yMin] - 4 * [$master getHeight]) / 3.0}]
  set rows_up [expr {int(floor($row * ([$master getHeight] + $gap) / $row_height))}]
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
