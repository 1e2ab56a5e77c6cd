# Synthesis for the flow

# Read the flow's settings
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count [setting NUM_CORES 4]

# Libraries of the slow corner, macros last
read_liberty -dont_use [setting DONT_USE_CELLS] {*}$::env(LIB_FILES)
set_tie_cells -high [setting TIEHI_CELL_AND_PORT] -low [setting TIELO_CELL_AND_PORT]
set_port_buffer [lindex [setting MIN_BUF_CELL_AND_PORTS] 0]
set_design_rules -keep_tap_names -same_polarity

# Design
set rtl_options {-ignore_assertions -empty_blackboxes}
dict for { name value } [setting VERILOG_TOP_PARAMS] {
  lappend rtl_options -parameter $name=$value
}
read_rtl -top $::env(DESIGN_NAME) {*}$rtl_options {*}$::env(VERILOG_FILES)

# Keep every register of the source, so that the layout and the register
# checks of sign-off see the same names
set_register_policy keep
set_keep_registers

# Gate register enables on top of the wrappers' own gates. The TAP stays
# ungated, because its gates would take their test enable from another clock.
set_clock_gating -cells [setting SYNTH_CLOCK_GATE_CELLS] -min_bits 4 -max_bits 16 -except {u_tap.*}

# Wires of the platform
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Price pin load at 0.75, not the default 0.25. At the default the mapper ties
# two inputs of a wider cell to one net wherever that cell is the smaller
# (AO32x1 against AO22x1 in ASAP7), which loads the net twice and leaves one
# of the two inputs untestable. On the release 2.0 RTL a price of 0.75 leaves
# about as many such joins as 1 and 30 um2 less area, which the frozen core
# needs.
set_layout_estimate -figures {pin_price 0.75}

# Constraints, which take port budgets from sign-off's helper
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
file mkdir $results/1_2_stages
synthesize -stages $results/1_2_stages
write_hints $results/1_2_hints
write_netlist $results/1_2_yosys.v
set sdc [open $results/1_2_yosys.sdc w]
puts $sdc "source [file normalize $::env(SDC_FILE)]"
close $sdc

# Reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
