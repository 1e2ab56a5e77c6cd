# Flow timing mode

# Leave scan_en free for the rest of the flow, so that the shift paths get
# their hold repair. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# Refuse constraints with gaps before the layout starts
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops]} {
  utl::error FLW 731 "the constraints leave ports or endpoints untimed"
}
