# Spare cell groups

# The flow sources this inside a procedure, so the script keeps its variables
# in a namespace of its own, which the procedures below share
namespace eval spares {

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents: kind, master, count and the input pins that are tied low.
# The library has no multiplexer, so AO22 with an inverter on the select
# stands in for a 2-to-1 mux. The flop and the clock gate are those of the
# design, with every input tied, the clock too. The logic cells and the ties
# are RVT, which leak a fifth of LVT or less, and the buffers stay LVT for a
# fix that has to be fast.
set spare_kinds {
  inv   INVx1_ASAP7_75t_R   4 {A}
  buf   BUFx2_ASAP7_75t_L   2 {A}
  nand2 NAND2x1_ASAP7_75t_R 2 {A B}
  nor2  NOR2x1_ASAP7_75t_R  2 {A B}
  aoi21 AOI21x1_ASAP7_75t_R 2 {A1 A2 B}
  oai21 OAI21x1_ASAP7_75t_R 2 {A1 A2 B}
  xor2  XOR2x2_ASAP7_75t_R  1 {A B}
  xnor2 XNOR2x2_ASAP7_75t_R 1 {A B}
  ao22  AO22x1_ASAP7_75t_R  2 {A1 A2 B1 B2}
  sdff  SDFHx1_ASAP7_75t_L  1 {CLK D SE SI}
  icg   ICGx2_ASAP7_75t_L   1 {CLK ENA SE}
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_fanout 16
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]

# Read the rows and the free sites left by the placed cells
set core [$block getCoreArea]
set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]

# Returns the row origins that a box overlaps
proc spare_rows_of {box} {
  foreach name {first_row row_height} {
    variable $name
  }
  set low [expr {max(0, ([$box yMin] - $first_row) / $row_height)}]
  set high [expr {([$box yMax] - $first_row - 1) / $row_height}]
  set ys {}
  for {set index $low} {$index <= $high} {incr index} {
    lappend ys [expr {$first_row + $index * $row_height}]
  }
  return $ys
}

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach y [spare_rows_of $box] {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [spare_rows_of $box] {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Free gaps of each row, as {start end orient}, on the site grid
set gaps {}
dict for {y segments} $rows {
  set taken {}
  if {[dict exists $occupied $y]} {
    set taken [lsort -integer -index 0 [dict get $occupied $y]]
  }
  set free {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment start end orient
    set cursor $start
    foreach interval $taken {
      lassign $interval from to
      if {$to <= $cursor || $from >= $end} {
        continue
      }
      if {$from > $cursor} {
        lappend free [list $cursor [expr {$start + (($from - $start) / $site_width) * $site_width}] $orient]
      }
      set cursor [expr {max($cursor, $start + (($to - $start + $site_width - 1) / $site_width) * $site_width)}]
    }
    if {$cursor < $end} {
      lappend free [list $cursor $end $orient]
    }
  }
  dict set gaps $y $free
}

# Puts one cell into the free gap nearest to a target point, and returns its
# centre
proc spare_place {inst tx ty} {
  foreach name {gaps row_height site_width first_row} {
    variable $name
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set window [expr {8 * $row_height}]} {$best eq "" && $window < 400 * $row_height} {set window [expr {$window * 2}]} {
    set low [expr {max(0, ($ty - $window - $first_row) / $row_height)}]
    set high [expr {($ty + $window - $first_row) / $row_height}]
    for {set row $low} {$row <= $high} {incr row} {
      set y [expr {$first_row + $row * $row_height}]
      if {![dict exists $gaps $y]} {
        continue
      }
      set free [dict get $gaps $y]
      set dy [expr {abs($y + $row_height / 2 - $ty)}]
      set index 0
      foreach gap $free {
        lassign $gap start end orient
        if {$end - $start >= $width && $start < $tx + $window && $end > $tx - $window} {
          set x [expr {$tx - $width / 2}]
          set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
          set x [expr {min(max($x, $start), $end - $width)}]
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x $orient]
          }
        }
        incr index
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 801 "no free row near [expr {$tx / 1000.0}] [expr {$ty / 1000.0}] um for [$inst getName]"
  }
  lassign $best cost y index x orient
  lassign [lindex [dict get $gaps $y] $index] start end
  set pieces {}
  if {$x > $start} {
    lappend pieces [list $start $x $orient]
  }
  if {$x + $width < $end} {
    lappend pieces [list [expr {$x + $width}] $end $orient]
  }
  dict set gaps $y [lreplace [dict get $gaps $y] $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
}

# Builds one group around a target point and returns its kind centres
proc spare_group {number tx ty} {
  foreach name {block db spare_kinds tie_master tie_fanout} {
    variable $name
  }
  set group [format g%02d $number]
  set centres {}
  set pins {}
  set cells {}
  foreach {kind master_name count inputs} $spare_kinds {
    set master [$db findMaster $master_name]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      lappend cells [list $kind $inst [$master getWidth]]
      foreach pin $inputs {
        lappend pins [$inst findITerm $pin]
      }
    }
  }
  set tie_count [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
  set ties {}
  for {set index 1} {$index <= $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$index]
    lappend ties $tie
    lappend cells [list tie $tie [$tie_master getWidth]]
  }

  # Place the widest cells first, so that the group stays compact
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    lassign $cell kind inst
    dict lappend centres $kind [spare_place $inst $tx $ty]
  }

  # Tie the inputs, a few cells to each tie cell
  for {set index 1} {$index <= $tie_count} {incr index} {
    set tie [lindex $ties [expr {$index - 1}]]
    set net [odb::dbNet_create $block spare_${group}_low_$index]
    [$tie findITerm L] connect $net
    foreach pin [lrange $pins [expr {($index - 1) * $tie_fanout}] [expr {$index * $tie_fanout - 1}]] {
      $pin connect $net
    }
    $net setDoNotTouch 1
  }
  return $centres
}

# Returns the farthest that a point lies from the nearest of each kind in a
# group
proc spare_distance {centres x y} {
  set worst 0
  dict for {kind points} $centres {
    set nearest ""
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# Returns the points that no group reaches
proc spare_uncovered {groups points} {
  foreach name {reach} {
    variable $name
  }
  set missed {}
  foreach point $points {
    lassign $point px py
    set covered 0
    dict for {number entry} $groups {
      lassign $entry gx gy centres
      if {abs($gx - $px) + abs($gy - $py) > 2 * $reach} {
        continue
      }
      if {[spare_distance $centres $px $py] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend missed $point
    }
  }
  return $missed
}

# Lay the groups on a diagonal lattice, whose diamonds of the pitch's radius
# tile the core, and skip points with no row within a pitch
set groups {}
set number 0
set columns [expr {([$core xMax] - [$core xMin]) / $pitch + 1}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch + 1}]
for {set line 0} {$line <= $lines} {incr line} {
  for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
    set tx [expr {min([$core xMin] + $column * $pitch, [$core xMax])}]
    set ty [expr {min([$core yMin] + $line * $pitch, [$core yMax])}]
    set near 0
    dict for {y segments} $rows {
      foreach segment $segments {
        lassign $segment start end
        set dx [expr {$tx < $start ? $start - $tx : ($tx > $end ? $tx - $end : 0)}]
        if {$dx + abs($y + $row_height / 2 - $ty) <= $pitch} {
          set near 1
        }
      }
    }
    if {$near} {
      incr number
      dict set groups $number [list $tx $ty [spare_group $number $tx $ty]]
    }
  }
}
puts "Spares: [dict size $groups] groups on the lattice of [expr {$pitch / double($dbu)}] um"

# Add a group where a point of a row, one a micron, is still out of reach
set points {}
dict for {y segments} $rows {
  foreach segment $segments {
    lassign $segment start end
    for {set x $start} {$x <= $end} {incr x $dbu} {
      lappend points [list $x [expr {$y + $row_height / 2}]]
    }
  }
}
set missed [spare_uncovered $groups $points]
while {[llength $missed]} {
  lassign [lindex $missed 0] tx ty
  incr number
  set added [list $tx $ty [spare_group $number $tx $ty]]
  dict set groups $number $added
  puts "Spares: group $number added at [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] um for [llength $missed] row points out of reach"
  set missed [spare_uncovered [dict create $number $added] $missed]
}

# Keep repair, resizing and buffer removal off the spares, and report them by
# kind
set kinds {}
set area 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    $inst setDoNotTouch 1
    dict incr kinds $kind
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "Spares: %d groups, %s, %.1f um2" [dict size $groups] $kinds $area]
}
