# Port timing figures

set out [open $::env(CHECK_FIGURES) w]
proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# Read the design, either the routed netlist or a harness around the model
suppress_msg 1212
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation
}

# Constrain it as sign-off does, with every clock propagated. The parasitics
# are read again after each change of load, because the timer keeps each
# net's reduced parasitics from the first arrivals that it computes and a
# later set_load does not reach them.
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Name each driver without parasitics and the cell inputs that it drives
if {$::env(CHECK_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  foreach name [lsearch -all -inline -not -regexp [split $report \n] {^Found|^\s*$}] {
    set name [string trim $name]
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets $name]
    } else {
      set net [get_nets -of_objects [get_pins $name]]
    }
    emit unannotated $name [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
}

# Record the clocks and output loads, which the model's harness repeats
foreach clock [all_clocks] {
  emit clock [get_name $clock] [ps [$clock period]] {*}[lmap edge [$clock waveform] { ps $edge }] \
    [get_full_name [lindex [get_property $clock sources] 0]]
}
foreach port [all_outputs] {
  emit load [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set sources [get_full_name $source] 1 }
}
foreach port [all_inputs] {
  emit port [get_full_name $port] input [expr {[dict exists $sources [get_full_name $port]] ? "clock" : "data"}]
}
foreach port [all_outputs] {
  emit port [get_full_name $port] output data
}

# Group the paths by input port and capturing clock edge and by launching
# clock edge, so that each group's worst path to an endpoint gives one figure
# Leave out the inputs that the constraints hold constant. They have no
# arcs, and the timer passes a transition given to one through the clock mux
# that it selects, which would move the register clock's latency.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
foreach port $inputs {
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      group_path -name "[get_full_name $port] to [get_name $clock] $edge" -from $port -${edge}_to $clock
    }
  }
}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    group_path -name "[get_name $clock] $edge" -${edge}_from $clock
  }
}

# Each group yields its 50 worst endpoints, and paths to outputs must leave
# room among them for the worst check
proc through_count {end} {
  global through_ends
  set capture [$end target_clk_edge]
  set group "[get_full_name [get_property $end startpoint]] [get_name [$capture clock]] [$capture transition]"
  regexp {^\S+ \S+ (\S+) } [[$end path] tag] -> side
  if {[incr through_ends($group,$side)] >= 50} {
    error "$group reaches 50 or more outputs, which can hide its checks"
  }
}

# Clock to output starts at the clock pins of registers, which in the harness
# are the model's own, so that no path from an input hides it
set launch_pins [all_registers -clock_pins]

# Setup and hold of each input against each capturing clock edge. The figure
# is relative to the clock and the data at the port, so it leaves out the
# input delay, the clock uncertainty and the reconvergence credit.
set edge_names {^ rise v fall}
set check_sides {setup max recovery max clock_gating_setup max hold min removal min clock_gating_hold min}
proc measure {condition} {
  global inputs outputs launch_pins edge_names check_sides
  set start [clock seconds]
  set skipped 0
  foreach data_edge {rise fall} {
    array unset ::through_ends
    foreach end [find_timing_paths -${data_edge}_from $inputs -path_delay min_max \
                   -group_path_count 50 -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        through_count $end
        continue
      }
      if {[$end is_path_delay] || ![$end is_check]} {
        incr skipped
        continue
      }
      set points [get_property $end points]
      set port [get_full_name [get_property [lindex $points 0] pin]]
      set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set margin [expr {[$end margin] * 1e12}]
      set side [dict get $check_sides [$end check_role]]
      if {$side eq "max"} {
        set figure [expr {$data_delay - $latency + $margin}]
      } else {
        set figure [expr {$latency - $data_delay + $margin}]
      }
      set capture [$end target_clk_edge]
      emit input $condition $port $data_edge $side [get_name [$capture clock]] \
        [dict get $edge_names [$capture transition]] [format %.3f $figure] [get_full_name [$end pin]]
    }
  }
  puts "$condition: input path ends under a path delay exception or without a check: $skipped"

  # Delay from input to output, for each pair of edges
  foreach data_edge {rise fall} {
    foreach end [find_timing_paths -${data_edge}_from $inputs -to $outputs -path_delay min_max \
                   -group_path_count 100000000 -endpoint_path_count 16] {
      if {![$end is_output_delay]} continue
      regexp {^\S+ \S+ ([\^v])(max|min) } [[$end path] tag] -> mark side
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      emit through $condition [get_full_name [get_property [lindex $points 0] pin]] $data_edge $side \
        [get_full_name [$end pin]] [dict get $edge_names $mark] [format %.3f $delay] -
    }
  }

  # Clock to output of each output, from the launching clock edge
  foreach data_edge {rise fall} {
    foreach end [find_timing_paths -from $launch_pins -${data_edge}_to $outputs -path_delay min_max \
                   -group_path_count 100000000 -endpoint_path_count 1] {
      set points [get_property $end points]
      set first [get_property [lindex $points 0] pin]
      set tag [[$end path] tag]
      if {![regexp {^\S+ \S+ [\^v](max|min) (\S+) ([\^v]) } $tag -> side clock mark]} {
        error "no launching clock in the path to [get_full_name [$end pin]]: $tag"
      }
      set launch [dict get $edge_names $mark]
      set waveform [[sta::find_clock $clock] waveform]
      set edge_time [lindex $waveform [expr {$launch eq "rise" ? 0 : 1}]]
      set arrival [get_property [lindex $points end] arrival]
      emit output $condition [get_full_name [$end pin]] $data_edge $side $clock $launch \
        [format %.3f [expr {$arrival - $edge_time * 1e12}]] [get_full_name $first]
    }
  }
  puts "$condition: measured in [expr {[clock seconds] - $start}] s"
}

# Measure as constrained, then at each further transition and load, which
# every clock and data input and every output takes alike
measure constrained
foreach {slew load} $::env(CHECK_CONDITIONS) {
  set_input_transition $slew [concat $inputs [get_ports [dict keys $sources]]]
  set_load $load [all_outputs]
  if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  }
  measure "${slew}ps/${load}fF"
}

emit end
close $out
puts "figures written to $::env(CHECK_FIGURES)"
