# Tools of the flow

GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= $(shell command -v eqcheck)

# laypnr runs every layout step of the flow's scripts. Its tree builder
# spends skew on timing unless -max_skew bounds it. It aims at 4/5 of
# -max_sink_slew at register pins, but not at the slow corner: at 60 ps the
# slow corner read up to 66 ps at clock gate pins, so it is given 45 to keep
# the clock path under the constraints' 60 ps there.
TOOL_SETTINGS = OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr \
  CTS_TOOL_ARGS="-max_skew 30 -max_sink_slew 45"

# Constraint check of one mode on one database: laypnr under --no-guess stops
# at a query that matches nothing, and the script at a gap in the timing. It
# reads the slow corner alone.
check_constraints = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tools/constraints_check.tcl \
  RUN_LOG_NAME_STEM=constraints_$(basename $(1))_$(basename $(notdir $(2))) \
  OR_ARGS=--no-guess \
  CHECK_DATABASE=$(1) CHECK_SDC=$(2)

# Synthesis by gatesyn, in the environment of the flow, unless the variant
# lays out a committed netlist
ifeq ($(NETLIST_FROM),)
$(RESULTS)/1_2_yosys.v: $(RTL_FILES) $(CONSTRAINTS) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/flow/config.mk
	mkdir -p $(LOGS) $(REPORTS)
	$(ORFS) run-yosys YOSYS_EXE=$(GATESYN) RUN_YOSYS_ARGS=$(PROJECT_ROOT)/tools/synth.tcl \
	  > $(LOGS)/1_2_gatesyn.log 2>&1 || (tail -20 $(LOGS)/1_2_gatesyn.log; exit 1)
	grep -h "FLOW-040\|FLOW-042\|ERROR" $(LOGS)/1_2_gatesyn.log || true
endif

# Equivalence of the placed netlist and the RTL, with scan_en held low and
# the scan outputs off both sides. eqcheck refuses paths through links and
# inputs in its own folder, so it runs in the real folder with them below.
EQ_DIR = $(realpath $(FLOW_WORK))/equivalence/$(FLOW_VARIANT)
EQUIVALENCE_PASSED = $(FLOW_WORK)/equivalence/$(FLOW_VARIANT)/passed
EQ_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))
MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

$(EQUIVALENCE_PASSED): $(RESULTS)/3_place.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(PYTHON) $(PROJECT_ROOT)/tools/eqcheck_job.py --work $(EQ_DIR) --netlist $(realpath $(RESULTS))/3_place.v \
	  --stages $(realpath $(RESULTS))/1_2_stages --lib $(EQ_LIBS) $(MACRO_LIB) --threads $(THREADS)
	cd $(EQ_DIR) && $(GATESYN) ref --top komatiite_mrg -G NODE_FIFO_DEPTH=$(NODE_FIFO_DEPTH) \
	  $(addprefix --lib ,$(EQ_LIBS) $(MACRO_LIB)) --remove-port scan_out --ignore-assertions \
	  -o in/reference.v --findings in/reference.found $(RTL_FILES) > reference.log 2>&1 \
	  || (tail -20 reference.log; exit 1)
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@
