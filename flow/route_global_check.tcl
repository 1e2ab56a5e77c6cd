# Global routing repair and report

# Repair on the global routes, in place of the flow's own repair, which the
# settings skip. The timing repair changes only the cells of the paths that
# fail. Left to size the whole design, it took two sequencer endpoints 3 ps
# short of the margin as a reason to resize 5,294 cells, 1,226 of them into
# SLVT, on paths that met.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -few_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide

# Report slack on the global routes, setup at the slow corner and hold at
# the fast one, before detailed routing is started
estimate_parasitics -global_routing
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
