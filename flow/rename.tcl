# Instance names

# Give every cell a plain name. Sign-off's extracted parasitics did not match
# the netlist at cells whose names hold a dot, a bracket or a $ (29,450 nets
# lost their parasitics), so flop names such as u_regs.ar_addr_q[11]$_DFFE_PP_
# become u_regs_ar_addr_q_11_, without the suffix that synthesis adds.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {[^A-Za-z0-9_]} $name]} {
    continue
  }
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} plain
  regsub -all {[^A-Za-z0-9_]} $plain {_} plain
  set unique $plain
  set suffix 0
  while {[$block findInst $unique] ne "NULL"} {
    incr suffix
    set unique ${plain}_$suffix
  }
  $inst rename $unique
  incr renamed
}
puts "Rename: $renamed instances took plain names"
