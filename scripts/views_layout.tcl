# Final layout and netlists

# Read the final layout and keep it for the later views
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
write_db $::env(VIEWS_ODB)

# Write the netlist with every cell and its supply pins
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)

# Leave out the cells without a signal pin, which are fill, decaps and taps
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
foreach name [lsort [dict keys $removed]] {
  puts "Netlist: [dict get $removed $name] $name left out"
}
write_verilog $::env(VIEWS_NETLIST)
