# Komatiite-MRG layout flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
FLOW_VARIANT ?= base
DESIGN ?= komatiite_mrg
NODE_FIFO_DEPTH ?= 1
THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad

# The merge node has a configuration of its own, for timing it alone
FLOW_CONFIG = $(PROJECT_ROOT)/flow/$(if $(filter mrg_merge_node,$(DESIGN)),node_config.mk,config.mk)
MODES = $(if $(filter mrg_merge_node,$(DESIGN)),$(PROJECT_ROOT)/constraints/mrg_merge_node.sdc,\
  $(PROJECT_ROOT)/constraints/komatiite_mrg_func.sdc $(PROJECT_ROOT)/constraints/komatiite_mrg_shift.sdc)
RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
RTL_FILES = $(foreach file,$(shell sed -e 's/\#.*//' $(RTL_FILE_LIST)),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
CONSTRAINTS = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)

# Hooks and settings of the stages after placement
CLOSING = $(PROJECT_ROOT)/flow/closing.mk
CTS_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/,cts_pre.tcl cts_post.tcl scan_restitch.tcl clock_report.tcl)
ROUTE_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/,route_pre.tcl route_global_check.tcl)
FINAL_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/,final_pre.tcl final_report.tcl)
PLACE_HOOKS = $(filter-out $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS) $(PROJECT_ROOT)/flow/eco.tcl \
  $(PROJECT_ROOT)/flow/layout_image.tcl,$(wildcard $(PROJECT_ROOT)/flow/*.tcl))

# The platform's own list of barred cells would replace this one. The flops
# map to DFFHQN, so that each has a scan twin, and the scan flops and the
# plain DFFHQx4 and DFFLQx4 stay out of synthesis and repair.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  RTL_FILE_LIST=$(RTL_FILE_LIST) NODE_FIFO_DEPTH=$(NODE_FIFO_DEPTH) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" $(TOOL_SETTINGS)

.DEFAULT_GOAL := place
include $(PROJECT_ROOT)/tools/tools.mk

# The netlist of synthesis stands in for the flow's own synthesis step
KEEP_NETLIST = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place check equivalence node cts grt route final gds eco image clean
synth: $(RESULTS)/1_2_yosys.v $(RESULTS)/layout_settings
	$(ORFS) $(KEEP_NETLIST) synth
	$(foreach mode,$(MODES),$(call check_constraints,1_synth.odb,$(mode)) &&) true

# The flow's own steps see neither a new netlist, which they take as old,
# nor a change of these hooks and settings, so the layout is started afresh
$(RESULTS)/layout_settings: $(RESULTS)/1_2_yosys.v $(PLACE_HOOKS) $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	touch $@

floorplan: synth
	$(ORFS) $(KEEP_NETLIST) floorplan

place: floorplan
	$(ORFS) $(KEEP_NETLIST) place
	$(foreach mode,$(MODES),$(call check_constraints,3_place.odb,$(mode)) &&) true

check: place
	$(OPENROAD) -python -exit $(PROJECT_ROOT)/flow/check_floorplan.py --results $(RESULTS) \
	  --config $(FLOW_CONFIG)

equivalence: place $(EQUIVALENCE_PASSED)

# A change of a later stage's hooks or settings starts the layout again
# from that stage
$(RESULTS)/cts_settings: $(RESULTS)/layout_settings $(CTS_HOOKS) $(CLOSING)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

$(RESULTS)/route_settings: $(RESULTS)/cts_settings $(ROUTE_HOOKS)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

$(RESULTS)/final_settings: $(RESULTS)/route_settings $(FINAL_HOOKS)
	rm -f $(RESULTS)/6_*
	touch $@

cts: place $(RESULTS)/cts_settings
	$(ORFS) $(KEEP_NETLIST) cts

grt: cts $(RESULTS)/route_settings
	$(ORFS) $(KEEP_NETLIST) grt

route: cts $(RESULTS)/route_settings
	$(ORFS) $(KEEP_NETLIST) route

# The ECO reads the filled route, repairs only what fails on extracted
# wires in functional mode and then in shift mode, and hands its result to
# the final stage in place of the route. The layout steps time functional
# mode alone, so hold in shift mode (scan_in into the register domain,
# which the clock mux clocks later) is first seen here.
ECO = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(PROJECT_ROOT)/flow/eco.tcl $(CONSTRAINTS)
	rm -f $@
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func ECO_MODE=func ECO_INPUT=5_3_fillcell.odb \
	  ECO_OUTPUT=5_4_eco_func.odb ECO_SDC=$(PROJECT_ROOT)/constraints/komatiite_mrg_func.sdc
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_shift ECO_MODE=shift ECO_INPUT=5_4_eco_func.odb \
	  ECO_OUTPUT=5_4_eco.odb ECO_SDC=$(PROJECT_ROOT)/constraints/komatiite_mrg_shift.sdc
	test -f $@
	cp $@ $(RESULTS)/5_route.odb

eco: route $(RESULTS)/5_4_eco.odb

# The final stage writes the DEF ahead of extraction, then the GDS
final: eco $(RESULTS)/final_settings
	$(ORFS) $(KEEP_NETLIST) finish
	$(OPENROAD) -python -exit $(PROJECT_ROOT)/flow/check_routed.py --def $(RESULTS)/6_final.def

gds: final

# Picture of the final layout for the documents, kept under 300 KB
image: final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_WIDTH=420 \
	  IMAGE_FILE=$(PROJECT_ROOT)/doc/layout.png $(OPENROAD) -exit $(PROJECT_ROOT)/flow/layout_image.tcl
	test $$(stat -c %s $(PROJECT_ROOT)/doc/layout.png) -lt 307200

node:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place DESIGN=mrg_merge_node

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_WORK)/objects/asap7/$(DESIGN)/$(FLOW_VARIANT)
