# Static drop estimate

set platform $::env(PLATFORM_DIR)
set work $::env(IR_WORK)

# Slow corner libraries and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)

# Wire resistance. The platform's RC file stops at M7, and the solver
# refuses a layer without resistance, so M8 and M9 take the values of the
# extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Activity of the workload, by pin name
read_saif -scope $::env(IR_SAIF_SCOPE) $::env(IR_SAIF)
report_activity_annotation

# Power at the slow corner, with wires estimated from placement
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
report_power > $work/power.rpt
report_power

# Count every macro as the fixed figure, which the solver spreads over the
# macro's supply pins
set macro_watts [expr {$::env(IR_MACRO_MW) / 1000.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
    puts "macro [$inst getName] set to $::env(IR_MACRO_MW) mW"
  }
}

# Drop on each rail, fed at the bump points
foreach {net voltage} [list VDD $::env(IR_SUPPLY) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $work/$net.vsrc \
    -voltage_file $work/$net.voltage.csv -error_file $work/$net.errors.txt
}
