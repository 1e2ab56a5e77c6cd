# Komatiite-MRG scan shift and capture

# Clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name tck -period 20000 -waveform {0 10000} [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path slew limit
set_max_transition -clock_path 60 [all_clocks]

# Scan is on, so the mux clocks the register domain from clk and both
# resets come straight from their pins
set_case_analysis 1 [get_ports test_mode]
# The tester holds reg_clk low during scan, since the mux does not select it
set_case_analysis 0 [get_ports reg_clk]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir electrical.sdc]
source /opt/signoff/sdc.tcl

# Tester budgets. Inputs change up to 4 ns after the clock edge, and outputs
# are strobed 4 ns before the next edge.
set core_edge [at_mean_arrival clk]
set tester_inputs [get_ports {rgn_tvalid[*] rgn_tuser[*] rgn_tlast[*] rgn_tdata[*]
                              axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                              axil_bready axil_arvalid axil_araddr[*] axil_rready
                              rst_n reg_rst_n scan_en scan_in[*]}]
set tester_outputs [get_ports {list_tvalid list_tuser list_tlast list_tdata[*]
                               axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                               axil_rvalid axil_rdata[*] axil_rresp[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 4000 $tester_inputs
set_input_delay {*}$core_edge -min 0 $tester_inputs
set_output_delay {*}$core_edge -max 4000 $tester_outputs
set_output_delay {*}$core_edge -min 0 $tester_outputs

# Test access port
source [file join $constraints_dir tap.sdc]
