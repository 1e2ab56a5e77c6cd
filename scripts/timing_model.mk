# Block timing models

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
DESIGN = komatiite_mrg
STA ?= sta
PYTHON ?= python3
MODEL_CPUS ?= 8-11
SCRIPTS = $(PROJECT_ROOT)/scripts

# The final layout and the parasitics of each corner, where % stands for SS,
# TT or FF. The parasitics are the ones that make views extracts.
RESULTS ?= $(PROJECT_ROOT)/build/flow/results/asap7/komatiite_mrg/patch
VIEWS ?= $(PROJECT_ROOT)/build/views
MODEL_NETLIST ?= $(RESULTS)/6_final.v
MODEL_DEF ?= $(RESULTS)/6_final.def
MODEL_SPEF ?= $(VIEWS)/spef/$(DESIGN)_%.spef
MODEL_DIR ?= $(VIEWS)/lib
MODEL_WORK ?= $(VIEWS)/work/lib
MODEL_CORNERS ?= SS TT FF
MODEL_MODES ?= func shift

MODELS = $(foreach corner,$(MODEL_CORNERS),$(foreach mode,$(MODEL_MODES),$(MODEL_DIR)/$(DESIGN)_$(corner)_$(mode).lib))
corner_libs = $(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_$(1)_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
corner_spef = $(subst %,$(1),$(MODEL_SPEF))

.PHONY: timing_models timing_model_check timing_model_selftest
timing_models: $(MODELS)

# Copy the constraints without set_driving_cell, whose delay on the clock
# port would enter every arc of the model
$(MODEL_WORK)/constraints/%.sdc: $(PROJECT_ROOT)/constraints/%.sdc
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@

MODEL_SDC = $(patsubst $(PROJECT_ROOT)/constraints/%,$(MODEL_WORK)/constraints/%,$(wildcard $(PROJECT_ROOT)/constraints/*.sdc))

# One session for each corner and mode, because a session with several
# corners gives the fast model the slow clock to output
.SECONDEXPANSION:
$(MODEL_DIR)/$(DESIGN)_%.lib: $(MODEL_NETLIST) $(MODEL_DEF) $$(call corner_spef,$$(word 1,$$(subst _, ,$$*))) \
    $(MODEL_SDC) $(SCRIPTS)/timing_model.tcl
	mkdir -p $(dir $@) $(MODEL_WORK)
	MODEL_CORNER=$(word 1,$(subst _, ,$*)) MODEL_MODE=$(word 2,$(subst _, ,$*)) MODEL_LIBRARY=$(DESIGN)_$* \
	  MODEL_LIBERTY="$(call corner_libs,$(word 1,$(subst _, ,$*)))" MODEL_NETLIST=$(MODEL_NETLIST) \
	  MODEL_DEF=$(MODEL_DEF) MODEL_SPEF=$(call corner_spef,$(word 1,$(subst _, ,$*))) \
	  MODEL_SDC=$(MODEL_WORK)/constraints/$(DESIGN)_$(word 2,$(subst _, ,$*)).sdc MODEL_OUT=$(MODEL_WORK)/$*.lib \
	  taskset -c $(MODEL_CPUS) $(STA) -no_splash -exit $(SCRIPTS)/timing_model.tcl > $(MODEL_WORK)/$*.log 2>&1 \
	  || { grep -v "^Warning" $(MODEL_WORK)/$*.log | tail -20; exit 1; }
	grep "^arcs:" $(MODEL_WORK)/$*.log
	mv $(MODEL_WORK)/$*.lib $@

# Compare every model with flat timing of the routed design, once the check
# has been seen to fail on a faulty model
CHECK_TIMING_MODEL = taskset -c $(MODEL_CPUS) $(PYTHON) $(SCRIPTS)/check_timing_model --sta $(STA) \
  --netlist $(MODEL_NETLIST) --spef $(subst %,{corner},$(MODEL_SPEF)) --models $(MODEL_DIR) \
  --work $(MODEL_WORK)/check

timing_model_selftest: $(MODEL_DIR)/$(DESIGN)_SS_func.lib
	$(CHECK_TIMING_MODEL) --selftest

timing_model_check: $(MODELS) timing_model_selftest
	$(CHECK_TIMING_MODEL) --corners $(MODEL_CORNERS) --modes $(MODEL_MODES)
