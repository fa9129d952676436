# Tile synthesis

# Take the output folder, the constraints, parameters and sources
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set parameters {}
set sources {}
foreach word [lrange $argv 2 end] {
  if {[string match *=* $word]} {
    lappend parameters $word
  } else {
    lappend sources $word
  }
}
file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count 8

# Read the slow corner, RVT first so that flops and clock cells come from it
# A speed grade names its own thresholds in PQS_TILE_VTS, the first for the flops.
set vts {RVT LVT}
if {[info exists ::env(PQS_TILE_VTS)]} {
  set vts $::env(PQS_TILE_VTS)
}
foreach vt $vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {"SLVT" in $vts} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
flow_source $platform_dir/setRC.tcl

# Bar weak cells, every flop without a scan twin and flops of every threshold but the first
# DFFHQN maps one to one onto SDFH in layout. Clock gates come from the RTL alone.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}
foreach vt [lrange $vts 1 end] {
  lappend dont_use DFFHQN*_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $vt]
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Keep registers by name and in their polarity, for sign-off's RTL check and the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group the cells by module, with logic optimized across the borders, so that layout finds them by name
set_keep_hierarchy -all -min_size 500 -across

# Read the design
set read_options {}
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
read_rtl -top pqs_tile {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical *.u_icg]
puts "Clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# Build
synthesize -effort high -stages $out_dir/stages

# Report
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
write_netlist $out_dir/pqs_tile.v
