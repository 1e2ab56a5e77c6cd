# Clock tree completion and repair

set block [ord::get_db_block]

# Returns the driver pin of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Returns the late arrival of the rising edge of clk at a pin, slow corner,
# or nothing where clk does not reach it
proc clock_arrival {pin_name {needed 1}} {
  with_output_to_variable text {
    report_arrival -scene $::slow_scene -digits 3 [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    if {$needed} {
      utl::error FLW 755 "no clock arrival at $pin_name"
    }
    return ""
  }
  return $late
}

# Returns the nets that buffers drive from a leaf up to the root of the tree
proc tree_ancestors {leaf} {
  set nets {}
  set net $leaf
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Give each macro a clock buffer of its own, placed beside the driver of the
# net that feeds it, so that the tree sees one short branch. The buffer
# drives the macro's read and write clock gates, which stand next to the
# macro's clock pins and are sized up so that each 25 fF pin gets a sharp
# edge at the slow corner: 148 ps from the ICGx2 of the RTL, 70 ps from an
# ICGx5. Hung on the leaf itself, the macros came 30 to 75 ps after the flops
# that feed them, and hold into the macros needed three buffers on each
# input. The feed is the net on the branch of the region's write registers
# whose arrival, with the buffer, its wire and the gate, brings the macro
# closest to 40 ps before the mean of those registers at the slow corner.
# Aimed at 10 ps before the mean of all flops, from the nearest leaf, a macro
# could meet its write registers only at the root buffer, and its write data
# took up to 136 hold buffers. At 20 ps before its write registers the write
# data of the eight macros still took some 500.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set macro_lead 40.0
set writer_pins {}
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  dict lappend macros $inst_name [list $pin $net_name $gate_name]
}

# Returns the registers of a macro's region that reach its write port
# (wen_in, waddr_in and wdata_in) through logic alone
proc write_registers {macro} {
  if {![regexp {u_staging\\?[\[_]([0-9]+)} [$macro getName] -> region]} {
    utl::error FLW 763 "macro [$macro getName] names no region"
  }
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^(wen_in|waddr_in|wdata_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  set writers {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        if {[regexp [format {^u_region_in\\?[\[_]%d\\?[\]_]} $region] [$cell getName]]} {
          lappend writers [$cell getName]
        }
      } elseif {![regexp {^(ICG|fakeregfile|TIE)} $master]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $writers]
}

# Returns the nets driven by buffers above a register clock net, from the
# first one above its clock gate, if it has one, up to the root
proc ungated_ancestors {leaf} {
  set net $leaf
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[[$driver getInst] getMaster] getName]]} {
      return [tree_ancestors $leaf]
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [tree_ancestors [[[$driver getInst] findITerm CLK] getNet]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Hangs a macro's buffer on a feed net, beside the net's driver. Where the
# driver lies more than 30 um from the gates, the buffer goes halfway: from
# the driver it left a 97 ps edge at the gates' clock pins at SS.
proc hang_macro_buffer {buffer feed gate} {
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL"} {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $feed
  lassign [[driver_of $feed] getAvgXY] ok driver_x driver_y
  lassign [[$gate findITerm CLK] getAvgXY] ok gate_x gate_y
  set reach [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $reach} {
    set driver_x [expr {($driver_x + $gate_x) / 2}]
    set driver_y [expr {($driver_y + $gate_y) / 2}]
  }
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
}

set index 0
set candidates {}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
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
  # The feeds are the ungated nets above the clock pins of most of the
  # region's write registers, which launch the write port's data. The write
  # data hang below the region's gate, and the enable and address may hang on
  # other leaves, so that all of them could meet only near the root.
  set writers [write_registers $inst]
  if {![llength $writers]} {
    utl::error FLW 762 "no write register of its region reaches the write port of $inst_name"
  }
  set shares {}
  set chains {}
  foreach writer $writers {
    set chain [ungated_ancestors [[[$block findInst $writer] findITerm CLK] getNet]]
    foreach net $chain {
      dict incr shares [$net getName]
    }
    lappend chains $chain
  }
  set ancestors {}
  foreach chain $chains {
    set held [lmap net $chain { if {2 * [dict get $shares [$net getName]] > [llength $writers]} { set net } else continue }]
    if {[llength $held] > [llength $ancestors]} {
      set ancestors $held
    }
  }
  if {![llength $ancestors]} {
    utl::error FLW 757 "most write registers of $inst_name share no ungated buffered net"
  }
  dict set candidates $inst_name $ancestors
  dict set writer_pins $inst_name [lmap writer $writers { string cat $writer /CLK }]

  # Start two levels above the leaf
  set feed [lindex $ancestors [expr {min(2, [llength $ancestors] - 1)}]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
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
  hang_macro_buffer $buffer $feed $gate
  dict set macros $inst_name [list $pins $buffer]
  incr index
}

# Mean arrival at the flops, from every tenth register clock pin
set scene_names [lmap scene [sta::scenes] { $scene name }]
set ::slow_scene [lindex $scene_names [lsearch -glob $scene_names *slow*]]
if {$::slow_scene eq ""} {
  utl::error FLW 756 "no slow scene among $scene_names"
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Returns the worst slew at the loads of a net, slow corner
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Move each tree buffer whose loads read a slow edge to the middle of its
# loads, and keep the move where the worse of its input and output nets
# gets sharper. The tree builder places an upper buffer towards its parent:
# at 833 ps one level-1 buffer sat 21 um below its loads, whose far end read
# 68 ps on the estimate and 61.9 ps at SS when routed.
proc centre_slow_buffers {limit} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set before [worst_load_slew $output]
    if {$before <= $limit} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    set worse_before [expr {max($before, [worst_load_slew $input])}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    estimate_parasitics -placement
    set worse_after [expr {max([worst_load_slew $output], [worst_load_slew $input])}]
    if {$worse_after < $worse_before} {
      lappend moved [format "%s %.1f->%.1f" [$inst getName] $worse_before $worse_after]
    } else {
      $inst setLocation $old_x $old_y
      estimate_parasitics -placement
    }
  }
  return $moved
}
puts "Clock: tree buffers moved to their loads: [centre_slow_buffers 50.0]"

set targets {}
dict for {inst_name pins} $writer_pins {
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  dict set targets $inst_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]
  puts [format "Clock: %s aimed at %.1f ps at the slow corner, %.0f ps ahead of %d write registers" $inst_name \
    [dict get $targets $inst_name] $macro_lead [llength $arrivals]]
}

# Move each buffer to the feed that lands its macro closest to the target,
# twice, since the buffer's wire changes with its feed. A feed is taken only
# where its loads and the macro's gates keep a slew of 50 ps on the placement
# estimate, which read 5 ps above the routed layout. Without that bound four
# macro buffers shared one upper net of the tree, two of them 23 um off its
# driver, and the far leaf buffer on it read 58.9 ps at SS when routed. A feed
# more than 15 ps further off the target than the nearest one is not tried.
set feed_slew_limit 50.0
set feed_tolerance 15.0
for {set round 0} {$round < 2} {incr round} {
  dict for {inst_name entry} $macros {
    lassign $entry pins buffer
    set gate [$block findInst [lindex $pins 0 2]]
    set feed [[$buffer findITerm A] getNet]
    set macro_pin "$inst_name/[lindex $pins 0 0]"
    set feed_driver [[[driver_of $feed] getInst] getName]
    set path [expr {[clock_arrival $macro_pin] - [clock_arrival "$feed_driver/Y"]}]
    set ranked {}
    foreach candidate [dict get $candidates $inst_name] {
      set driver [[driver_of $candidate] getInst]
      # Lateness counts double: it costs hold buffers on the write data,
      # while the write and read paths have time to spare for an early macro
      set error [expr {[clock_arrival "[$driver getName]/Y"] + $path - [dict get $targets $inst_name]}]
      lappend ranked [list [expr {$error > 0 ? 2 * $error : -$error}] $candidate]
    }
    set ranked [lsort -real -index 0 $ranked]
    set nearest [lindex $ranked 0 0]

    # Try the feeds from the nearest arrival on, and keep the sharpest one
    # where none meets the bound
    set sharpest ""
    foreach entry $ranked {
      lassign $entry error candidate
      if {$error > $nearest + $feed_tolerance} {
        break
      }
      hang_macro_buffer $buffer $candidate $gate
      estimate_parasitics -placement
      set slew [expr {max([worst_load_slew $candidate], [worst_load_slew [[$buffer findITerm Y] getNet]])}]
      if {$slew <= $feed_slew_limit} {
        set sharpest ""
        break
      }
      if {$sharpest eq "" || $slew < [lindex $sharpest 0]} {
        set sharpest [list $slew $candidate]
      }
    }
    if {$sharpest ne ""} {
      hang_macro_buffer $buffer [lindex $sharpest 1] $gate
      estimate_parasitics -placement
      utl::warn FLW 758 [format "no feed of %s keeps %.0f ps, %s has %.1f ps" $inst_name $feed_slew_limit \
        [[lindex $sharpest 1] getName] [lindex $sharpest 0]]
    }
  }
}

# Delay a macro that still comes early by buffers in front of its own, one
# at a time, as long as each brings it nearer its target. The feeds lie a
# whole level of the tree apart, some 30 ps at SS.
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
dict for {inst_name entry} $macros {
  lassign $entry pins buffer
  set macro_pin "$inst_name/[lindex $pins 0 0]"
  set target [dict get $targets $inst_name]
  set feed_name [[[$buffer findITerm A] getNet] getName]
  set delays 0
  while {$delays < 3} {
    set error [expr {[clock_arrival $macro_pin] - $target}]
    if {$error >= 0} {
      break
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master [$buffer getName]_delay_$delays]
    set net [odb::dbNet_create $block clknet_[string range [$buffer getName] 7 end]_delay_$delays]
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    if {abs([clock_arrival $macro_pin] - $target) >= abs($error)} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    $delay setDoNotTouch 1
    incr delays
  }
  puts [format "Clock: %s gates on %s, fed from %s through %d delay buffers, %.1f ps against its write registers" \
    $inst_name [$buffer getName] $feed_name $delays [expr {[clock_arrival $macro_pin] - $target - $macro_lead}]]
}

# The macros' buffers load the upper nets too
puts "Clock: tree buffers moved to their loads with the macros hung: [centre_slow_buffers 50.0]"

# Returns the mean arrival of a clock's rising edge at its flops, midway
# between early and late as the port budgets count it, from every fifth flop
proc mean_flop_arrival {clock scene} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[incr index] % 5 || [get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 759 "$clock reaches no flop at $scene"
  }
  return [expr {$total / $count}]
}

# Delay reg_clk ahead of the register clock mux until the register domain
# meets clk's mean at the fast corner, where hold is tight. The tree builder
# balances the register domain through the mux's clk input, which hangs below
# the root buffer, so reg_clk came 34 ps early at SS and 18 ps at FF, and the
# committed settings needed some 780 hold buffers into the clk domain. The
# aim is reg_clk a little after clk, since those settings cross on far more
# paths than the few that go from clk into the register domain: reg_clk read
# 8.9 ps after clk at FF in release 1.2, with 324 hold buffers on the
# register port, and a trial layout that left it 3 ps before clk took 764. A
# buffer that leaves reg_clk further from its aim than it found is taken out
# again.
set register_lag 8.0
set fast_scene [lindex $scene_names [lsearch -glob $scene_names *fast*]]
if {$fast_scene eq ""} {
  utl::error FLW 760 "no fast scene among $scene_names"
}
set register_port_net [[$block findBTerm reg_clk] getNet]
lassign [[lindex [$register_port_net getITerms] 0] getAvgXY] ok mux_x mux_y
set location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
set first_gap [expr {[mean_flop_arrival clk $fast_scene] - [mean_flop_arrival reg_clk $fast_scene]}]
set gap $first_gap
set delays 0
set delay_names {}
while {$delays < 6} {
  set delay [$block findInst [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -net [get_nets reg_clk] -location $location -buffer_name clkbuf_reg_clk_delay -net_name clknet_reg_clk_delay]]]
  estimate_parasitics -placement
  set new_gap [expr {[mean_flop_arrival clk $fast_scene] - [mean_flop_arrival reg_clk $fast_scene]}]
  if {abs($new_gap + $register_lag) >= abs($gap + $register_lag)} {
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    break
  }
  lappend delay_names [$delay getName]
  set gap $new_gap
  incr delays
}
foreach name $delay_names {
  set_dont_touch [get_cells $name]
}
puts [format "Clock: %d buffers ahead of the register clock mux, reg_clk %.1f ps before clk at FF (%.1f before), %.1f at SS" \
  $delays $gap $first_gap [expr {[mean_flop_arrival clk $::slow_scene] - [mean_flop_arrival reg_clk $::slow_scene]}]]

# Stitch the scan chains again along the tree, ahead of hold repair
source $::env(FLOW_DIR)/scan_restitch.tcl
detailed_placement

# Source the constraints again, now that the tree is built, so that the port
# budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave scan_en free, as in placement, so that the shift paths get their
# hold repair
unset_case_analysis [get_ports scan_en]

# Give SLVT to the clock gates whose enable keeps less setup slack than the
# margin on the tree as built, and keep every gate as it stands from here on,
# so that no repair moves the tree's arrivals. The gates of the macros keep
# the cell that they were given above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_dont_use {ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}
set gate_slew_limit 45.0
set macro_gates [lmap entry $::macro_clock_pins { lindex $entry 3 }]
set gate_count 0
set fast_gates {}
set strong_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG.*_ASAP7_75t_)L$} $master -> stem] || [$inst getName] in $macro_gates} {
    continue
  }
  set slack [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/ENA] slack_max]
  if {[string is double -strict $slack] && $slack < $::env(CLOCK_GATE_MARGIN)} {
    $inst swapMaster [$db findMaster ${stem}SL]
    lappend fast_gates [format "%s %.1f" [$inst getName] $slack]
  }

  # Give the strongest gate of its threshold to a gate whose own edge comes
  # near the clock-path limit. The tree builder sizes gates for the slew at
  # the registers, and an LVT gate that drove six leaf buffers read 56 ps at
  # their inputs at SS.
  set slew [worst_load_slew [[$inst findITerm GCLK] getNet]]
  if {$slew > $gate_slew_limit} {
    regexp {_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> threshold
    $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_$threshold]
    lappend strong_gates [format "%s %.1f" [$inst getName] $slew]
  }
  $inst setDoNotTouch 1
  incr gate_count
}
puts "Clock: [llength $fast_gates] of $gate_count clock gates to SLVT, for an enable under $::env(CLOCK_GATE_MARGIN) ps: $fast_gates"
puts "Clock: [llength $strong_gates] clock gates to the strongest cell, for an edge over $gate_slew_limit ps: $strong_gates"

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Add the spare groups in the sites that the tree and the repair left free.
# Placed before the tree, the spares had pushed it to an eighth level.
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/unclocked.tcl
puts "Clock: [check_unclocked 761] unclocked register pins, all of them tied clocks of spare flops"
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
set ::env(CLOCK_REPORT_NAME) 4_cts_clock.rpt
source $::env(FLOW_DIR)/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
