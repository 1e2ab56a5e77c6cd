# Komatiite-MRG sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is a ceiling at twice that
cells = 100000

[limits]
# 3% of the supply at 1.25 times peak power, stated at the workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 1.5 }

# Functional mode clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# Scan shift runs on the core clock pin
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.008, 0.028]

# Region inputs, far neighbour
[[timing.port]]
name = ["rgn_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

# List output
[[timing.port]]
name = ["list_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# Register port on reg_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_event_period_cycles"
max = 96

[[goal]]
figure = "bench_first_out_latency_cycles"
max = 15
