# Final report preparation

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename the cells just before the final database, DEF and netlist are written,
# so that every earlier hook still finds the names of the RTL
source $::env(FLOW_DIR)/rename.tcl
