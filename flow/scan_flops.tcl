# Scan flop selection

# Returns the flops of the core and register domains that go on a chain, as a
# dict of instance name to clock. The reset synchronizers stay plain flops,
# because a chain through them would shift into the domain's reset.
proc scan_flops {} {
  set flops {}
  foreach clock {clk reg_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
      continue
    }
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match fakeregfile* $master]} {
        continue
      }
      if {[regexp {^u_(core|reg)_rst[._]} $name]} {
        continue
      }
      if {![regexp {^(DFFHQN|SDFH)x[0-9]+_ASAP7_75t_} $master]} {
        utl::error FLW 701 "$name ($master) in the $clock domain has no scan twin"
      }
      dict set flops $name $clock
    }
  }
  return $flops
}

# Returns the scan twin of a DFFHQN master: same drive, same threshold
proc scan_master_name {master} {
  regsub {^DFFHQN} $master SDFH
}

# Returns the clock port behind a clock pin, through buffers, inverters and
# clock gates, or reg_clk for the register domain behind the clock mux
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match u_reg_clk_mux* [$driver getName]]} {
      return reg_clk
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
