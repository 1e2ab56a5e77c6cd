# Parasitics of the final layout

read_db $::env(VIEWS_ODB)

# The technology LEF gives the vias no resistance. These are the platform's
# own figures per cut (setRC.tcl), in ohms.
set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

# Extract with the platform's rules, which hold a single process corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
