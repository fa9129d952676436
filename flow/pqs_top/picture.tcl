# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(TOP_TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Show cells and pins without the supply and signal wires
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width 2400 $::env(TOP_PICTURE)
puts "Wrote $::env(TOP_PICTURE)"
