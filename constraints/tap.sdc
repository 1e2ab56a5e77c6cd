# Test access port

# The tester drives tms, tdi and the release of trst_n on the falling edge of
# tck, at least 1 ns after it and within 5 ns with its own delay and the
# board's. The 1 ns keeps the release of trst_n clear of the falling-edge
# flops that drive tdo.
set tap_edge [at_mean_arrival tck]
set_input_delay {*}$tap_edge -clock_fall -max 5000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_edge -clock_fall -min 1000 [get_ports {tms tdi trst_n}]

# tdo and tdo_en leave on the falling edge, and the tester samples them at the
# next rising edge with 5 ns for its setup and the board
set_output_delay {*}$tap_edge -max 5000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_edge -min 0 [get_ports {tdo tdo_en}]

# The BIST request crosses from tck to clk as a level into a two-flop
# synchronizer, and the BIST status returns as levels through another. Both
# crossings are bounded to one clk period, so that a change reaches its
# synchronizer within a cycle. Hold is not checked, because the clocks are
# asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 833.33
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 833.33
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
