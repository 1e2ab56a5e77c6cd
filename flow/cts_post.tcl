# Clock tree completion and repair

set block [ord::get_db_block]

# Returns the leaf nets of the ungated tree below a clock net: nets reached
# through buffers and an even number of inverters that drive a register
# clock pin
proc ungated_leaves {root} {
  set leaves {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $name]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[regexp {^(SDFH|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Returns the driver pin of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Give each macro a clock buffer of its own, fed from three levels above the
# nearest ungated leaf of the register tree and placed beside the driver of
# that net, so that the tree sees one short branch. The buffer, its wire and
# the gate take about 77 ps at the slow corner, two levels of this tree:
# fed from two levels up, the macros came 14 to 32 ps after the mean flop. The buffer drives the
# macro's read and write clock gates, which stand next to the macro's clock
# pins and are sized up so that each 25 fF pin gets a sharp edge at the slow
# corner: 148 ps from the ICGx2 of the RTL, 70 ps from an ICGx5. Hung on the leaf itself, the
# macros came 30 to 75 ps after the flops that feed them, and hold into the
# macros needed three buffers on each input.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  dict lappend macros $inst_name [list $pin $net_name $gate_name]
}
set index 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [ungated_leaves [$block findNet $net_name]]
    if {![llength [dict get $leaves $net_name]]} {
      utl::error FLW 752 "the tree of $net_name has no ungated leaf"
    }
  }
  # The clock pins lie on the edge that faces the channel: step out of the
  # macro and its halo on that side
  set box [$inst getBBox]
  set x 0
  set y 0
  foreach entry $pins {
    lassign [[$inst findITerm [lindex $entry 0]] getAvgXY] ok pin_x pin_y
    incr x [expr {$pin_x / [llength $pins]}]
    incr y [expr {$pin_y / [llength $pins]}]
  }
  set step [expr {round(2.0 * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set outside [expr {[$box xMin] - $step}]
    set side -1
  } else {
    set outside [expr {[$box xMax] + $step}]
    set side 1
  }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign [[driver_of $leaf] getAvgXY] ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $outside) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed $best
  for {set level 0} {$level < 3} {incr level} {
    set driver [[driver_of $feed] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  set parent $feed
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [[driver_of $parent] getAvgXY] ok driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    lassign $entry pin net_name gate_name
    set gate [$block findInst $gate_name]
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $net
    lassign [[$inst findITerm $pin] getAvgXY] ok pin_x pin_y
    set width [$gate_master getWidth]
    set gate_x [expr {$side < 0 ? $outside - $width : $outside}]
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
  }
  puts [format "Clock: %s gates on clkbuf_macro_%d, fed from %s (%.1f um away)" $inst_name $index \
    [$parent getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
detailed_placement

# Source the constraints again, now that the tree is built, so that the port
# budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave scan_en free, as in placement, so that the shift paths get their
# hold repair
unset_case_analysis [get_ports scan_en]

# Repair setup at the slow corner and hold at the fast one
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
set ::env(CLOCK_REPORT_NAME) 4_cts_clock.rpt
source $::env(FLOW_DIR)/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
