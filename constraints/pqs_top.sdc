# Top constraints

# Mode of this reading
# Sign-off names func, func_off or shift. The layout flow names none, and then times the
# functional periods with scan_en left free, so that repair also sees the scan paths.
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}
if {$top_mode ni {flow func func_off shift}} {
  error "pqs_top.sdc: unknown mode $top_mode"
}

# Speed grade
# The 1 GHz grade's configuration sets PQS_CORE_PERIOD and the PQS_*_BUDGET port budgets, in ps.
proc grade_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set core_period [grade_setting PQS_CORE_PERIOD 1176]

# Core clock
if {$top_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
if {$top_mode eq "shift"} {
  set fabric_period 10000
} else {
  set fabric_period 2500
}
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$top_mode in {func func_off}} {
  # Functional modes hold scan_en low, so every flop takes its functional input and the tile
  # clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}
if {$top_mode in {flow func func_off}} {
  # Functional modes hold test_mode low, so the power-state control drives iso_n, pwr_req and
  # the tile resets. Left free in the flow, it would time a path from test_mode through every
  # clamp to scan_out at the functional period, which no mode has.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$top_mode eq "shift"} {
  # Shift holds scan_en high, so every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Shift holds test_mode high, which forces iso_n and pwr_req high and releases the tile resets
  set_case_analysis 1 [get_ports test_mode]
}

# Scan enable in the flow
if {$top_mode eq "flow"} {
  # scan_en changes only while the clocks run at the shift period or are stopped, so after each
  # change no rising edge of clk or fabric_clk comes within five core periods. The top bench
  # asserts this at every change of scan_en, and sign-off holds scan_en by case analysis in every
  # mode. The flow gives scan_en's paths those five periods rather than one, in which they grew
  # into chains of buffers along the spine.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
  # The same five periods bound scan_en's paths to the flops on fabric_clk, where the bound on
  # the clock crossing below would otherwise apply.
  set_max_delay -from [get_ports scan_en] -to [get_clocks fabric_clk] [expr {5 * $clk_period}]
  # The tiles' scan_en pins are left out, since the tiles as timing models see only the pin's
  # own setup and hold. The flat timing's scan_en reading times the paths through those pins
  # into every tile's flops on the final layout, under the five periods above.
  set_false_path -to [get_pins u_tile_*/scan_en]
}

# Tiles off
if {$top_mode eq "func_off"} {
  # With the tiles off the power-state control holds iso_n low, so every clamp output is 0 and
  # nothing from a tile is timed. The clamp inputs are named because iso_n has no fixed driver pin.
  set_case_analysis 0 [get_pins u_clamp_*/B]
}

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival fabric_clk]
if {$top_mode eq "shift"} {
  set insert_budget [expr {0.4 * $clk_period}]
  set extract_budget $insert_budget
  set memory_budget $insert_budget
  set ahb_budget [expr {0.4 * $fabric_period}]
} else {
  set insert_budget [grade_setting PQS_INSERT_BUDGET 640]
  set extract_budget [grade_setting PQS_EXTRACT_BUDGET 590]
  set memory_budget [grade_setting PQS_MEMORY_BUDGET 530]
  set ahb_budget 1000
}

# Insert streams
set insert_inputs [get_ports {ins*_valid ins*_data[*]}]
set_input_delay {*}$core_outside -max $insert_budget $insert_inputs
set_input_delay {*}$core_outside -min 0 $insert_inputs
set_output_delay {*}$core_outside -max $insert_budget [get_ports ins*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ins*_ready]

# Extract streams
set extract_outputs [get_ports {ext*_valid ext*_data[*]}]
set_output_delay {*}$core_outside -max $extract_budget $extract_outputs
set_output_delay {*}$core_outside -min 0 $extract_outputs
set_input_delay {*}$core_outside -max $extract_budget [get_ports ext*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ext*_ready]

# Memory link
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]
set_input_delay {*}$core_outside -max $memory_budget $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max $memory_budget $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan, on the clock of each chain
# The tile chains and the seven top chains on scan_in[38:0] shift on clk, the last chain on fabric_clk.
set core_scan_budget [expr {0.4 * $clk_period}]
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set core_scan_bits {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend core_scan_bits $bit
}
set core_scan_inputs [get_ports [concat test_mode [lmap bit $core_scan_bits {format scan_in\[%d\] $bit}]]]
set core_scan_outputs [get_ports [lmap bit $core_scan_bits {format scan_out\[%d\] $bit}]]
set fabric_scan_input [get_ports {scan_in[39]}]
set fabric_scan_output [get_ports {scan_out[39]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_input
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_input
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_output
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_output

# Asynchronous ports
# Each is given its domain's clock with no delay only so that the timer follows it. The bounds below
# replace that clock's checks, and a port that they cover has no budget.
set crossing_bound $core_period
set_input_delay {*}$core_outside 0 [get_ports {rst_n pwr_ack}]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_output_delay {*}$core_outside 0 [get_ports pwr_req]
set asynchronous_inputs [get_ports {rst_n fabric_rst_n pwr_ack}]
# The resets and the regulator's acknowledge have no clock and each enters a two-flop
# synchronizer in its own domain. The wire to the first stage is bounded to one core period, and
# hold is not checked because the input can change at any time.
set_max_delay -ignore_clock_latency $crossing_bound -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
# pwr_req is a level of the four-phase handshake with the regulator, which synchronizes it. Its
# path to the pin is bounded to one core period, and hold is not checked.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports pwr_req]
set_false_path -hold -to [get_ports pwr_req]

# Clock crossings
# Register requests and acknowledges cross through pqs_sync, and the held address, write data and
# read data change only while the handshake keeps the other side from reading them. Each
# crossing is bounded to one core period, and hold is not checked because the clocks are unrelated.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
# The core's acknowledge and read data towards the fabric side, bounded in the same way
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
