# Setup paths by class on a placed or tree-built design

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLASS_DB)

# Clocks are ideal on a placed design and propagated once the tree is built
set tree_built [expr {$::env(CLASS_CLOCKS) eq "propagated"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(CLASS_REPORTS)
file mkdir $report_dir

# Register and port groups of the classes
set node_cells [get_cells {u_leaf* u_middle* u_root*}]
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
set reader_cells [get_cells u_reader*]
set sequencer_cells [get_cells u_sequencer*]
set register_cells [get_cells u_regs*]

set classes [list \
  selection_loop [list -from $node_cells -to $node_cells] \
  read_data [list -from $macros -to $reader_cells] \
  sequencer [list -to $sequencer_cells] \
  list_output [list -to [get_ports list_*]] \
  region_inputs [list -from [get_ports rgn_*]] \
  register_port [list -through [get_ports axil_*]] \
  register_domain [list -to $register_cells]]

# Report each class's worst path in full and count its endpoints near the bound
puts [format "%-16s %9s %8s %8s %8s" class worst "<0" "<30ps" "<50ps"]
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 50 -sort_by_slack]
  set under_zero 0
  set under_30 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { incr under_zero }
    if {$slack < 30} { incr under_30 }
  }
  set worst [lindex [find_timing_paths -path_delay max {*}$selection -sort_by_slack] 0]
  set worst_slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
  puts [format "%-16s %9s %8d %8d %8d" $name $worst_slack $under_zero $under_30 [llength $paths]]
  report_checks -path_delay max {*}$selection -fields {fanout cap slew} -digits 1 \
    > $report_dir/$name.rpt
}
