# Metal-only patch of the final layout

# The patch runs in three steps, each in a session of its own. The edit moves
# pins between nets in the base layout and writes it out with the base wires.
# The route step reads the scratch DEF of flow/patch_def.py, in which only the
# patch's nets are open and the base wires that must stay are held, and
# routes them. The load step reads the spliced DEF back for the final stage.
set step $::env(PATCH_STEP)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Returns a cell by its name in the final layout. Before the final stage the
# cells still carry the names of synthesis, which flow/rename.tcl maps.
proc find_cell {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {![info exists ::final_names]} {
    set ::final_names [dict create]
    foreach other [$block getInsts] {
      set plain [$other getName]
      regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $plain {} plain
      regsub -all {[^A-Za-z0-9_]} $plain {_} plain
      dict set ::final_names $plain $other
    }
  }
  if {[dict exists $::final_names $name]} {
    return [dict get $::final_names $name]
  }
  return "NULL"
}

if {$step eq "edit"} {
  read_db $::env(PATCH_BASE)
  set block [ord::get_db_block]

  # Read the patch list
  set rows {}
  set handle [open $::env(PATCH_LIST)]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {[lindex $fields 0] eq "change"} {
      continue
    }
    if {[llength $fields] != 8 || [lindex $fields 0] ni {spare load}} {
      error "PATCH: unread line in $::env(PATCH_LIST): $line"
    }
    lappend rows $fields
  }
  close $handle
  puts "PATCH: [llength $rows] pins listed in $::env(PATCH_LIST)"

  # Check every listed pin before anything changes: its cell, its master and
  # the net that the list says it lies on now
  foreach row $rows {
    lassign $row change name group kind master pin net old_net
    set inst [find_cell $block $name]
    if {$inst eq "NULL"} {
      error "PATCH: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "PATCH: $name is a [[$inst getMaster] getName], the list says $master"
    }
    if {$change eq "spare" && ![string match "spare_${group}_${kind}_*" $name]} {
      error "PATCH: $name is not a spare of group $group and kind $kind"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "PATCH: $master has no pin $pin"
    }
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
    if {$current_name ne $old_net} {
      error "PATCH: $name/$pin lies on '$current_name', the list says '$old_net'"
    }
    if {$net ne $old_net && [$block findNet $net] eq "NULL" && ![string match "patch_*" $net]} {
      error "PATCH: $name/$pin goes to net $net, which neither exists nor is a new patch_ net"
    }
  }

  # Move each pin to its net. Spares and their tie nets are released from
  # dont_touch for the edit and held again after it.
  set created 0
  set moved 0
  foreach row $rows {
    lassign $row change name group kind master pin net old_net
    if {$net eq $old_net} {
      continue
    }
    set inst [find_cell $block $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set target [$block findNet $net]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $net]
      $target setSigType SIGNAL
      incr created
    }
    set iterm [$inst findITerm $pin]
    if {$old_net ne ""} {
      set old [$block findNet $old_net]
      set old_held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_held
    }
    $iterm connect $target
    $inst setDoNotTouch $held
    incr moved
  }
  puts "PATCH: $moved pins moved, $created nets created"
  write_def $::env(PATCH_EDITED)
  if {[info exists ::env(PATCH_NETLIST)]} {
    write_verilog $::env(PATCH_NETLIST)
  }

} elseif {$step eq "route"} {
  read_libraries
  read_def $::env(PATCH_SCRATCH)

  # Keep the new wire below M5, so that the upper masks stay as made
  set names [split [string trim [read [open $::env(PATCH_ROUTED_LIST)]]] "\n"]
  set_net_routing -layers $::env(PATCH_LAYERS) [get_nets $names]
  puts "PATCH: routing [llength $names] nets on $::env(PATCH_LAYERS)"

  # Route without timing, which might move wires of other nets to make way.
  # An empty patch routes nothing.
  if {[llength $names]} {
    global_route -allow_congestion
    detailed_route -no_timing -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_patch_drc.rpt
  }
  write_def $::env(PATCH_ROUTED)

} elseif {$step eq "load"} {
  read_libraries
  read_def $::env(PATCH_SPLICED)

  # Stop at any wiring fault, a dead end included: patch_def.py removes the
  # wire that led only to a pin which left its net
  with_output_to_variable report { set faults [check_wiring -verbose] }
  if {$faults != 0} {
    error "PATCH: check_wiring found $faults faults: [string trim $report]"
  }
  puts "PATCH: check_wiring found no fault"

  # Check the rules on the whole layout
  detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_0_patch_check.rpt
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "PATCH: wrote 6_1_fill.odb"

} else {
  error "PATCH: unknown step $step"
}
