# Small clock tree for the clock slew self-test

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 2000 [get_ports reg_clk]

# Clock-path slew limit
set_max_transition -clock_path 60 [all_clocks]

# The mux passes reg_clk
set_case_analysis 0 [get_ports select]

# Drive every input from a port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
