# Constraint check

# Run under --no-guess, so that a query of the constraints that matches
# nothing stops the run. Each mode is read in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Refuse gaps in the constraints of this mode. The spare flops' clocks are
# tied, and laypnr reports them as unclocked.
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -generated_clocks -loops]} {
  utl::error FLW 761 "[file tail $::env(CHECK_SDC)] leaves ports or endpoints untimed"
}
source $::env(FLOW_DIR)/unclocked.tcl
check_unclocked 762
puts "Constraints: [file tail $::env(CHECK_SDC)] on $::env(CHECK_DATABASE) is complete, and every query matched"
check_run -note [list constraints pass "[file tail $::env(CHECK_SDC)] complete on $::env(CHECK_DATABASE)"] {clocked timed}
