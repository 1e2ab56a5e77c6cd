# Clock slew limit for the layout check's self-test
create_clock -name clk -period 1.0 [get_ports clk]
set_max_transition 0.06 -clock_path [all_clocks]
