# Routing congestion map of the placed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)

# Route globally on the flow's layers, with no layer adjustment, so that the
# map shows the demand against every track
set_routing_layers -signal M2-M7
global_route -allow_congestion
gui::set_heatmap Routing ShowNumbers 0

# Draw the heat map over the cells
set options [list -display_option [list "Heat Maps/Routing Congestion" true]]
foreach control {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$control false]
}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
puts "Image: wrote $::env(IMAGE_FILE), [file size $::env(IMAGE_FILE)] bytes"
