# Port slacks and the clk to reg_clk skew window of the routed block
#
# Reads the final netlist with one corner's parasitics and one mode's
# constraints, as sign-off does, and prints the worst setup and hold slack
# of the paths from or to each group of ports, and in func mode the worst
# slack of the register paths between clk and reg_clk. Environment:
#   PORT_LIBERTY  Liberty files of the corner, macros included
#   PORT_NETLIST  final netlist
#   PORT_SPEF     parasitics of the corner
#   PORT_SDC      constraints of the mode
#   PORT_HELPER   the procedures that the constraints call (at_mean_arrival)
#   PORT_LABEL    corner and mode, printed on every line

foreach library $::env(PORT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design komatiite_mrg
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PORT_SPEF)] 1]
read_spef $::env(PORT_SPEF)
sta::set_path_divider /
source $::env(PORT_HELPER)
set ::clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set label $::env(PORT_LABEL)

# Worst slack of the paths that the arguments select, leaving out paths
# that start at a port when asked
proc worst {side skip_ports args} {
  set best ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 500 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set start [get_property $path startpoint]
    if {$skip_ports && [get_property $start is_port]} {
      continue
    }
    set slack [get_property $path slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
      set from [get_full_name $start]
      set to [get_full_name [get_property $path endpoint]]
    }
  }
  if {$best eq ""} {
    return "none"
  }
  return [format "%.1f ps %s to %s" $best $from $to]
}

set register_inputs {axil_aw* axil_w* axil_ar* axil_bready axil_rready}
set register_outputs {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*]
                      axil_rresp[*]}
set groups [list \
  rgn_* [list -from [get_ports rgn_*]] \
  list_* [list -to [get_ports list_*]] \
  rst_n [list -from [get_ports rst_n]] \
  scan_in [list -from [get_ports scan_in[*]]] \
  "axil_* inputs" [list -from [get_ports $register_inputs]] \
  "axil_* outputs" [list -to [get_ports $register_outputs]] \
  reg_rst_n [list -from [get_ports reg_rst_n]] \
  "tms tdi trst_n" [list -from [get_ports {tms tdi trst_n}]] \
  "tdo tdo_en" [list -to [get_ports {tdo tdo_en}]] \
  scan_out [list -to [get_ports scan_out[*]]] \
  scan_en [list -from [get_ports scan_en]]]
foreach {name selection} $groups {
  puts "PORT $label $name: setup [worst max 0 {*}$selection]; hold [worst min 0 {*}$selection]"
}
if {[llength [get_clocks -quiet reg_clk]]} {
  foreach {name from to} {"reg_clk to clk" reg_clk clk "clk to reg_clk" clk reg_clk} {
    set selection [list -from [get_clocks $from] -to [get_clocks $to]]
    puts "WINDOW $label $name: setup [worst max 1 {*}$selection]; hold [worst min 1 {*}$selection]"
  }
}
