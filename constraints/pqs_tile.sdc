# Heap tile constraints

# Pick the mode
# Sign-off names func or shift. The layout flow names none and times the functional period
# with scan_en left free, so that repair also sees the scan paths.
if {[info exists ::SIGNOFF_MODE]} {
  set tile_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set tile_mode $::env(SIGNOFF_MODE)
} else {
  set tile_mode flow
}

# Speed grade
# The 1 GHz grade's configuration sets PQS_CORE_PERIOD and PQS_TILE_PORT_BUDGET, in ps.
proc grade_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set core_period [grade_setting PQS_CORE_PERIOD 1176]

# Core clock
if {$tile_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test enable
if {$tile_mode eq "func"} {
  # Functional mode holds scan_en low, so the scan path into every flop is off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$tile_mode eq "shift"} {
  # Shift mode holds scan_en high, so every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads at the notch
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets from the mean clock arrival at the registers
# The top's notch registers and clamps sit at the ports, so 300 ps, about a quarter of the
# period, is left outside the tile each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [grade_setting PQS_TILE_PORT_BUDGET 300]
set output_budget $input_budget

# Reset from the power-state control
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Op channel
set op_inputs [get_ports {op_valid op_extract op_key[*] op_handle[*] op_tag[*]}]
set_input_delay {*}$outside -max $input_budget $op_inputs
set_input_delay {*}$outside -min 0 $op_inputs
set_output_delay {*}$outside -max $output_budget [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# Response
set rsp_outputs [get_ports {rsp_valid rsp_none rsp_key[*] rsp_handle[*] rsp_tag[*]}]
set_output_delay {*}$outside -max $output_budget $rsp_outputs
set_output_delay {*}$outside -min 0 $rsp_outputs

# Spill link
set spl_outputs [get_ports {spl_valid spl_data[*]}]
set_output_delay {*}$outside -max $output_budget $spl_outputs
set_output_delay {*}$outside -min 0 $spl_outputs
set_input_delay {*}$outside -max $input_budget [get_ports spl_ready]
set_input_delay {*}$outside -min 0 [get_ports spl_ready]

# Refill link
set rfl_inputs [get_ports {rfl_valid rfl_data[*]}]
set_input_delay {*}$outside -max $input_budget $rfl_inputs
set_input_delay {*}$outside -min 0 $rfl_inputs
set_output_delay {*}$outside -max $output_budget [get_ports rfl_ready]
set_output_delay {*}$outside -min 0 [get_ports rfl_ready]

# Status
set sts_outputs [get_ports {sts_count[*] sts_ins_ok sts_idle}]
set_output_delay {*}$outside -max $output_budget $sts_outputs
set_output_delay {*}$outside -min 0 $sts_outputs

# Configuration, timed like any input although it only changes between traffic
set cfg_inputs [get_ports {cfg_bucket_shift[*] cfg_refill_low[*]}]
set_input_delay {*}$outside -max $input_budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs

# Scan
# In shift the tile's scan ports run straight to the top's, which take 40% of the shift period,
# and 500 ps more covers the wire from the top's port to the tile.
if {$tile_mode eq "shift"} {
  set scan_budget 4500
} else {
  set scan_budget $input_budget
}
set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
