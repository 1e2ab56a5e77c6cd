# Scan test of the final netlist

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

SCAN_NETLIST ?= $(PROJECT_ROOT)/build/flow/results/asap7/komatiite_mrg/patch/6_final.v
SCAN_PATTERNS ?= $(PROJECT_ROOT)/build/atpg/patterns.json
SCAN_FAULTS ?= $(PROJECT_ROOT)/build/atpg/faults.csv
SCAN_WORK ?= $(PROJECT_ROOT)/build/scan_test
SCAN_STIL ?= $(SCAN_WORK)/komatiite_mrg.stil
SCAN_PYTHON ?= python3
SCAN_CPUS ?= 8-11
PLANT_CPUS ?= 4-11
PLANT_SEED ?= 1
PLANT_DETECTED ?= 100
PLANT_QUIET ?= 20
PLANT_NAMED ?=

SCRIPTS = $(PROJECT_ROOT)/scripts
SCAN_PINNED = taskset -c $(SCAN_CPUS)

# The hand-drawn TAP case, whose patterns the generator's self-test writes;
# the self-tests below run on it too unless TAP_CASE is empty
TAP_CASE ?= $(PROJECT_ROOT)/build/atpg_selftest/tap_small
TAP_CASE_NETLIST = $(PROJECT_ROOT)/tests/cases/tap_small.v
TAP_CASE_WORK = $(SCAN_WORK)/tap_small
TAP_CASE_STIL = $(TAP_CASE_WORK)/tap_small.stil

.PHONY: stil stil_selftest capture_sim capture_selftest plant_faults plant_faults_selftest scan_test

scan_test: stil capture_sim plant_faults

stil: $(SCAN_STIL)

$(SCAN_STIL): $(SCAN_PATTERNS) $(SCRIPTS)/stil.py
	$(SCAN_PYTHON) $(SCRIPTS)/stil.py write --patterns $(SCAN_PATTERNS) --stil $@

# The writer's round trip, and copies that the reader must refuse
stil_selftest:
	$(SCAN_PYTHON) $(SCRIPTS)/stil.py selftest --patterns $(SCAN_PATTERNS) --work $(SCAN_WORK)/stil_selftest
ifneq ($(TAP_CASE),)
	$(SCAN_PYTHON) $(SCRIPTS)/stil.py selftest --patterns $(TAP_CASE)/patterns.json --work $(TAP_CASE_WORK)/stil_selftest
endif

$(TAP_CASE_STIL): $(TAP_CASE)/patterns.json $(SCRIPTS)/stil.py
	$(SCAN_PYTHON) $(SCRIPTS)/stil.py write --patterns $< --stil $@

capture_sim: $(SCAN_STIL)
	$(SCAN_PINNED) $(SCAN_PYTHON) $(SCRIPTS)/capture_sim --stil $(SCAN_STIL) --netlist $(SCAN_NETLIST) \
	  --work $(SCAN_WORK)/capture_sim

# The self-test runs the first four patterns as written, with one expected
# bit flipped, one TAP expected bit flipped and two flops of a chain
# swapped. The TAP case runs its five patterns, since the first capture
# pattern with two flops to swap is its last.
capture_selftest: $(SCAN_STIL) $(if $(TAP_CASE),$(TAP_CASE_STIL))
	$(SCAN_PINNED) $(SCAN_PYTHON) $(SCRIPTS)/capture_sim --selftest --stil $(SCAN_STIL) --patterns $(SCAN_PATTERNS) \
	  --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/capture_selftest
ifneq ($(TAP_CASE),)
	$(SCAN_PINNED) $(SCAN_PYTHON) $(SCRIPTS)/capture_sim --selftest --stil $(TAP_CASE_STIL) \
	  --patterns $(TAP_CASE)/patterns.json --netlist $(TAP_CASE_NETLIST) --work $(TAP_CASE_WORK)/capture_selftest \
	  --last 4
endif

# Eight single-thread simulations side by side. PLANT_NAMED lists faults
# to plant besides the drawn ones, as INSTANCE/PIN/VALUE.
plant_faults: $(SCAN_STIL)
	taskset -c $(PLANT_CPUS) $(SCAN_PYTHON) $(SCRIPTS)/plant_faults --faults $(SCAN_FAULTS) --stil $(SCAN_STIL) \
	  --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/plant_faults --seed $(PLANT_SEED) \
	  --detected $(PLANT_DETECTED) --quiet $(PLANT_QUIET) --jobs 8 $(addprefix --plant ,$(PLANT_NAMED))

# The stuck scan enables that the chain test's reset cycle or last load cycle detects are
# planted on the hand-drawn case as it is and under the opposite class. On
# the TAP case every drawn fault must also agree, the TAP faults among them.
PLANT_SMALL_NAMED ?= u_pick_b_q/SE/0 u_keep_q/SE/0 u_stay_q/SE/0
plant_faults_selftest: $(SCAN_STIL) $(if $(TAP_CASE),$(TAP_CASE_STIL))
	taskset -c $(PLANT_CPUS) $(SCAN_PYTHON) $(SCRIPTS)/plant_faults --faults $(SCAN_FAULTS) \
	  --stil $(SCAN_STIL) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/plant_faults --seed $(PLANT_SEED) \
	  --detected 4 --quiet 4 --jobs 8 $(addprefix --plant ,$(PLANT_SMALL_NAMED))
	taskset -c $(PLANT_CPUS) $(SCAN_PYTHON) $(SCRIPTS)/plant_faults --selftest --faults $(SCAN_FAULTS) \
	  --stil $(SCAN_STIL) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/plant_faults --seed $(PLANT_SEED) \
	  --detected 4 --quiet 4 --jobs 8 $(addprefix --plant ,$(PLANT_SMALL_NAMED))
ifneq ($(TAP_CASE),)
	taskset -c $(PLANT_CPUS) $(SCAN_PYTHON) $(SCRIPTS)/plant_faults --faults $(TAP_CASE)/faults.csv \
	  --stil $(TAP_CASE_STIL) --netlist $(TAP_CASE_NETLIST) --work $(TAP_CASE_WORK)/plant_faults --seed $(PLANT_SEED) \
	  --detected 24 --quiet 8 --jobs 4
	taskset -c $(PLANT_CPUS) $(SCAN_PYTHON) $(SCRIPTS)/plant_faults --selftest --faults $(TAP_CASE)/faults.csv \
	  --stil $(TAP_CASE_STIL) --netlist $(TAP_CASE_NETLIST) --work $(TAP_CASE_WORK)/plant_faults --seed $(PLANT_SEED) \
	  --detected 4 --quiet 4 --jobs 4
endif
