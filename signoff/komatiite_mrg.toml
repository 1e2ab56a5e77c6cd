include = ["signoff/komatiite_mrg.limits.toml", "signoff/komatiite_mrg.power.toml"]
design = "design.json"

# reg_clk is divided from the source of clk, so its edges keep a fixed phase to clk's
related_clocks = [["clk", "reg_clk"]]

# The final layout of the patch by default; -D layout=3_place judges the placed
# base design while working (with -D results= the base variant's folder)
[vars]
layout = "6_final"
results = "build/flow/results/asap7/komatiite_mrg/patch"
base = "build/flow/results/asap7/komatiite_mrg/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$layout.def"
gds = "$results/6_final.gds"

# Release 2.0 has new base layers and an empty patch list, so its final
# layout is the base variant's and no frozen table applies; sign-off refuses
# a start that is the final layout itself. A metal revision of release 2.0
# adds the table again, with start = "$base/6_final.def", keep =
# ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"] and
# the layers M5 to M9 and V4 to V9. make signoff holds the pins to release
# 1.4's LEF abstract instead.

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

# Power at the workload (test=workload, func, SS) of the 1.2 GHz grade:
# release 2.0's energy per core cycle (26.03 pJ) and 10% more, at 1.2 GHz
[[goal]]
figure = "power_mw"
max = 34.4

# Register port: responses are always OKAY and unused data bits are never read
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "the register port answers every transfer with OKAY, as the interface states"

[[allow]]
what = "unread_input"
names = ["axil_wstrb", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "wstrb is ignored and no register has bits 15 to 10 or 31 to 26, as the register map states"

# Crossings with the TAP's tck domain, under the plain cell names that the
# layout gives (u_tap.request_q is u_tap_request_q)
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_request_q"]
reason = "BIST request level from the TAP into the core's two-flop synchronizer, which resets to 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_done_q", "u_mbist_fail_q_*", "u_mbist_pass_q", "u_mbist_run_q"]
reason = "BIST status levels into the TAP's two-flop synchronizers, read only at Capture-DR"

# The committed LEF abstract equals the one that make views builds from the
# layout judged here
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/lef/*.lef"

# The committed Liberty models equal the ones that make views writes from
# the same layout, at SS, TT and FF in both modes
[[rebuilt]]
committed = "views/*.lib"
built = "build/views/lib/*.lib"
