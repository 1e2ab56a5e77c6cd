# Komatiite-MRG settings from clock tree to GDS

# Clock tree
# The tree is built from LVT buffers. The tool layer adds its own limits on
# skew and clock pin slew (CTS_TOOL_ARGS). No net of the tree may reach
# further than 65 um from its driver. Without the bound an upper net and a
# clock gate's net reached 72 and 75 um, and their far loads read 58.9 and
# 56.8 ps at SS against the 60 ps clock-path limit. A bound of 50 um added a
# level to the tree, 45 ps of latency and some 700 hold buffers.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -distance_between_buffers 65 \
  $(CTS_TOOL_ARGS)
export FLOW_SDC_FILE = $(SDC_FILE)

# A clock gate stays LVT where its enable keeps this much setup slack on the
# tree's estimate, twice the repair's setup margin below, since routing takes
# from the enables what the estimate does not see
export CLOCK_GATE_MARGIN = 30

# Timing repair after the tree, at global routing and in the ECO
# The constraints are read again after the tree, so the flow's own repair
# right after the build is skipped. The repair at global routing runs in its
# hook, limited to the cells of failing paths. The margins cover the gap
# between the estimates and the extracted wires. A setup margin of 10 ps left
# sign-off at +30.2 ps once the scan chains had been stitched along the tree,
# so 15 ps is kept.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 20

# The ECO repairs hold on extracted wires to leave 15 ps at FF in sign-off,
# which read functional hold 0.7 ps under the ECO and shift mode 1.8 to 3 ps
# under it, on the committed settings that cross from the register domain
# while both domains run on clk. The ports' paths in shift mode read 5 ps under it
# and get a margin of their own (flow/eco.tcl), and the routing of the ECO's
# own buffers takes up to 1.3 ps more.
export ECO_HOLD_MARGIN = 16
export ECO_SHIFT_HOLD_MARGIN = 19
export ECO_PORT_HOLD_MARGIN = 23

# The chip was given a skew window between clk and reg_clk with release 2.0:
# reg_clk 31.4 ps before clk to 28.2 ps after it at FF. The ECO keeps that
# much hold slack on the paths between the two domains, and 3 ps more for the
# routing of its buffers (lead, then lag).
export ECO_REGISTER_WINDOW = 34.4 31.2

# The ECO then swaps cells that keep 35 ps of setup slack on its wires to a
# slower threshold. Sign-off's setup has read 7 to 11 ps above the ECO's, so
# those paths keep about 40 ps there.
export ECO_RECOVER_MARGIN = 35

# The 1.2 GHz grade must keep +30 ps of setup at sign-off, which read 1.7 ps
# under the ECO's worst path on one trial and 7 ps over it on another, so the
# ECO repairs functional setup to 36 ps on its extracted wires
export ECO_SETUP_MARGIN = 36

# Routing
# ASAP7 has no antenna rules, so antenna repair has nothing to act on
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global_check.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
