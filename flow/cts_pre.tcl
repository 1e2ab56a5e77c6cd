# Clock tree preparation

# Price clock wires as M5, the layer that the trunks are routed on. The
# platform's estimate is more than twice as resistive.
set_wire_rc -clock -layer M5

# Take the staging macros off clk before the tree is built. The tree builder
# would otherwise give them a tree of their own that arrives well before the
# flops. cts_post.tcl hangs them on a leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 751 "[$inst getName]/$pin has no clock"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off the tree"
