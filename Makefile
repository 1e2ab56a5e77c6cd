# Komatiite-MRG build

SIGNOFF ?= signoff
PYTHON ?= python3
THREADS ?= 4
CONFIG = signoff/komatiite_mrg.toml
RESULTS = build/flow/results/asap7/komatiite_mrg/base
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS)

.PHONY: all ci bench model place floorplan-check equivalence early signoff clean
all: ci

# Check the RTL against the bench, coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Check the reference model against its own tests and a plain sort
model:
	cd model && $(PYTHON) -m unittest test_model
	cd model && $(PYTHON) check_merge.py

# Run the flow through global and detailed placement
place:
	$(FLOW) place

# Hold the placed design and the flow's settings to the floorplan and scan targets
floorplan-check: place
	$(FLOW) check

# Prove the placed netlist equal to the RTL
equivalence: place
	$(FLOW) equivalence

# Judge constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/early

# Run everything that CI runs
ci: model bench floorplan-check equivalence early

clean:
	rm -rf build/flow build/signoff
