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

# Skew between registers that share a path, as the timer reports it
foreach scene $scene_names {
  puts $report "\nSkew at $scene, setup and hold"
  with_output_to_variable text { report_clock_skew -corner $scene -digits 1 }
  puts $report $text
  with_output_to_variable text { report_clock_skew -hold -corner $scene -digits 1 }
  puts $report $text
}
close $report
