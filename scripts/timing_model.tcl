# Block timing model

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set top komatiite_mrg

# Read the routed design at one corner
suppress_msg 1212
foreach library $::env(MODEL_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(MODEL_NETLIST)
link_design $top
read_spef $::env(MODEL_SPEF)
report_parasitic_annotation

# Stop at a driving cell, because the clock driver's delay would enter every
# arc and the top adds its own
proc set_driving_cell {args} {
  error "set_driving_cell in the model's constraints: $args"
}

# Constrain it as sign-off does, with every clock propagated
set ::clock_tree_built 1
source $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Sort the ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
# Leave out the inputs that the constraints hold constant. They have no
# arcs, and the timer passes a transition given to one through the clock mux
# that it selects, which would move the register clock's latency.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] ni {0 1}} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# Group the paths by input port and capturing clock edge and by launching
# clock edge, so that each group's worst path to an endpoint gives one arc
foreach port $data_inputs {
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

# Clock to output starts at the clock pins of registers, so that no path from
# an input to the same output hides it
set launch_pins [all_registers -clock_pins]

# Worst setup, hold, recovery and removal of each input at the port, the
# latest and earliest clock to output of each output, and the delay from
# input to output, each with the output's slew
set edge_names {^ rise v fall}
set check_roles {setup setup hold hold recovery recovery removal removal
                 clock_gating_setup setup clock_gating_hold hold}
proc keep {key side value} {
  upvar found found
  if {![dict exists $found $key] || ($side eq "max" ? [lindex $value 0] > [lindex [dict get $found $key] 0] \
                                                   : [lindex $value 0] < [lindex [dict get $found $key] 0])} {
    dict set found $key $value
  }
}
proc measure {} {
  global data_inputs outputs launch_pins edge_names check_roles
  set found {}
  foreach data_edge {rise fall} {
    array unset ::through_ends
    foreach end [find_timing_paths -${data_edge}_from $data_inputs -path_delay min_max \
                   -group_path_count 50 -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        through_count $end
        continue
      }
      if {[$end is_path_delay] || ![$end is_check]} continue
      set points [get_property $end points]
      set port [get_full_name [get_property [lindex $points 0] pin]]
      set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set margin [expr {[$end margin] * 1e12}]
      set role [dict get $check_roles [$end check_role]]
      if {$role in {setup recovery}} {
        set figure [expr {$data_delay - $latency + $margin}]
      } else {
        set figure [expr {$latency - $data_delay + $margin}]
      }
      set capture [$end target_clk_edge]
      keep [list input $port $data_edge $role [get_name [$capture clock]] [dict get $edge_names [$capture transition]]] \
        max $figure
    }
    foreach end [find_timing_paths -${data_edge}_from $data_inputs -to $outputs -path_delay min_max \
                   -group_path_count 100000000 -endpoint_path_count 16] {
      if {![$end is_output_delay]} continue
      regexp {^\S+ \S+ ([\^v])(max|min) } [[$end path] tag] -> mark side
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set port [get_full_name [$end pin]]
      set output_edge [dict get $edge_names $mark]
      set slew [get_property [get_ports $port] slew_${side}_${output_edge}]
      keep [list through [get_full_name [get_property [lindex $points 0] pin]] $data_edge $side $port $output_edge] \
        $side [list $delay $slew]
    }
    foreach end [find_timing_paths -from $launch_pins -${data_edge}_to $outputs -path_delay min_max \
                   -group_path_count 100000000 -endpoint_path_count 1] {
      set points [get_property $end points]
      if {![regexp {^\S+ \S+ [\^v](max|min) (\S+) ([\^v]) } [[$end path] tag] -> side clock mark]} {
        error "no launching clock in the path to [get_full_name [$end pin]]"
      }
      set launch [dict get $edge_names $mark]
      set edge_time [lindex [[sta::find_clock $clock] waveform] [expr {$launch eq "rise" ? 0 : 1}]]
      set port [get_full_name [$end pin]]
      set delay [expr {[get_property [lindex $points end] arrival] - $edge_time * 1e12}]
      set slew [get_property [get_ports $port] slew_${side}_${data_edge}]
      keep [list output $port $data_edge $side $clock $launch] $side [list $delay $slew]
    }
  }
  return $found
}

# Table axes. Clock and data transitions go to the clock and data inputs,
# loads to the outputs. The nominal point is no transition and the 10 fF
# load of the constraints.
set clock_slews {0 15 30 60 120}
set data_slews {0 15 30 60 120}
set loads {1 5 10 20 40 80}
set nominal_load 10

# Read the parasitics again whenever a load changes. The timer keeps each
# net's reduced parasitics from the first arrivals that it computes, here the
# port budgets of the constraints, and a later set_load does not reach them.
proc load_outputs {load} {
  global outputs
  set_load $load $outputs
  read_spef $::env(MODEL_SPEF)
}

proc clock_transition {slew} {
  global clock_ports
  foreach port [dict keys $clock_ports] {
    set_input_transition $slew [get_ports $port]
  }
}

# Measure along each axis from the nominal point. A clock transition moves
# the clock latency alone, a data transition the input's own stage and a
# load the output's own stage, so each table point is the nominal figure
# plus the change along each of its two axes.
load_outputs $nominal_load
set_input_transition 0 $data_inputs
clock_transition 0
puts "measure: nominal"
set nominal [measure]
set runs {}
dict set runs clock,0 $nominal
dict set runs data,0 $nominal
dict set runs load,$nominal_load $nominal
foreach slew [lrange $clock_slews 1 end] {
  clock_transition $slew
  puts "measure: clock transition $slew ps"
  dict set runs clock,$slew [measure]
}
clock_transition 0
foreach slew [lrange $data_slews 1 end] {
  set_input_transition $slew $data_inputs
  puts "measure: data transition $slew ps"
  dict set runs data,$slew [measure]
}
set_input_transition 0 $data_inputs
foreach load [lsearch -all -inline -not -exact $loads $nominal_load] {
  load_outputs $load
  puts "measure: load $load fF"
  dict set runs load,$load [measure]
}

# Every arc must be found at every point
dict for {point run} $runs {
  if {[lsort [dict keys $run]] ne [lsort [dict keys $nominal]]} {
    error "the arcs found at $point differ from the nominal ones"
  }
}
puts "arcs: [dict size $nominal]"

# Table values of an arc: field 0 is the figure or delay and field 1 the
# output slew, rows follow the first axis and columns the second. An arc
# that stands for several measured ones takes the latest of them, or the
# earliest on the min side.
proc table {keys side rows_axis rows columns_axis columns field} {
  global runs nominal
  set lines {}
  foreach row $rows {
    set line {}
    foreach column $columns {
      set values {}
      foreach key $keys {
        lappend values [expr {[lindex [dict get $runs $rows_axis,$row $key] $field] \
                                + [lindex [dict get $runs $columns_axis,$column $key] $field] \
                                - [lindex [dict get $nominal $key] $field]}]
      }
      lappend line [format %.3f [tcl::mathfunc::[expr {$side eq "min" ? "min" : "max"}] {*}$values]]
    }
    lappend lines "\"[join $line {, }]\""
  }
  return [join $lines ", \\\n            "]
}

# Area and nominal conditions
set area 0.0
set def [open $::env(MODEL_DEF)]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set area [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
    break
  }
}
close $def
set nominal_conditions {}
foreach library $::env(MODEL_LIBERTY) {
  if {[string match *.gz $library]} continue
  set handle [open $library]
  set text [read $handle 20000]
  close $handle
  foreach name {nom_process nom_temperature nom_voltage} {
    if {[regexp "$name\\s*:\\s*(\[-0-9.\]+)" $text -> value]} { dict set nominal_conditions $name $value }
  }
  break
}
if {$area <= 0 || [dict size $nominal_conditions] != 3} {
  error "no die area in $::env(MODEL_DEF) or no nominal conditions in the cell libraries"
}

# Buses and their bits
set buses {}
foreach port [concat [all_inputs] $outputs] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
}

# Write the library
set out [open $::env(MODEL_OUT) w]
puts $out "/* Generated by scripts/timing_model.tcl from the routed $top at $corner in $mode mode; do not edit */"
puts $out "library ($::env(MODEL_LIBRARY)) {"
puts $out "  delay_model : table_lookup;"
puts $out "  time_unit : \"1ps\";"
puts $out "  voltage_unit : \"1V\";"
puts $out "  current_unit : \"1mA\";"
puts $out "  pulling_resistance_unit : \"1kohm\";"
puts $out "  leakage_power_unit : \"1pW\";"
puts $out "  capacitive_load_unit (1, ff);"
foreach name {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
  puts $out "  $name : 50;"
}
foreach name {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $out "  $name : 10;" }
foreach name {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $out "  $name : 90;" }
puts $out "  slew_derate_from_library : 1;"
dict for {name value} $nominal_conditions { puts $out "  $name : $value;" }
foreach {template first second first_axis second_axis} {
  check_template related_pin_transition constrained_pin_transition clock_slews data_slews
  launch_template input_net_transition total_output_net_capacitance clock_slews loads
  through_template input_net_transition total_output_net_capacitance data_slews loads
} {
  puts $out "  lu_table_template ($template) {"
  puts $out "    variable_1 : $first;"
  puts $out "    variable_2 : $second;"
  puts $out "    index_1 (\"[join [set $first_axis] {, }]\");"
  puts $out "    index_2 (\"[join [set $second_axis] {, }]\");"
  puts $out "  }"
}
dict for {bus bits} $buses {
  set bits [lsort -integer $bits]
  puts $out "  type (${bus}_bus) {"
  puts $out "    base_type : array;"
  puts $out "    data_type : bit;"
  puts $out "    bit_width : [llength $bits];"
  puts $out "    bit_from : [lindex $bits end];"
  puts $out "    bit_to : [lindex $bits 0];"
  puts $out "    downto : true;"
  puts $out "  }"
}
puts $out "  cell ($top) {"
puts $out "    area : [format %.3f $area];"
puts $out "    is_macro_cell : true;"

# Arcs by the pin that carries them: checks on the input, clock to output
# and input to output on the output
set arcs {}
dict for {key value} $nominal {
  lassign $key kind port data_edge side other other_edge
  if {$kind eq "through"} {
    dict lappend arcs $other [list through $port $side {} $other_edge $key]
  } else {
    dict lappend arcs $port [list $kind $other $side $other_edge $data_edge $key]
  }
}
set check_types {setup,rise setup_rising setup,fall setup_falling hold,rise hold_rising hold,fall hold_falling
                 recovery,rise recovery_rising recovery,fall recovery_falling removal,rise removal_rising
                 removal,fall removal_falling}
set launch_types {rise rising_edge fall falling_edge}

proc write_pin {out port direction indent} {
  global arcs clock_ports check_types launch_types clock_slews data_slews loads
  set name [get_full_name $port]
  puts $out "${indent}pin (\"$name\") \{"
  puts $out "$indent  direction : $direction;"
  if {$direction eq "input"} {
    set net [get_nets $name]
    set scene [lindex [sta::scenes] 0]
    set capacitance [expr {[$net capacitance $scene max] * 1e15}]
    puts $out "$indent  capacitance : [format %.4f $capacitance];"
  }
  if {[dict exists $clock_ports $name]} {
    puts $out "$indent  clock : true;"
  }
  set groups {}
  if {[dict exists $arcs $name]} {
    foreach arc [dict get $arcs $name] {
      lassign $arc kind related side related_edge edge key
      dict lappend groups [list $kind $related $side $related_edge] [list $edge $key]
    }
  }
  dict for {group members} $groups {
    lassign $group kind related side related_edge
    puts $out "$indent  timing () \{"
    switch $kind {
      input {
        # Checks against one clock edge, a table for each data edge
        set clock_port [lindex [dict keys [dict filter $clock_ports value $related]] 0]
        puts $out "$indent    related_pin : \"$clock_port\";"
        puts $out "$indent    timing_type : [dict get $check_types $side,$related_edge];"
        foreach member [lsort -index 0 -decreasing $members] {
          lassign $member edge key
          puts $out "$indent    ${edge}_constraint (check_template) \{"
          puts $out "$indent      values ([table [list $key] max clock $clock_slews data $data_slews 0]);"
          puts $out "$indent    \}"
        }
      }
      output {
        # The late and the early arc stand side by side, so that a timer
        # takes the later for setup and the earlier for hold. The early arc
        # carries an always-true sdf_cond only so that a reader keeps the
        # two apart instead of merging them.
        set clock_port [lindex [dict keys [dict filter $clock_ports value $related]] 0]
        puts $out "$indent    related_pin : \"$clock_port\";"
        puts $out "$indent    timing_type : [dict get $launch_types $related_edge];"
        if {$side eq "min"} {
          puts $out "$indent    sdf_cond : \"1'b1\";"
        }
        foreach member [lsort -index 0 -decreasing $members] {
          lassign $member edge key
          foreach {table field} [list cell_$edge 0 ${edge}_transition 1] {
            puts $out "$indent    $table (launch_template) \{"
            puts $out "$indent      values ([table [list $key] $side clock $clock_slews load $loads $field]);"
            puts $out "$indent    \}"
          }
        }
      }
      through {
        # Input to output, with the sense that the edge pairs give and the
        # late or early delay of each output edge
        puts $out "$indent    related_pin : \"$related\";"
        puts $out "$indent    timing_type : combinational;"
        if {$side eq "min"} {
          puts $out "$indent    sdf_cond : \"1'b1\";"
        }
        set senses {}
        foreach member $members {
          lassign [lindex $member 1] kind input input_edge member_side output output_edge
          dict set senses [expr {$input_edge eq $output_edge ? "positive_unate" : "negative_unate"}] 1
        }
        puts $out "$indent    timing_sense : [expr {[dict size $senses] == 1 ? [dict keys $senses] : "non_unate"}];"
        foreach edge {rise fall} {
          set keys [lmap member $members { if {[lindex $member 0] ne $edge} continue; lindex $member 1 }]
          if {![llength $keys]} continue
          foreach {table field} [list cell_$edge 0 ${edge}_transition 1] {
            puts $out "$indent    $table (through_template) \{"
            puts $out "$indent      values ([table $keys $side data $data_slews load $loads $field]);"
            puts $out "$indent    \}"
          }
        }
      }
    }
    puts $out "$indent  \}"
  }
  puts $out "$indent\}"
}

# Plain pins, then buses
foreach port [concat [all_inputs] $outputs] {
  if {[regexp {\[\d+\]$} [get_full_name $port]]} continue
  write_pin $out $port [get_property $port direction] "    "
}
dict for {bus bits} $buses {
  set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
  puts $out "    bus ($bus) {"
  puts $out "      bus_type : ${bus}_bus;"
  puts $out "      direction : $direction;"
  foreach bit [lsort -integer -decreasing $bits] {
    write_pin $out [get_ports "$bus\[$bit\]"] $direction "      "
  }
  puts $out "    }"
}
puts $out "  }"
puts $out "}"
close $out
puts "model written to $::env(MODEL_OUT)"
