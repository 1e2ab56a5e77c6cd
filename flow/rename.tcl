# Instance names

# Replace the $ in the names that synthesis gives flops and clock gates. The
# extracted parasitics escape it differently from the netlist, and every net
# at such a cell then lost its parasitics at sign-off.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {$} $name] >= 0} {
    $inst rename [string map {{$} {_}} $name]
    incr renamed
  }
}
puts "Rename: $renamed instances lost a \$ from their names"
