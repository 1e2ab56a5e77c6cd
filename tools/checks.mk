# Tools of the project's own checks

# The scan shift, reset and workload benches run through this hook, which
# calls poppy
SIMULATE ?= $(PROJECT_ROOT)/tools/simulate

# The drop estimate runs its OpenROAD script in laypnr, which solves the grid
# in seconds where openroad takes minutes
GRID_TOOL ?= $(shell command -v laypnr)
