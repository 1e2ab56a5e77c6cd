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

# The staging macro's Liberty view carries its own clock and access power,
# which at the workload is above the 1.5 mW a macro that the specification
# counts, so nothing is added to it
[power]
corner = "SS"

# Functional mode clocks of the 1.2 GHz grade; the register clock is divided
# by two from the same source
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.66666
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

# Port budgets stay those of the 1.0625 GHz grade in picoseconds, since the
# flight time from the far neighbour does not shrink with the period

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

# 96 cycles at a node FIFO depth of two or more, 144 at depth one (Size);
# the design is at depth one
[[goal]]
figure = "bench_event_period_cycles"
max = 144

[[goal]]
figure = "bench_first_out_latency_cycles"
max = 15

# Outline fixed at RTL freeze: 131.868 x 171.450 um, 1.3 high to 1 wide,
# from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 22608.0
max = 22609.5
