# Komatiite-MRG flow settings

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# Design
export DESIGN_NAME = komatiite_mrg
export PLATFORM = asap7
export NODE_FIFO_DEPTH ?= 1
export RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
export VERILOG_FILES = $(foreach file,$(shell sed -e 's/\#.*//' $(RTL_FILE_LIST)),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export VERILOG_TOP_PARAMS = NODE_FIFO_DEPTH $(NODE_FIFO_DEPTH)
export SDC_FILE = $(PROJECT_ROOT)/constraints/komatiite_mrg_func.sdc

# Libraries. LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_timing.tcl
export SYNTH_CLOCK_GATING = 1
export SYNTH_CLOCK_GATE_CELLS = ICGx2_ASAP7_75t_L

# Floorplan
# The outline is frozen with the RTL at the size that 52% utilization gave,
# 1.3 high to 1 wide with the core 2.16 um inside the die. Without a fixed
# outline the floorplan hook sizes the core from the cells after the scan
# swap, with the taps counted.
export DIE_AREA = 0 0 131.868 171.450
export CORE_AREA = 2.16 2.16 129.708 169.290
export CORE_MARGIN = 2.16
export DIE_ASPECT_RATIO = 1.3
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_FRONT_UM = 10.8
export MACRO_CHANNEL_UM = 12.96
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_M5_PITCH ?= 2.688
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl

# Spare groups lie on a diagonal lattice of this pitch, whose diamonds tile the
# core, and a group's cells spread over a few microns around its point. A
# group is added wherever a row point, sampled every micron, lies beyond the
# reach of every kind of one group. The reach is half a micron inside the
# 20 um that is required, to cover the sampling.
export SPARE_PITCH_UM = 16
export SPARE_REACH_UM = 19.5
export SKIP_REPORT_METRICS = 1
include $(FLOW_DIR)/closing.mk
