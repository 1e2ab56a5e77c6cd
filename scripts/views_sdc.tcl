# Constraints of one mode as the top reads them

# Load the slow and fast corners with their parasitics, so that each port
# budget takes the register nearest the mean clock arrival at both
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(VIEWS_${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# Read the mode's constraints on the built clock tree and write them back
# with every sourced file and clock arrival resolved
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 3 $::env(VIEWS_SDC)
