# Clock tree preparation

# Price clock wires as M5, the layer that the trunks are routed on. The
# platform's estimate is more than twice as resistive.
set_wire_rc -clock -layer M5

# Take the staging macros' clock gates off clk before the tree is built. Each
# macro clock pin is driven by a clock gate of its own (read and write). The
# tree builder would otherwise balance the gates with the flops, so that the
# macros come one gate delay late. cts_post.tcl hangs each macro's two gates
# on a buffer of their own, fed from higher up the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 751 "[$inst getName]/$pin has no clock"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 753 "[$inst getName]/$pin is not driven by a clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 754 "clock gate [$gate getName] has no clock"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$clock_net getName] [$gate getName]]
    $clock_pin disconnect
  }
}
puts "Clock: [llength $::macro_clock_pins] macro clock gates taken off the tree"

# Build the tree around LVT clock gates. Left free, the tree builder made
# two gates in three SLVT for the delay of their branch rather than for their
# enable, and still balanced the gated registers some 10 ps after the
# ungated ones. cts_post.tcl then gives SLVT only to the gates whose enable
# needs it.
set_dont_use {ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}
