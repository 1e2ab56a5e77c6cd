# Floorplan

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/floorplan_size.tcl
source $::env(FLOW_DIR)/pins.tcl
