include = "signoff/komatiite_mrg.limits.toml"
design = "design.json"

# The final layout by default; -D layout=3_place judges the placed design while working
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/komatiite_mrg/base/1_2_yosys.v"
def = "build/flow/results/asap7/komatiite_mrg/base/$layout.def"
gds = "build/flow/results/asap7/komatiite_mrg/base/6_final.gds"

# Scan is stitched in the layout, and scan_out is gated by test_mode there
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/komatiite_mrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/komatiite_mrg_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Test access port at 50 MHz: the tester drives tms, tdi and trst_n 1 to 5 ns
# after the falling edge of tck, and samples tdo and tdo_en at the next rising
# edge with 5 ns for its setup and the board
[[timing.port]]
name = ["tms", "tdi", "trst_n"]
modes = ["func", "shift"]
input_ns = [1.0, 5.0]

[[timing.port]]
name = ["tdo", "tdo_en"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

# Resets in functional mode, which meet only their synchronizers
[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.850]

# Shift mode at 100 MHz on clk: every port but the TAP's changes up to 4 ns
# after the clock edge and is strobed 4 ns before the next one
[[timing.port]]
name = ["rgn_*", "axil_*", "list_*", "rst_n", "reg_rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
