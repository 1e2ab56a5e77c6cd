# Test bypass beside the macros

# Bring the read data selection of each macro beside the macro's read data
# pins, and each XOR cell that folds a write port control into the bypass
# word beside the selection that it feeds. The placer put the selection of
# the low 16 bits of the east column's macros, which also take the fold
# cells, behind their macro towards the readers, a macro's width from the
# read data pins. A placement region for them made the clock tree one or two
# levels deeper, so the cells that lie too far are moved and legalized
# instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(4.0 * $dbu)}]
set step [expr {round(1.5 * $dbu)}]

# Returns the driver or the loads of a net
proc bypass_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc bypass_loads {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Moves a cell to a point unless it lies within reach of it already
proc bypass_move {cell x y} {
  lassign [$cell getLocation] cell_x cell_y
  if {abs($cell_x - $x) + abs($cell_y - $y) <= $::bypass_reach} {
    return 0
  }
  $cell setLocation $x $y
  return 1
}
set ::bypass_reach $reach

set selections 0
set folds 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }

    # Stand in the channel in front of the pin, which faces east in MY
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $step : [$box xMin] - 2 * $step}]
    foreach cell [bypass_loads [$iterm getNet]] {
      incr selections [bypass_move $cell $x $pin_y]
      foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set fold [bypass_driver [$input getNet]]
        if {$fold ne "" && [regexp {^X(N)?OR} [[$fold getMaster] getName]]} {
          incr folds [bypass_move $fold $x $pin_y]
        }
      }
    }
  }
}
detailed_placement
puts "Bypass: $selections read data selection cells and $folds fold cells moved beside the macros' pins"
