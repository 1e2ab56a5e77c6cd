# Checks beyond sign-off

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_ROOT)/tools/checks.mk

# The final layout is the patch variant's, a metal revision of the base
# variant, whose placed design the estimate and the self-tests read
CHECK_RESULTS ?= $(PROJECT_ROOT)/build/flow/results/asap7/komatiite_mrg/patch
PLACED_RESULTS ?= $(PROJECT_ROOT)/build/flow/results/asap7/komatiite_mrg/base
FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
FINAL_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_CPUS ?= 8-11
CHECK_PYTHON ?= python3
CHECK_WORK ?= $(PROJECT_ROOT)/build/checks
OPENROAD ?= openroad
PYTHON_EXE ?= python3
export PYTHON_EXE

PINNED = taskset -c $(CHECK_CPUS)
SCRIPTS = $(PROJECT_ROOT)/scripts

.PHONY: checks scan_shift reset_x_check floorplan layout_checks clock_slew ir_estimate pin_tables spares checks_selftest \
  spares_selftest masks masks_selftest lef_pins lef_pins_selftest

checks: scan_shift reset_x_check floorplan layout_checks clock_slew ir_estimate pin_tables spares masks lef_pins

scan_shift:
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/scan_shift --netlist $(FINAL_NETLIST) --simulator $(SIMULATE)

reset_x_check:
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/reset_x_check --netlist $(FINAL_NETLIST) --simulator $(SIMULATE)

# The floorplan and scan targets, on the base variant's floorplan and
# placed design, with the misses on the pending list reported as open
floorplan:
	$(PINNED) $(OPENROAD) -python -exit $(PROJECT_ROOT)/flow/check_floorplan.py --results $(PLACED_RESULTS) \
	  --config $(PROJECT_ROOT)/flow/config.mk --pending $(PROJECT_ROOT)/tb/pending

layout_checks:
	$(PINNED) $(OPENROAD) -python -exit $(SCRIPTS)/layout_checks.py --def $(FINAL_DEF) --gds $(FINAL_GDS)

# The slew check extracts the final layout itself, so it needs nothing from
# the sign-off run
clock_slew:
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/clock_slew --def $(FINAL_DEF) --tool $(OPENROAD) \
	  --work $(CHECK_WORK)/clock_slew

# The integration guide's pin tables must match the final layout
pin_tables:
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/pin_tables --def $(FINAL_DEF) --check

# The spare groups of the final layout must match the committed table, and
# the spares in use the patch list views/patch.csv where it exists
SPARE_TABLE ?= $(PROJECT_ROOT)/views/spares.csv
spares:
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/spares.py --def $(FINAL_DEF) --table $(SPARE_TABLE)

# The spare self-test plants its faults in copies of the final DEF or, where
# no final DEF exists yet, of the placed design with the groups laid as the
# tree stage lays them
SPARE_SELFTEST_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_RESULTS)/3_place_spares.def)
spares_selftest:
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/spares.py --def $(SPARE_SELFTEST_DEF) --selftest --work $(CHECK_WORK)/spares

# A metal revision may change only M1 to M4 and V1 to V3 of the base layout
BASE_GDS ?= $(PLACED_RESULTS)/6_final.gds
masks:
	mkdir -p $(CHECK_WORK)/masks
	$(PINNED) $(PYTHON_EXE) $(SCRIPTS)/mask_list.py --base $(BASE_GDS) --final $(FINAL_GDS) \
	  --out $(CHECK_WORK)/masks/masks.csv --command "make -f scripts/checks.mk masks"

# The mask self-test edits copies of the base GDS. Where the layout has not
# been routed it draws a small layout of the kit's cells instead.
MASK_SELFTEST_GDS ?= $(BASE_GDS)
masks_selftest:
	$(PINNED) $(PYTHON_EXE) $(SCRIPTS)/mask_list.py --selftest --base $(MASK_SELFTEST_GDS) \
	  --work $(CHECK_WORK)/masks/selftest

# The abstract that the chip's top reads keeps release 2.0's outline and
# pins exactly (which are release 1.4's), so that the top needs no change
LEF_REFERENCE ?= $(PROJECT_ROOT)/views/release_2.0/komatiite_mrg.lef
BUILT_LEF ?= $(PROJECT_ROOT)/build/views/lef/komatiite_mrg.lef
lef_pins: $(BUILT_LEF)
	$(CHECK_PYTHON) $(SCRIPTS)/lef_pins.py --reference $(LEF_REFERENCE) --lef $(BUILT_LEF)
	$(CHECK_PYTHON) $(SCRIPTS)/lef_pins.py --reference $(LEF_REFERENCE) --lef $(PROJECT_ROOT)/views/komatiite_mrg.lef

$(BUILT_LEF): $(FINAL_DEF)
	$(MAKE) --no-print-directory -f $(SCRIPTS)/views.mk lef RESULTS=$(CHECK_RESULTS)

lef_pins_selftest:
	$(CHECK_PYTHON) $(SCRIPTS)/lef_pins.py --reference $(LEF_REFERENCE) --selftest --work $(CHECK_WORK)/lef_pins

# The estimate is made on the placed design, where the grid is judged first
ir_estimate:
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/ir_estimate --def $(PLACED_RESULTS)/3_place.def \
	  --netlist $(PLACED_RESULTS)/3_place.v --sdc $(PLACED_RESULTS)/3_place.sdc \
	  --sources $(PLACED_RESULTS)/power_sources.txt --tool $(GRID_TOOL) --simulator $(SIMULATE)

# Each self-test runs its check on a faulty input and passes when the check
# fails there
checks_selftest: spares_selftest masks_selftest lef_pins_selftest
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/scan_shift --netlist $(FINAL_NETLIST) --simulator $(SIMULATE) --selftest
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/reset_x_check --netlist $(FINAL_NETLIST) --simulator $(SIMULATE) --selftest
	$(PINNED) $(OPENROAD) -python -exit $(SCRIPTS)/layout_checks.py --selftest
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/clock_slew --tool $(OPENROAD) --work $(CHECK_WORK)/clock_slew --selftest
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/ir_estimate --def $(PLACED_RESULTS)/3_place.def \
	  --netlist $(PLACED_RESULTS)/3_place.v --sdc $(PLACED_RESULTS)/3_place.sdc \
	  --sources $(PLACED_RESULTS)/power_sources.txt --tool $(GRID_TOOL) --simulator $(SIMULATE) --selftest
	$(PINNED) $(CHECK_PYTHON) $(SCRIPTS)/pin_tables --def $(PLACED_RESULTS)/3_place.def --selftest
