# Timing ECO on the routed design

# Load the routed design with the constraints of one mode. The mode's file
# is read afresh with the tree built, so that its port budgets follow the
# tree, and the flow keeps scan_en free in functional mode as before.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {$::env(ECO_MODE) eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set stem $::env(RUN_LOG_NAME_STEM)

# Returns the worst slack of one side, read from the timer's report
proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  regexp {worst slack \S+ (\S+)} $text -> slack
  return $slack
}

# Returns the number of pins over a slew, capacitance or fanout limit
proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# Extracts the routed wires and reads them for both corners
proc extract_both_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Reports where the design stands
proc report_state {label} {
  set state [list [worst_slack max] [worst_slack min] [limit_violations]]
  puts "ECO: $label setup [lindex $state 0] ps, hold [lindex $state 1] ps, [lindex $state 2] limit violations"
  return $state
}

# Returns the worst setup slack through an instance, from its outputs
proc instance_slack {inst} {
  set worst ""
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Returns the setup slack at the driver pins of an instance's inputs
proc driver_slacks {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set name [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
        set slack [get_property [get_pins $name] slack_max]
        if {[string is double -strict $slack]} {
          dict set slacks $name $slack
        }
      }
    }
  }
  return $slacks
}

# Time the routed design on its own wires
extract_both_corners ${stem}_before
lassign [report_state "$::env(ECO_MODE) mode before repair,"] setup hold limits
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 \
  > $::env(REPORTS_DIR)/${stem}_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 \
  >> $::env(REPORTS_DIR)/${stem}_before.rpt

# Recover leakage in functional mode on the extracted wires. A cell whose
# paths keep the margin goes to RVT, or from SLVT to LVT where RVT is too
# slow, largest slack first. It goes back where its own paths fall under the
# margin, or where its new input load takes slack from a driver that is
# under the margin already. The flavours of a cell share their layout, so the routing
# stands. The clock network keeps its cells, so that the tree's arrivals
# stay.
set recover [expr {![info exists ::env(ECO_RECOVER)] || $::env(ECO_RECOVER)}]
if {$::env(ECO_MODE) eq "func" && $recover && [info exists ::env(ECO_RECOVER_MARGIN)]} {
  set margin $::env(ECO_RECOVER_MARGIN)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set clock_cells [[$iterm getInst] getName] 1
        }
      }
    }
  }

  # Rank the cells that have a slower flavour
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]] || [string match ICG* $master] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> family vt]} {
      continue
    }
    set slack [instance_slack $inst]
    if {$slack ne "" && $slack >= $margin} {
      lappend candidates [list $inst $family $vt $slack]
    }
  }
  puts "ECO: [llength $candidates] SLVT and LVT cells keep more than $margin ps of setup slack"

  # Swap each, keeping what holds the margin
  set swapped {R 0 L 0}
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst family vt
    set original [$inst getMaster]
    set drivers [driver_slacks $inst]
    set kept ""
    foreach slower [expr {$vt eq "SL" ? {R L} : {R}}] {
      set master [$db findMaster $family$slower]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      set slack [instance_slack $inst]
      set held [expr {$slack ne "" && $slack >= $margin}]
      dict for {pin slack} [driver_slacks $inst] {
        if {$held && [dict exists $drivers $pin] && $slack < min($margin, [dict get $drivers $pin])} {
          set held 0
        }
      }
      if {$held} {
        set kept $slower
        break
      }
    }
    if {$kept eq ""} {
      $inst swapMaster $original
    } else {
      dict incr swapped $kept
    }
  }
  puts "ECO: [dict get $swapped R] cells to RVT and [dict get $swapped L] from SLVT to LVT"
  lassign [report_state "func mode after leakage recovery,"] setup hold limits
}

# Repair only what fails, so that a clean route passes through unchanged.
# In functional mode setup counts as failing under its own margin.
set setup_margin [expr {$::env(ECO_MODE) eq "func" && [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
if {$::env(ECO_MODE) eq "shift" && [info exists ::env(ECO_SHIFT_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_SHIFT_HOLD_MARGIN)
}

# In shift mode the ports' budgets count from one reference pin for both
# corners here, and from each corner's own in sign-off, which read the
# register port's inputs 5 ps under this session. Paths from the ports are
# repaired to a wider margin of their own, in a pass that leaves out the
# paths from registers.
proc port_hold_slack {} {
  set_false_path -hold -from [all_registers -clock_pins]
  set slack [worst_slack min]
  unset_path_exceptions -hold -from [all_registers -clock_pins]
  return $slack
}
set port_margin $hold_margin
set port_hold $hold
if {$::env(ECO_MODE) eq "shift" && [info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  set port_margin $::env(ECO_PORT_HOLD_MARGIN)
  set port_hold [port_hold_slack]
  puts "ECO: shift mode, hold from the ports $port_hold ps"
}
# Keep the skew window between clk and reg_clk that the chip was given for
# release 2.0: paths from reg_clk to clk keep hold for reg_clk's lead, and
# paths from clk to reg_clk for its lag, on top of the 8 ps of uncertainty.
# Hold follows the layout, and the first layout at 833 ps left 21.5 ps for
# the lag against 28.2 ps before.
proc crossing_hold_slack {from to} {
  set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}
set window_short {}
if {$::env(ECO_MODE) eq "func" && [info exists ::env(ECO_REGISTER_WINDOW)]} {
  lassign $::env(ECO_REGISTER_WINDOW) lead lag
  foreach {from to needed} [list reg_clk clk $lead clk reg_clk $lag] {
    set slack [crossing_hold_slack $from $to]
    if {$slack eq ""} {
      utl::error FLW 771 "no hold path from $from to $to"
    }
    puts [format "ECO: hold from %s to %s %.1f ps, %.1f ps kept for the skew window" $from $to $slack $needed]
    if {$slack < $needed} {
      lappend window_short $from $to $needed
    }
  }
}

if {$setup >= $setup_margin && $hold >= $hold_margin && $port_hold >= $port_margin && $limits == 0 && ![llength $window_short]} {
  puts "ECO: nothing to repair in $::env(ECO_MODE) mode"
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# Take out the fillers and repair on the extracted wires
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
if {$limits > 0} {
  repair_design
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
# Mend only the ends under the margin. Left to itself the repair also pads
# every end that meets hold narrowly, some 700 buffers on a layout with three
# ends under it.
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
if {$port_margin != $hold_margin && $port_hold < $port_margin} {
  set_false_path -hold -from [all_registers -clock_pins]
  repair_timing -hold -hold_margin $port_margin -hold_missed_only
  unset_path_exceptions -hold -from [all_registers -clock_pins]
}
# The window counts as uncertainty between the two clocks, on top of the
# constraints' 8 ps, while it is repaired
foreach {from to needed} $window_short {
  set_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to] [expr {$needed + 8.0}]
  repair_timing -hold -hold_margin 0 -hold_missed_only
  set_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to] 8.0
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route the changed nets, fill the rows again and join the new cells to the
# supplies
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the repaired design on its new wires
extract_both_corners ${stem}_after
report_state "$::env(ECO_MODE) mode after repair,"
foreach {from to needed} $window_short {
  puts [format "ECO: hold from %s to %s %.1f ps after repair, %.1f ps kept for the skew window" $from $to \
    [crossing_hold_slack $from $to] $needed]
}
if {$port_margin != $hold_margin} {
  puts "ECO: shift mode after repair, hold from the ports [port_hold_slack] ps"
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 \
  > $::env(REPORTS_DIR)/${stem}_after.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 \
  >> $::env(REPORTS_DIR)/${stem}_after.rpt
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
