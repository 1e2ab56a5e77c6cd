# Komatiite-MRG flow through placement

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

.PHONY: synth floorplan place check equivalence node clean
synth: $(RESULTS)/1_2_yosys.v $(RESULTS)/layout_settings
	$(ORFS) $(KEEP_NETLIST) synth
	$(foreach mode,$(MODES),$(call check_constraints,1_synth.odb,$(mode)) &&) true

# The flow's own steps see neither a new netlist, which they take as old,
# nor a change of these hooks and settings, so the layout is started afresh
$(RESULTS)/layout_settings: $(RESULTS)/1_2_yosys.v $(wildcard $(PROJECT_ROOT)/flow/*.tcl) $(FLOW_CONFIG) $(CONSTRAINTS)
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

node:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place DESIGN=mrg_merge_node

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_WORK)/objects/asap7/$(DESIGN)/$(FLOW_VARIANT)
