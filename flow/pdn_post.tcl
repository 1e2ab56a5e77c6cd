# Grid completion

source $::env(FLOW_DIR)/pdn_bumps.tcl

# Remove the straps that the grid builder adds by itself in the rows under
# the bottom macros. It places them off the free M7 tracks, so their via
# stacks to M8 land on reserved tracks. The rails there stay fed along the
# rows from the straps on either side of the macros.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set free_centre [expr {[lindex $m7_tracks 0] + $m7_pitch + $m7_pitch / 2}]
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set strays {}
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 &&
          [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($x - $free_centre) % (3 * $m7_pitch) != 0} {
          lappend strays [list $x [$box yMin] [$box yMax]]
        }
      }
    }
    foreach stray $strays {
      lassign $stray x y1 y2
      foreach box [$wire getWires] {
        if {([$box xMin] + [$box xMax]) / 2 == $x && [$box yMin] >= $y1 - $m7_pitch && [$box yMax] <= $y2 + $m7_pitch} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
      puts [format "Grid: removed the $net_name strap at x %.3f, y %.3f to %.3f" [expr {double($x) / $dbu}] \
        [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
    }
  }
}

# Give each via from M7 to M8 an M7 pad that encloses its cuts by 11 nm at
# both ends. The grid builder draws these vias with no M7 enclosure and
# relies on the pad of the via from M6 below, which is shorter where that
# via has fewer cuts (V7.M7.EN.1). The pad keeps the minimum width.
set m7 [[ord::get_db_tech] findLayer M7]
set padded 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set pads {}
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via7_8* [[$box getBlockVia] getName]]} {
        continue
      }
      set params [[$box getBlockVia] getViaParams]
      set x_in [$params getXTopEnclosure]
      set y_in [$params getYTopEnclosure]
      set enclosure 11
      lappend pads [list [expr {[$box xMin] + $x_in}] [expr {[$box yMin] + $y_in - $enclosure}] \
        [expr {[$box xMax] - $x_in}] [expr {[$box yMax] - $y_in + $enclosure}]]
    }
    foreach pad $pads {
      odb::dbSBox_create $wire $m7 {*}$pad STRIPE
      incr padded
    }
  }
}
puts "Grid: $padded M7 pads under the vias to M8"

# The grid is built before the reserved M7 tracks are blocked, because the
# router's blockages make the grid builder drop every via stack. The straps
# stand between the reserved tracks by construction, and the floorplan check
# holds them to that.
source $::env(FLOW_DIR)/m7_blockages.tcl

# Refuse a supply that does not reach every macro and rail
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
write_def $::env(RESULTS_DIR)/2_floorplan.def
