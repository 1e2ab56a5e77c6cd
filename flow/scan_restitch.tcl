# Scan chains along the clock tree

source $::env(FLOW_DIR)/scan_flops.tcl

# Returns the driver pin of a net, or nothing for a port's net
proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Returns the net that feeds a clock net through its buffer, inverter or
# clock gate, or nothing at a root (a port or the register clock mux)
proc restitch_parent {net} {
  set driver [restitch_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    set input [$inst findITerm A]
  } else {
    return ""
  }
  set parent [$input getNet]
  return [expr {$parent eq "NULL" ? "" : $parent}]
}

# Returns the scan flop or port behind a chain net, through buffers and
# inverters, and notes those in ::restitch_buffers
proc restitch_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach term [$net getBTerms] {
      return [list port [$term getName]]
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::restitch_clocks [$inst getName]]} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    lappend ::restitch_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Returns the centroid of the flops below a clock net and their count
proc restitch_centroid {name} {
  if {[dict exists $::restitch_centroids $name]} {
    return [dict get $::restitch_centroids $name]
  }
  set x 0
  set y 0
  set count 0
  if {[dict exists $::restitch_leaves $name]} {
    foreach point [dict get $::restitch_leaves $name] {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
      incr count
    }
  }
  if {[dict exists $::restitch_children $name]} {
    foreach child [dict get $::restitch_children $name] {
      lassign [restitch_centroid $child] child_x child_y child_count
      incr x [expr {$child_x * $child_count}]
      incr y [expr {$child_y * $child_count}]
      incr count $child_count
    }
  }
  set centroid [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}] $count]
  dict set ::restitch_centroids $name $centroid
  return $centroid
}
# Returns the centre of an instance in database units
proc restitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders points (name x y) from a start point by always taking the nearest
# one left
proc restitch_nearest {points x y} {
  set order {}
  while {[llength $points]} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] name x y
    lappend order $name
    set points [lreplace $points $best $best]
  }
  return $order
}

# Walks the tree below a net depth first and appends its flops to
# ::restitch_order. The children of a net are visited nearest first from the
# last flop taken, and the flops of a leaf likewise.
proc restitch_walk {net} {
  set name [$net getName]
  set points {}
  if {[dict exists $::restitch_children $name]} {
    foreach child [dict get $::restitch_children $name] {
      lassign [dict get $::restitch_centroids $child] x y
      lappend points [list $child $x $y]
    }
  }
  if {[dict exists $::restitch_leaves $name]} {
    set flops [restitch_nearest [dict get $::restitch_leaves $name] {*}$::restitch_position]
    lappend ::restitch_order {*}$flops
    set ::restitch_position [lrange [dict get $::restitch_locations [lindex $flops end]] 0 1]
  }
  while {[llength $points]} {
    set next [lindex [restitch_nearest $points {*}$::restitch_position] 0]
    set points [lsearch -all -inline -not -index 0 $points $next]
    restitch_walk [[ord::get_db_block] findNet $next]
  }
}

set block [ord::get_db_block]
set ::restitch_clocks [scan_flops]
set ::restitch_buffers {}

# Read the chains as stitched: each flop's predecessor from its SI pin
set successors {}
set starts {}
dict for {name clock} $::restitch_clocks {
  set source [restitch_source [[[$block findInst $name] findITerm SI] getNet]]
  lassign $source kind from
  if {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} $from -> chain]} {
    dict set starts $chain $name
  } elseif {$kind eq "flop"} {
    dict set successors $from $name
  } else {
    utl::error FLW 791 "the SI pin of $name is not fed by a scan flop or scan_in"
  }
}

# Follow each chain to its scan_out port, through the port's buffer and the
# gate with test_mode
set chains {}
set test_mode [[$block findBTerm test_mode] getNet]
for {set chain 0} {[dict exists $starts $chain]} {incr chain} {
  set flop [dict get $starts $chain]
  set clock [dict get $::restitch_clocks $flop]
  set length 1
  while {[dict exists $successors $flop]} {
    set flop [dict get $successors $flop]
    if {[dict get $::restitch_clocks $flop] ne $clock} {
      utl::error FLW 792 "scan chain $chain mixes $clock and [dict get $::restitch_clocks $flop]"
    }
    incr length
  }
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[restitch_driver $output] getInst]
  set gate [[restitch_driver [[$buffer findITerm A] getNet]] getInst]
  set gate_input ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $test_mode} {
      set gate_input $iterm
    }
  }
  if {$gate_input eq "" || [restitch_source [$gate_input getNet]] ne [list flop $flop]} {
    utl::error FLW 793 "scan chain $chain does not end on its scan_out gate"
  }
  dict set chains $chain [list $clock $gate_input $length]
}
set traced [tcl::mathop::+ {*}[lmap {chain entry} $chains { lindex $entry 2 }]]
if {$traced != [dict size $::restitch_clocks]} {
  utl::error FLW 794 "the chains hold $traced of [dict size $::restitch_clocks] scan flops"
}
puts "Scan: [dict size $chains] chains of $traced flops read"

# Group the flops by the net on their clock pin, and link each clock net to
# the net above it up to the root of its tree
set ::restitch_leaves {}
set ::restitch_locations {}
set ::restitch_children {}
set roots {}
dict for {name clock} $::restitch_clocks {
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  lassign [restitch_centre $inst] x y
  dict set ::restitch_locations $name [list $x $y]
  dict lappend ::restitch_leaves [$net getName] [list $name $x $y]
  while {1} {
    set parent [restitch_parent $net]
    if {$parent eq ""} {
      dict set roots $clock [$net getName] 1
      break
    }
    set known [dict exists $::restitch_children [$parent getName]]
    if {!$known || [$net getName] ni [dict get $::restitch_children [$parent getName]]} {
      dict lappend ::restitch_children [$parent getName] [$net getName]
    }
    if {$known} {
      break
    }
    set net $parent
  }
}

set ::restitch_centroids {}
dict for {clock names} $roots {
  foreach root [dict keys $names] {
    restitch_centroid $root
  }
}
set leaf_count [dict size $::restitch_leaves]
puts "Scan: $leaf_count leaf clock nets below [dict size $::restitch_children] tree nets"

# Walk each domain's tree from the first chain's scan_in pin and deal the
# walk out to the domain's chains in equal parts, in port order. Neighbours
# on a chain then share a leaf, or at least a parent, and need no hold
# buffer for the skew between distant leaves.
set stitched {}
dict for {clock names} $roots {
  set domain_chains {}
  dict for {chain entry} $chains {
    if {[lindex $entry 0] eq $clock} {
      lappend domain_chains $chain
    }
  }
  set first_port [$block findBTerm "scan_in\[[lindex $domain_chains 0]\]"]
  set pin_box [[lindex [$first_port getBPins] 0] getBBox]
  set ::restitch_position [list [$pin_box xMin] [$pin_box yMin]]
  set ::restitch_order {}
  set points {}
  foreach root [dict keys $names] {
    lappend points [list $root {*}[lrange [dict get $::restitch_centroids $root] 0 1]]
  }
  foreach root [restitch_nearest $points {*}$::restitch_position] {
    restitch_walk [$block findNet $root]
  }
  set count [llength $domain_chains]
  set total [llength $::restitch_order]
  set start 0
  foreach chain $domain_chains {
    set length [expr {$total / $count + ([lsearch $domain_chains $chain] < $total % $count ? 1 : 0)}]
    dict set stitched $chain [lrange $::restitch_order $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

# Order the flops of each leaf so that the flops in the fan-in of a flop
# without reset come before it. A flop whose scan enable is stuck low then
# loads known values during shift, which the chain test can see; the chain
# test's reset cycle covers the flops with a reset. The leaves keep the
# walk's order, since a neighbour on another leaf costs hold buffers.
set walk_file $::env(RESULTS_DIR)/4_scan_walk.txt
set rank_file $::env(RESULTS_DIR)/4_scan_rank.txt
set walk [open $walk_file w]
dict for {chain flops} $stitched {
  foreach name $flops {
    puts $walk "$chain $name [[[[$block findInst $name] findITerm CLK] getNet] getName]"
  }
}
close $walk
file delete $rank_file
puts [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/scripts/chain_order.py rank \
  --netlist $::env(RESULTS_DIR)/3_place.v --walk $walk_file --out $rank_file]
set ranked {}
set ranks [open $rank_file]
while {[gets $ranks line] >= 0} {
  lassign $line name chain rank
  dict lappend ranked $chain [list $rank $name]
}
close $ranks
dict for {chain flops} $stitched {
  set ordered [lmap entry [lsort -integer -index 0 [dict get $ranked $chain]] { lindex $entry 1 }]
  if {[lsort $ordered] ne [lsort $flops]} {
    utl::error FLW 795 "the chain order of chain $chain does not hold the chain's flops"
  }
  dict set stitched $chain $ordered
}

# Keep a synchronizer's first stage off the end of a chain, where the
# captured value would leave the block unsynchronized
dict for {chain flops} $stitched {
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match *meta_q* [lindex $flops $last]]} {
    incr last -1
  }
  if {$last < [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 $last-1] [lrange $flops $last+1 end] [list [lindex $flops $last]]]
    dict set stitched $chain $flops
  }
}

# Stitch scan_in through the flops to the scan_out gate, which moves next to
# the new last flop
dict for {chain flops} $stitched {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $flops {
    set scan_input [[$block findInst $name] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }
  set gate_input [lindex [dict get $chains $chain] 1]
  $gate_input disconnect
  $gate_input connect $previous
  set gate [$gate_input getInst]
  set box [[$block findInst [lindex $flops end]] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  puts "Scan: chain $chain on [lindex [dict get $chains $chain] 0] holds [llength $flops] flops"
}

# Remove the buffers of the old chain nets that now drive nothing, the last
# of a string first
set removed 0
set buffers [lsort -unique $::restitch_buffers]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} {
      set buffers [lsearch -all -inline -not -exact $buffers $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
      break
    }
  }
}
puts "Scan: $removed buffers of the old chains removed"
