# Scan flop swap

source $::env(FLOW_DIR)/scan_flops.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Replace each DFFHQN by its SDFH twin under the same name. The two masters
# differ in pins, so a new instance takes over the nets. SI joins the D net
# until the chains are stitched, which leaves the function and the placement
# pull as they were.
set swapped 0
dict for {name clock} [scan_flops] {
  set flop [$block findInst $name]
  set master [$flop getMaster]
  if {[string match SDFH* [$master getName]]} {
    continue
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster [scan_master_name [$master getName]]] ${name}__scan]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [[$flop findITerm $pin] getNet]
  }
  [$scan_flop findITerm SI] connect [[$flop findITerm D] getNet]
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}
puts "Scan swap: $swapped flops now take scan"

# Give every clock gate of the scanned domains that synthesis added the scan
# enable as its test enable, so that shift clocks all flops
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_source [$inst findITerm CLK]] ni {clk reg_clk}} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if {$tie ne "NULL" && [$tie getName] eq [$scan_enable getName]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie ne "NULL"} {
    lappend ties $tie
  }
  incr gates
}
puts "Scan swap: $gates clock gates take scan_en as their test enable"

# Drop the tie cells that now drive nothing
foreach tie [lsort -unique $ties] {
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
