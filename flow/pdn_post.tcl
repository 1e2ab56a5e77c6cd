# Grid completion

source $::env(FLOW_DIR)/pdn_bumps.tcl

# The grid is built before the reserved M7 tracks are blocked, because the
# router's blockages make the grid builder drop every via stack. The straps
# stand between the reserved tracks by construction, and the floorplan check
# holds them to that.
source $::env(FLOW_DIR)/m7_blockages.tcl

# Refuse a supply that does not reach every macro and rail
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
write_def $::env(RESULTS_DIR)/2_floorplan.def
