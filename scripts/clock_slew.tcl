# Clock-path slew

set platform $::env(PLATFORM_DIR)
set table_file $::env(SLEW_TABLE)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SLEW_DEF)

# Read one corner's Liberty
foreach library $::env(SLEW_LIBERTY) {
  read_liberty $library
}

# Extract the routed wires once, for every corner. The platform's RC file
# gives the vias their resistance, which the extraction rules lack.
if {$::env(SLEW_STEP) eq "extract"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SLEW_SPEF)
  puts "Clock slew: parasitics written to $::env(SLEW_SPEF)"
  exit
}

# Record each clock-path slew limit as the constraints set it. The timer
# keeps these limits but has no command that reads them back.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  sdc_set_max_transition {*}$args
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  set edges [expr {"-rise" in $flags ? "rise" : "-fall" in $flags ? "fall" : "rise fall"}]
  set limit [lindex $values 0]
  foreach object [lindex $values 1] {
    if {[catch {sta::object_type $object} type] || $type ne "Clock"} {
      continue
    }
    foreach edge $edges {
      set key [list [get_name $object] $edge]
      if {![dict exists $::clock_limits $key] || $limit < [dict get $::clock_limits $key]} {
        dict set ::clock_limits $key $limit
      }
    }
  }
}
read_sdc $::env(SLEW_SDC)
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Read the extracted wires
read_spef $::env(SLEW_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# Returns the net that a pin drives, for a cell output or a top-level port
proc driven_net {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    return [get_nets -quiet [[$bterm getNet] getName]]
  }
  return [get_nets -quiet -of_objects $pin]
}

# Walk each clock from its source ports through every net and cell that
# carries it, to the clock pins of registers and macros
set tree {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {![dict exists $tree $name]} {
      dict set tree $name $source
      lappend queue $source
    }
  }
}
set drivers {}
while {[llength $queue]} {
  set queue [lassign $queue driver]
  lappend drivers $driver
  set net [driven_net $driver]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $tree $name]} {
      continue
    }
    dict set tree $name $load
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      set output_name [get_full_name $output]
      if {[sta::is_clock $output] && ![dict exists $tree $output_name]} {
        dict set tree $output_name $output
        lappend queue $output
      }
    }
  }
}

# Write the limits, then the slew of every pin on the tree, in ps
set table [open $table_file w]
dict for {key limit} $clock_limits {
  puts $table [join [list limit {*}$key $limit] "\t"]
}
foreach driver $drivers {
  set name [get_full_name $driver]
  if {[dict exists $unannotated $name]} {
    puts $table [join [list unannotated $name] "\t"]
  }
}
set count 0
dict for {name pin} $tree {
  if {[sta::Pin_is_top_level_port $pin]} {
    set cell port
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  puts $table [join [list pin $name $cell [join $clocks ,] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] "\t"]
  incr count
}
puts $table [join [list end $count] "\t"]
close $table
puts "Clock slew: $count pins of the clock tree written to $table_file"
