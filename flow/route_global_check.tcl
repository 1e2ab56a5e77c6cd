# Global routing report

# Report slack on the global routes, setup at the slow corner and hold at
# the fast one, before detailed routing is started
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew} \
  >> $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_limits.rpt
report_design_area
