# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

# Places ports along an edge (at x for west and east, at y for south) from a
# start, a step apart, on the layers in turn. Each pin is pulled onto the
# nearest free track of its layer.
proc place_row {ports edge edge_position start step layers} {
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge eq "south"} {
      set location [list $position $edge_position]
    } else {
      set location [list $edge_position $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# Returns the bits of a port bus from bit 0 up
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Region streams on the west edge, region 0 at the south end. Each region
# takes one eighth of the core's height, which is also the band of the macro
# row that holds its buffer.
set band [expr {$core_height / 8.0}]
for {set region 0} {$region < 8} {incr region} {
  set ports [list "rgn_tvalid\[$region\]" "rgn_tuser\[$region\]" "rgn_tlast\[$region\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "rgn_tdata\[[expr {64 * $region + $bit}]\]"
  }
  set step [expr {($band - 1.0) / [llength $ports]}]
  set start [expr {$core_bottom + $region * $band + 0.5 + $step / 2.0}]
  place_row $ports west $die_left $start $step {M4 M6}
}

# List output on the east edge, centred on the root
set ports [concat list_tvalid list_tuser list_tlast [bus list_tdata 128]]
set step 0.6
set start [expr {$core_bottom + ($core_height - $step * [llength $ports]) / 2.0}]
place_row $ports east $die_right $start $step {M4 M6}

# South edge: clocks and resets at the middle, the register port to the
# west of them, test mode, TAP and scan to the east
set step 0.48
set middle [expr {($die_left + $die_right) / 2.0}]
set ports {clk rst_n reg_clk reg_rst_n}
place_row $ports south $die_bottom [expr {$middle - 1.5 * 4 * $step}] [expr {4 * $step}] {M5}

set ports [concat axil_awvalid axil_awready [bus axil_awaddr 12] axil_wvalid axil_wready \
  [bus axil_wdata 32] [bus axil_wstrb 4] axil_bvalid axil_bready [bus axil_bresp 2] \
  axil_arvalid axil_arready [bus axil_araddr 12] axil_rvalid axil_rready [bus axil_rdata 32] \
  [bus axil_rresp 2]]
set west_step [expr {min($step, ($middle - 10.0 - $die_left - 2.0) / [llength $ports])}]
place_row [lreverse $ports] south $die_bottom [expr {$middle - 10.0}] [expr {-$west_step}] {M5}

set ports [concat test_mode scan_en tck tms tdi trst_n tdo tdo_en]
foreach chain [bus scan_in 16] output [bus scan_out 16] {
  lappend ports $chain $output
}
place_row $ports south $die_bottom [expr {$middle + 10.0}] $step {M5}

puts "Pins: [llength [$block getBTerms]] ports placed"
