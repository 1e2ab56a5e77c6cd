# Reserved M7 tracks

# Block every third M7 track of the platform's grid over the whole die for
# the top's buses. Each blockage is exactly one wire wide on its track, so
# the neighbouring tracks keep their normal spacing and stay usable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
set half_width [expr {[$layer getWidth] / 2}]

set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % 3 == 0 && $x - $half_width >= [$die xMin] && $x + $half_width <= [$die xMax]} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "M7: $reserved of $index tracks reserved for the top"
