# Scan chains and scan_en tree

source $::env(FLOW_DIR)/scan_flops.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band [expr {int(5.4 * $dbu)}]

# Returns the net of a pin, made if the pin has none
proc pin_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]__[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Returns the net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return [$term getNet]
}

# Sort the flops of each domain along a path that sweeps the die in bands
# 5.4 um high, west to east and back, so that neighbours on a chain are
# neighbours on the die
set domains {}
dict for {name clock} [scan_flops] {
  set box [[$block findInst $name] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 == 0 ? $x : -$x}]
  dict lappend domains $clock [list $row $key $name]
}
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}

# Share the chains between the domains by their flop counts, so that every
# chain holds flops of one clock and no lockup latch is needed
set register_chains [expr {max(1, round($chain_count * double([llength [dict get $domains reg_clk]]) / $total))}]
set plan [list clk [expr {$chain_count - $register_chains}] reg_clk $register_chains]

set test_mode [port_net test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set chain 0
foreach {clock count} $plan {
  set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    lindex $flop 2
  }]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set flops [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # Keep a synchronizer's first stage off the end of a chain, where the
    # captured value would leave the block unsynchronized
    if {[string match *meta_q* [lindex $flops end]] && [llength $flops] > 1} {
      set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }

    # Stitch scan_in through the flops. ASAP7 scan flops have only QN, so
    # each flop inverts the chain.
    set previous [port_net "scan_in\[$chain\]"]
    foreach name $flops {
      set flop [$block findInst $name]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [pin_net [$flop findITerm QN]]
    }

    # Drive scan_out through an AND with test_mode, so that it stays low in
    # functional mode, and a buffer at the port. The port's tie cell goes.
    set output [port_net "scan_out\[$chain\]"]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $gated
    set box [[$block findInst [lindex $flops end]] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    set scan_out_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    [$scan_out_buffer findITerm A] connect $gated
    [$scan_out_buffer findITerm Y] connect $output
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $scan_out_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 2 * [[$gate getMaster] getHeight]}]
    $scan_out_buffer setPlacementStatus PLACED
    puts "Scan: chain $chain on $clock holds [llength $flops] flops"
    incr chain
  }
}

# Buffer tree on scan_en: split the sinks in halves across their longer
# spread until each group fits one buffer, then put a buffer at the middle of
# each group and repeat on the buffers
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]
}

# Builds the tree below one root net. A BUFx4 drives 48 scan enables (about
# 50 fF with the wire) at a slew near 40 ps at the slow corner, far inside
# the shift budget, with half the buffers of a tree at 24.
proc build_tree {root sinks master prefix} {
  set block [ord::get_db_block]
  set fanout 48
  set level 0
  while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    foreach group [split_sinks $sinks $fanout] {
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
      set net [odb::dbNet_create $block ${prefix}_tree_${level}_$index]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $net
        incr x $sink_x
        incr y $sink_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
      incr index
    }
    puts "Scan: $prefix tree level $level has $index buffers"
    set sinks $next
    incr level
  }
}

# Take down the buffers and inverters that placement put on scan_en, keeping
# the port's own buffer, so that the tree below is built from all sinks at
# once. A sink behind an odd number of inverters reads scan_en inverted.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$scan_enable getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set port_buffer [[lindex $loads 0] getInst]
if {[llength $loads] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
  set scan_enable [[$port_buffer findITerm Y] getNet]
}
set sinks {true {} inverted {}}
set nets [list [list $scan_enable true]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net polarity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output_polarity $polarity
      if {[string match INV* $master]} {
        set output_polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
      }
      lappend nets [list [[$inst findITerm Y] getNet] $output_polarity]
      odb::dbInst_destroy $inst
      continue
    }
    set box [$inst getBBox]
    dict lappend sinks $polarity [list $iterm [$box xMin] [$box yMin]]
  }
  if {$net ne $scan_enable} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# Buffer each group of sinks from its root: the port's net, or one inverter
# on it for sinks that read scan_en inverted
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
dict for {polarity group_sinks} $sinks {
  if {![llength $group_sinks]} {
    continue
  }
  set root $scan_enable
  if {$polarity eq "inverted"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] scan_en_inverter]
    set root [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $root
    set box [$port_buffer getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
  }
  foreach sink $group_sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $root
  }
  build_tree $root $group_sinks $buffer_master scan_en_${polarity}
}
global_connect
