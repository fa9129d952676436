# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(TILE_DEF)

# Save at about 1,200 pixels across, without the cell rails
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1200.0}] -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} $::env(TILE_PICTURE)
puts "Wrote $::env(TILE_PICTURE)"
