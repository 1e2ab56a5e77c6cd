# Placement checks and hand-off

set block [ord::get_db_block]

# Bring the test bypass's fold cells beside their macro's pins
source $::env(FLOW_DIR)/bypass_place.tcl

# Refuse untimed endpoints, now that the scan chains are stitched
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -generated_clocks -loops]} {
  utl::error FLW 741 "the placed design has untimed ports or endpoints"
}

# Refuse an unclocked register pin. The spares come after the clock tree.
source $::env(FLOW_DIR)/unclocked.tcl
check_unclocked 743

# Refuse a supply pin that reaches no net, and a grid with a gap
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 742 "[$inst getName]/[[$iterm getMTerm] getName] reaches no supply"
    }
  }
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Refuse an illegal placement, macros included. The check stops the step by
# itself where it finds a fault.
check_placement -verbose

# Timing at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 \
  > $::env(REPORTS_DIR)/3_place_worst_paths.rpt
report_checks -path_delay max -digits 1 -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/3_place_worst_path.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v

# Write a copy with the spare groups laid as the clock tree stage lays them,
# for the spare check's self-test before the layout is routed, and take them
# out again
begin_trial
source $::env(FLOW_DIR)/spares.tcl
write_def $::env(RESULTS_DIR)/3_place_spares.def
end_trial -undo
if {[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_g*]]} {
  utl::error FLW 744 "the spare groups of the self-test copy stayed in the placed design"
}
