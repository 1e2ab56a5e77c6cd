# Clock tree report

# Measures, for every clock and corner, the latency of the rising edge at each
# register clock pin (the late arrival, derates included) and its spread, and
# the arrival at each macro clock pin against the mean of the flops. Writes
# REPORTS_DIR/CLOCK_REPORT_NAME (default clock.rpt). Macro pins count apart
# because hold into the macros rests on them alone.
set report_name [expr {[info exists ::env(CLOCK_REPORT_NAME)] ? $::env(CLOCK_REPORT_NAME) : "clock.rpt"}]
set report [open [file join $::env(REPORTS_DIR) $report_name] w]
set scene_names [lmap scene [sta::scenes] { $scene name }]

# Returns the early and late arrival of a rising clock edge at a pin
proc rising_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# Clock pins of the macros, counted apart from the flops
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pattern [string map {[ \\[ ] \\]} [$inst getName]]
    lappend macro_pins {*}[get_pins $pattern/rclk] {*}[get_pins $pattern/wclk]
  }
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]

# Returns the unit of an instance from its name, before or after renaming
proc unit_of {name} {
  if {[regexp {^u_(region_in|staging|reader|leaf|middle)\\?[\[_]([0-9]+)} $name -> unit index]} {
    return "u_${unit}\[$index\]"
  }
  foreach unit {root list_out sequencer regs mbist tap} {
    if {[string match u_${unit}* $name]} {
      return u_$unit
    }
  }
  return other
}

# Returns the clock gate that a clock net hangs below, through buffers and
# inverters, or nothing for an ungated net
proc gate_above {net} {
  if {[dict exists $::gate_above $net]} {
    return [dict get $::gate_above $net]
  }
  set gate ""
  set driver ""
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} {
        set gate [gate_above [$input getName]]
      }
    }
  }
  dict set ::gate_above $net $gate
  return $gate
}
set ::gate_above {}
set gate_late {}

puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s %8s" clock corner sinks min mean max skew macros]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {![llength $pins]} {
    continue
  }
  foreach scene $scene_names {
    set flops {}
    set macros {}
    foreach pin $pins {
      if {[get_full_name $pin] in $macro_names} {
        continue
      }
      set arrival [rising_arrival $pin $clock $scene]
      if {$arrival ne ""} {
        lappend flops [lindex $arrival 1]
        if {$clock eq "clk"} {
          set flop [get_full_name [$pin instance]]
          set net [[[[ord::get_db_block] findInst $flop] findITerm CLK] getNet]
          if {$net ne "NULL"} {
            dict lappend gate_late $scene [list [unit_of $flop] [gate_above [$net getName]] [lindex $arrival 1]]
          }
        }
      }
    }
    foreach pin $macro_pins {
      set arrival [rising_arrival $pin $clock $scene]
      if {$arrival ne ""} {
        lappend macros [list [get_full_name $pin] {*}$arrival]
      }
    }
    if {![llength $flops]} {
      utl::error FLW 771 "$clock reaches no register at $scene"
    }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set macro_span ""
    if {[llength $macros]} {
      set offsets [lmap macro $macros { expr {[lindex $macro 2] - $mean} }]
      set macro_span [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    set line [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %s" $clock $scene [llength $flops] \
      $low $mean $high [expr {$high - $low}] $macro_span]
    puts $report $line
    puts "Clock: $line"
    foreach macro $macros {
      lassign $macro name early late
      puts $report [format "    %-48s %8.1f %8.1f" $name $early $late]
    }
  }
}

# Gap between the gated registers of the sequencer and the region inputs
# and the ungated registers of the same unit, mean late arrival at each gate
# against the unit's ungated mean. A synthesized gate counts with the unit of
# most of its registers.
puts $report "\nClock gates against the ungated registers of their unit"
puts $report [format "%-6s %-12s %6s %10s %10s %10s" corner units gates min mean max]
dict for {scene entries} $gate_late {
  set ungated {}
  set gated {}
  foreach entry $entries {
    lassign $entry unit gate late
    if {$gate eq ""} {
      dict lappend ungated $unit $late
    } else {
      dict lappend gated $gate [list $unit $late]
    }
  }
  set gaps {}
  dict for {gate members} $gated {
    set counts {}
    foreach member $members {
      dict incr counts [lindex $member 0]
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    if {![regexp {^u_(sequencer|region_in)} $unit] || ![dict exists $ungated $unit]} {
      continue
    }
    set lates [lmap member $members { lindex $member 1 }]
    set reference [dict get $ungated $unit]
    set gap [expr {[tcl::mathop::+ {*}$lates] / [llength $lates] - [tcl::mathop::+ {*}$reference] / [llength $reference]}]
    dict lappend gaps [expr {[string match u_sequencer* $unit] ? "u_sequencer" : "u_region_in"}] [list $gate $unit $gap]
  }
  dict for {group entries} $gaps {
    set values [lmap entry $entries { lindex $entry 2 }]
    set worst [lindex [lsort -real -index 2 -decreasing $entries] 0]
    set line [format "%-6s %-12s %6d %+10.1f %+10.1f %+10.1f  latest %s (%s)" $scene $group [llength $values] \
      [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
      [lindex $worst 0] [lindex $worst 1]]
    puts $report $line
    puts "Clock gap: $line"
  }
}

# Skew between registers that share a path, as the timer reports it
foreach scene $scene_names {
  puts $report "\nSkew at $scene, setup and hold"
  with_output_to_variable text { report_clock_skew -corner $scene -digits 1 }
  puts $report $text
  with_output_to_variable text { report_clock_skew -hold -corner $scene -digits 1 }
  puts $report $text
}
close $report
