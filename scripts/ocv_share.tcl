# OCV share of the worst setup paths
#
# Reads the final netlist with one corner's parasitics and one mode's
# constraints, as sign-off does, and prints for the worst setup paths their
# slack with the constraints' derates and with every derate set to 1, the
# difference being what the on-chip variation takes. Environment as for
# port_slack.tcl (OCV_LIBERTY, OCV_NETLIST, OCV_SPEF, OCV_SDC, OCV_HELPER),
# and OCV_PATHS, the number of endpoints.

foreach library $::env(OCV_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(OCV_NETLIST)
link_design komatiite_mrg
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(OCV_SPEF)] 1]
read_spef $::env(OCV_SPEF)
sta::set_path_divider /
source $::env(OCV_HELPER)
set ::clock_tree_built 1
source $::env(OCV_SDC)
set_propagated_clock [all_clocks]

# Worst endpoints of every group with the derates, then the same endpoints
# without them
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(OCV_PATHS) -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  lappend ends [list [get_full_name $end] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_property $end is_port]]
}
set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$::env(OCV_PATHS) - 1}]]
if {![llength $ends]} {
  puts "OCV: no setup path found"
  exit 1
}
foreach side {-early -late} {
  set_timing_derate $side 1.0
  set_timing_derate $side 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
}
foreach entry $ends {
  lassign $entry end derated start is_port
  set target [expr {$is_port ? [get_ports $end] : [get_pins $end]}]
  set path [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0]
  set plain [get_property $path slack]
  puts [format "OCV: %s from %s: slack %.1f ps with the derates, %.1f ps without, %.1f ps taken" \
    $end $start $derated $plain [expr {$plain - $derated}]]
}
