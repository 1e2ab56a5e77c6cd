# Merge node alone

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# Design
export DESIGN_NAME = mrg_merge_node
export PLATFORM = asap7
export NODE_FIFO_DEPTH ?= 2
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mrg_clock_gate.sv $(PROJECT_ROOT)/rtl/mrg_merge_node.sv
export VERILOG_TOP_PARAMS = NODE_FIFO_DEPTH $(NODE_FIFO_DEPTH)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mrg_merge_node.sdc

# Libraries as for the whole block
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_timing.tcl
export SYNTH_CLOCK_GATING = 1
export SYNTH_CLOCK_GATE_CELLS = ICGx2_ASAP7_75t_L

# Floorplan with the platform's grid, and the scan swap, so that the node's
# flops are the scan flops of the block
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = test_en

# Placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl
export SKIP_REPORT_METRICS = 1
