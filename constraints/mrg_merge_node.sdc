# Merge node alone

create_clock -name clk -period 833.33 -waveform {0 416.665} [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir electrical.sdc]

# The neighbours launch and capture the pair streams from their own flops and
# FIFOs, so each side of a port takes a fifth of the period
set node_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 167 $node_inputs
set_input_delay -clock clk -min 0 $node_inputs
set_output_delay -clock clk -max 167 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
