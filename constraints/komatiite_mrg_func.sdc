# Komatiite-MRG functional mode

# Clocks
create_clock -name clk -period 833.33 -waveform {0 416.665} [get_ports clk]

# reg_clk is divided from the source of clk, so its rising edges coincide with
# every other rising edge of clk. It reaches the register domain through the
# clock mux (u_reg_clk_mux) while test_mode is low.
create_clock -name reg_clk -period 1666.66 -waveform {0 833.33} [get_ports reg_clk]

create_clock -name tck -period 20000 -waveform {0 10000} [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path slew limit
set_max_transition -clock_path 60 [all_clocks]

# Hold scan off, so that the mux passes reg_clk and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir electrical.sdc]
source /opt/signoff/sdc.tcl

# Region streams
set core_edge [at_mean_arrival clk]
set region_inputs [get_ports {rgn_tvalid[*] rgn_tuser[*] rgn_tlast[*] rgn_tdata[*]}]
set_input_delay {*}$core_edge -max 470 $region_inputs
set_input_delay {*}$core_edge -min 0 $region_inputs

# List output
set list_outputs [get_ports {list_tvalid list_tuser list_tlast list_tdata[*]}]
set_output_delay {*}$core_edge -max 375 $list_outputs
set_output_delay {*}$core_edge -min 0 $list_outputs

# Core reset, which meets only its synchronizer here
set_input_delay {*}$core_edge -max 470 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# Scan ports. scan_out is low while test_mode is low, so it needs no delay.
set_input_delay {*}$core_edge -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]

# The layout flow leaves scan_en free, so that the shift paths get their hold
# repair. It then reaches every flop within one clk period, which is far
# inside the shift budget, and so it takes no further delay here.
set_input_delay {*}$core_edge 0 [get_ports scan_en]

# Register port
set register_edge [at_mean_arrival reg_clk]
set register_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                                axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                                 axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$register_edge -max 850 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 850 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs
set_input_delay {*}$register_edge -max 850 [get_ports reg_rst_n]
set_input_delay {*}$register_edge -min 0 [get_ports reg_rst_n]

# Test access port
source [file join $constraints_dir tap.sdc]
