# Scan patterns of the final netlist and the test views

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SCRIPTS ?= $(PROJECT_ROOT)/scripts
ATPG = $(PROJECT_ROOT)/scripts/atpg

SCAN_NETLIST ?= $(PROJECT_ROOT)/build/flow/results/asap7/komatiite_mrg/patch/6_final.v
ATPG_WORK ?= $(PROJECT_ROOT)/build/atpg
ATPG_THREADS ?= 8
ATPG_CPUS ?= 0-7
SCAN_VENV ?= $(PROJECT_ROOT)/build/venv
VENV_PYTHON = $(SCAN_VENV)/bin/python
SCAN_VIEWS ?= $(PROJECT_ROOT)/build/scan_views
COMMITTED_VIEWS = $(PROJECT_ROOT)/views/scan
COVERAGE_FLOOR ?= 98

.PHONY: venv atpg atpg_selftest scan_views scan_views_check coverage_floor

# The solver package is pinned; the rest comes from the system's Python
venv: $(SCAN_VENV)/installed
$(SCAN_VENV)/installed: $(ATPG)/requirements.txt
	rm -rf $(SCAN_VENV)
	python3 -m venv --system-site-packages $(SCAN_VENV)
	$(VENV_PYTHON) -m pip install --quiet --no-cache-dir --pre -r $<
	$(VENV_PYTHON) -c "import numpy, pysat.solvers"
	touch $@

atpg: venv
	taskset -c $(ATPG_CPUS) $(VENV_PYTHON) $(ATPG)/atpg --netlist $(SCAN_NETLIST) \
	  --protocol $(ATPG)/komatiite_mrg.json --work $(ATPG_WORK) --threads $(ATPG_THREADS)

atpg_selftest: venv
	$(VENV_PYTHON) $(ATPG)/selftest --python $(VENV_PYTHON) --work $(PROJECT_ROOT)/build/atpg_selftest

# The chain definition, the STIL (compressed without a date) and the
# coverage report, then the comparison with the committed views
scan_views:
	$(VENV_PYTHON) $(ATPG)/report --work $(ATPG_WORK) --out $(SCAN_VIEWS)
	$(VENV_PYTHON) $(SCRIPTS)/stil.py write --patterns $(ATPG_WORK)/patterns.json --stil $(SCAN_VIEWS)/komatiite_mrg.stil
	gzip -n -9 -c $(SCAN_VIEWS)/komatiite_mrg.stil > $(SCAN_VIEWS)/komatiite_mrg.stil.gz

scan_views_check: scan_views
	@status=0; for name in chains.csv coverage.rst komatiite_mrg.stil.gz; do \
	  if cmp -s $(SCAN_VIEWS)/$$name $(COMMITTED_VIEWS)/$$name; then echo "scan views: $$name equal"; \
	  else echo "scan views: $$name differs from views/scan"; status=1; fi; done; \
	  if [ $$status -eq 0 ]; then echo "SCAN VIEWS PASS"; else echo "SCAN VIEWS FAIL"; fi; exit $$status

coverage_floor:
	$(VENV_PYTHON) -c "import json, sys; c = json.load(open('$(ATPG_WORK)/coverage.json')); \
	  print(f\"scan coverage: test coverage {c['test_coverage']:.2f}%, floor $(COVERAGE_FLOOR)%\"); \
	  sys.exit(0 if c['test_coverage'] >= $(COVERAGE_FLOOR) else 1)"
