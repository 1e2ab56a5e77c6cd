# Final timing and clock report

# Read the extracted parasitics for each corner. The flow reads them once,
# which leaves the fast corner timed on estimates.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack, setup at the slow corner and hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 \
  > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew} \
  >> $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 \
  > $::env(REPORTS_DIR)/6_final_hold.rpt
report_checks -path_delay min -corner fast -digits 1 -fields {fanout cap slew} \
  >> $::env(REPORTS_DIR)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $::env(REPORTS_DIR)/6_final_limits.rpt

# Measure the clock trees on the extracted wires
set ::env(CLOCK_REPORT_NAME) 6_final_clock.rpt
source $::env(FLOW_DIR)/clock_report.tcl
