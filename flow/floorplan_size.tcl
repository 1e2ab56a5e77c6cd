# Core and die size

# Keep an outline that is already fixed
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "Floorplan: outline fixed at $::env(DIE_AREA)"
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Count the cells as they stand after the scan swap and the flow's first
# repair, so that the core is sized on the netlist that is placed
set cell_area 0.0
set macro_area 0.0
set macro_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_rows [expr {int(ceil(double([$master getHeight]) / [$site getHeight]))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Add the taps: an endcap at both ends of each row piece and one tap per
# 25 um in between. Each macro cuts every row that it spans once more.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set tap_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
  # Solve (w - 2m)(aspect w - 2m) = core_area for the die width w
  set a $aspect
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$aspect * $die_width - 2.0 * $margin}]
  set rows [expr {int($core_height / $row_height)}]
  set pieces [expr {$rows + $macro_rows}]
  set tap_count [expr {2 * $pieces + $rows * int($core_width / 25.0)}]
}

# Snap the core to whole sites and rows, then set the die around it
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Floorplan: cells %.1f um2 after the scan swap, taps %.1f um2, macros %.1f um2" \
  $cell_area [expr {$tap_count * $tap_area}] $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um (height over width %.3f)" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]
