# Bump pads

# The package's bumps form a 50 um array whose first bump stands 25 um from
# the die's lower-left corner, in rows of VDD and VSS by turns, VDD lowest.
# Each lands on a 16 um pad on M9. Under a pad that overlaps the die, M9
# carries that pad's net only, so the straps of the other net are cut there
# together with their vias to M8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set bump_pitch [expr {50 * $dbu}]
set bump_first [expr {25 * $dbu}]
set pad_half [expr {8 * $dbu}]
# A cut strap 1.8 um wide or more faces the pad over its whole width, which
# asks for 1 um of spacing on M9
set clearance [expr {int(1.0 * $dbu)}]

set pads {}
for {set y [expr {[$die yMin] + $bump_first}]} {$y - $pad_half < [$die yMax]} {incr y $bump_pitch} {
  set net [expr {(($y - [$die yMin] - $bump_first) / $bump_pitch) % 2 == 0 ? "VDD" : "VSS"}]
  for {set x [expr {[$die xMin] + $bump_first}]} {$x - $pad_half < [$die xMax]} {incr x $bump_pitch} {
    lappend pads [list $net $x $y]
  }
}

# Returns 1 when a box meets a pad widened by the clearance
proc meets_pad {box x y reach} {
  expr {[$box xMin] < $x + $reach && [$box xMax] > $x - $reach &&
        [$box yMin] < $y + $reach && [$box yMax] > $y - $reach}
}

set cut 0
foreach pad $pads {
  lassign $pad pad_net x y
  set reach [expr {$pad_half + $clearance}]
  set other [$block findNet [expr {$pad_net eq "VDD" ? "VSS" : "VDD"}]]
  foreach wire [$other getSWires] {
    foreach box [$wire getWires] {
      if {![meets_pad $box $x $y $reach]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] eq $m9} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $m9} {
        continue
      }
      # Keep the parts of a strap below and above the pad
      set type [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      if {$y1 < $y - $reach} {
        odb::dbSBox_create $wire $m9 $x1 $y1 $x2 [expr {$y - $reach}] $type
      }
      if {$y2 > $y + $reach} {
        odb::dbSBox_create $wire $m9 $x1 [expr {$y + $reach}] $x2 $y2 $type
      }
      incr cut
    }
  }
}
puts "Bumps: [llength $pads] pads meet the die, $cut M9 straps cut under pads of the other net"

# Make the M9 straps the supply pins of the block, and list the points under
# each pad whose centre lies on the die, where sign-off feeds the rails
set sources [open $::env(RESULTS_DIR)/power_sources.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM

  # The bump meets its net's straps over the whole pad, so each strap under
  # a pad whose centre lies on the die is fed every 2 um along the pad
  set points {}
  foreach pad $pads {
    lassign $pad pad_net x y
    if {$pad_net ne $net_name || $x > [$die xMax] || $y > [$die yMax]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9 || ![meets_pad $box $x $y $pad_half]} {
          continue
        }
        set point_x [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set dy -7} {$dy <= 7} {incr dy 2} {
          set point_y [expr {$y + $dy * $dbu}]
          if {$point_y > [$box yMin] && $point_y < [$box yMax] && $point_x < [$die xMax]} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($point_x) / $dbu}] \
              [expr {double($point_y) / $dbu}]]
          }
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "Bumps: $net_name is fed at [llength $points] points on the straps under its pads"
}
close $sources
