# Timing of the patched paths

set platform $::env(PLATFORM_DIR)

# Read the layout and one corner's Liberty
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PATCH_DEF)
foreach library $::env(PATCH_LIBERTY) {
  read_liberty $library
}

# Read the mode's constraints behind the built tree, and the corner's wires
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATCH_SPEF)

# Write the worst path of each side through each pin, or ending at it
set table [open $::env(PATCH_TABLE) w]
foreach {kind name} $::env(PATCH_PINS) {
  set pin [get_pins $name]
  foreach side {max min} {
    if {$kind eq "through"} {
      set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts $table "path\t$kind\t$name\t$side\tnone"
      continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    puts $table "path\t$kind\t$name\t$side\t$start\t$stop\t$slack"
  }
}
puts $table "end\t[expr {[llength $::env(PATCH_PINS)] / 2}]"
close $table
puts "Patch timing: table written to $::env(PATCH_TABLE)"
