// Top power-down and restart testbench

`timescale 1ns / 1ps

module powerdown_tb;

  localparam string BENCH_NAME = "POWERDOWN";
  localparam int RESET_HOLD = 16;
  localparam int RELEASE_HOLD = 2;

  `include "top_agents.svh"

  // Tile state, loaded with random values through the tile chains while the supply is off
  bit scrambling = 0;
  logic [3:0] scramble_bits [8];

  `include "powerdown_nets.svh"

  // Tile pins
  wire [7:0] tile_clk = {dut.u_tile_7.clk, dut.u_tile_6.clk, dut.u_tile_5.clk, dut.u_tile_4.clk,
                         dut.u_tile_3.clk, dut.u_tile_2.clk, dut.u_tile_1.clk, dut.u_tile_0.clk};
  wire [7:0] tile_rst_n = {dut.u_tile_7.rst_n, dut.u_tile_6.rst_n, dut.u_tile_5.rst_n, dut.u_tile_4.rst_n,
                           dut.u_tile_3.rst_n, dut.u_tile_2.rst_n, dut.u_tile_1.rst_n, dut.u_tile_0.rst_n};

  // Every top output, data included
  wire [1:0] ahb_controls = {ahb_hreadyout, ahb_hresp};
  wire [348:0] top_outputs = {ins_ready, ext_valid, ext_data[3], ext_data[2], ext_data[1], ext_data[0], mem_req_valid,
                              mem_req_data, mem_rsp_ready, ahb_controls, ahb_hrdata, pwr_req, scan_out};

  // Unknown values at the top, checked before every edge of both clocks
  int unknown_flop_samples = 0;
  int unknown_output_samples = 0;
  longint samples = 0;

  function automatic void check_unknown(input string clock);
    samples++;
    if (top_flops_unknown()) begin
      unknown_flop_samples++;
      if (unknown_flop_samples <= 3) begin
        fail($sformatf("unknown at top flop %s before a %s edge (supply %s)", first_unknown_flop(), clock,
                       supply_on ? "on" : "off"));
      end
    end
    if ($isunknown(top_outputs)) begin
      unknown_output_samples++;
      if (unknown_output_samples <= 3) begin
        fail($sformatf("unknown at a top output before a %s edge: ins_ready %b ext_valid %b mem_req_valid %b mem_rsp_ready %b ahb %b pwr_req %b scan_out %h ext0 %h mem_req %h hrdata %h",
                       clock, ins_ready, ext_valid, mem_req_valid, mem_rsp_ready, ahb_controls, pwr_req, scan_out,
                       ext_data[0], mem_req_data, ahb_hrdata));
      end
    end

    // Stop once the unknowns have spread, since the rest of the run shows nothing new
    if (unknown_flop_samples + unknown_output_samples >= 100) begin
      progress($sformatf("stopping: unknown top flops in %0d samples, unknown outputs in %0d", unknown_flop_samples,
                         unknown_output_samples));
      $display("%s FAIL", BENCH_NAME);
      $finish;
    end
  endfunction

  // Order of the power controls at the tile pins
  int reset_edges [8] = '{default: 0};
  int released_cycles [8] = '{default: 0};
  bit previous_clamp_open [8] = '{default: 1'b0};
  bit previous_reset [8] = '{default: 1'b1};
  bit sequence_checked = 0;
  int restarts_checked = 0;

  function automatic void check_sequence();
    bit clamp_open;
    bit in_reset;
    if (!sequence_checked) return;
    for (int tile = 0; tile < 8; tile++) begin
      clamp_open = clamp_enable[tile * CLAMP_NETS_PER_TILE +: CLAMP_NETS_PER_TILE] === '1;
      in_reset = tile_rst_n[tile] === 1'b0;

      // Clamps closed and reset held while the supply is off or the request is low
      if ((!supply_on || pwr_req === 1'b0) && (clamp_open || !in_reset)) begin
        fail($sformatf("u_tile_%0d: clamp open %b, reset %b with supply %b and pwr_req %b", tile, clamp_open, in_reset,
                       supply_on, pwr_req));
      end

      // The tile leaves reset only after RESET_HOLD clock edges in reset with the supply on
      if (previous_reset[tile] && !in_reset) begin
        if (supply_on && cycle > 100) begin
          if (reset_edges[tile] < RESET_HOLD) begin
            fail($sformatf("u_tile_%0d left reset after %0d clock edges, fewer than %0d", tile, reset_edges[tile],
                           RESET_HOLD));
          end
          if (tile == 0) restarts_checked++;
        end
        released_cycles[tile] = 0;
      end

      // The clamps open at least RELEASE_HOLD cycles after the reset ends
      if (!previous_clamp_open[tile] && clamp_open && released_cycles[tile] < RELEASE_HOLD) begin
        fail($sformatf("u_tile_%0d clamps opened %0d cycles after its reset ended", tile, released_cycles[tile]));
      end
      if (clamp_open && in_reset) fail($sformatf("u_tile_%0d clamps open while in reset", tile));
      if (!in_reset) released_cycles[tile]++;

      previous_reset[tile] = in_reset;
      previous_clamp_open[tile] = clamp_open;
    end
  endfunction

  for (genvar tile = 0; tile < 8; tile++) begin : g_reset_edges
    always @(posedge tile_clk[tile]) begin
      if (tile_rst_n[tile] === 1'b0 && supply_on && !scrambling) reset_edges[tile]++;
      else if (tile_rst_n[tile] === 1'b1) reset_edges[tile] = 0;
    end
  end

  function automatic void bench_core_sample();
    check_unknown("clk");
    check_sequence();
  endfunction

  function automatic void bench_fabric_sample();
    check_unknown("fabric_clk");
  endfunction

  function automatic void bench_core_drive();
  endfunction

  // Tile outputs are unknown while the supply is off
  int supply_offs = 0;

  function automatic void supply_changed(input bit on);
    if (on) begin
      release_tile_outputs();
      progress("regulator: supply on, tile outputs released");
    end else begin
      force_tile_outputs();
      supply_offs++;
      progress("regulator: supply off, every tile output forced unknown");
    end
  endfunction

  // Shift random values into every tile flop, standing in for the state a tile powers up with
  task automatic scramble_tiles();
    @(negedge clk);
    scrambling = 1;
    scramble_force();
    for (int shift = 0; shift < TILE_LONGEST_CHAIN + 16; shift++) begin
      for (int tile = 0; tile < 8; tile++) scramble_bits[tile] = 4'($urandom);
      @(negedge clk);
    end
    scramble_release();
    @(negedge clk);
    scrambling = 0;
    progress($sformatf("tile flops loaded with random values over %0d shifts", TILE_LONGEST_CHAIN + 16));
  endtask

  // Sleep while the sinks take entries at random, then check the state and the supply
  task automatic sleep(input string label);
    progress($sformatf("%s: sleep requested with %0d entries held", label, held_key.num()));
    sink_mode = SINK_RANDOM;
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
    wait_power_state(PWR_OFF, 40000);
    if (held_key.num() != 0) fail($sformatf("%s: OFF with %0d entries not delivered", label, held_key.num()));
    wait (!supply_on);
    progress($sformatf("%s: off, %0d entries delivered in all", label, entries_delivered));
  endtask

  task automatic traffic(input int count, input string label);
    progress($sformatf("%s: %0d inserts with the sinks closed, to spill", label, count));
    sink_mode = SINK_CLOSED;
    queue_inserts(count);
    wait (queued_inserts() == 0);
    progress($sformatf("%s: %0d spill writes so far", label, spill_writes));
  endtask

  initial begin
    // Reset the fabric side first, so the core never leaves reset with an unknown request pending
    progress("reset");
    fork
      begin
        repeat (4) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
    sequence_checked = 1;
    wait_power_state(PWR_ON, 3000);
    start_block();

    // Traffic, then sleep while the block still holds entries, which DRAIN delivers
    traffic(1400, "first traffic");
    sleep("first sleep");
    scramble_tiles();

    // Wake by register
    progress("wake by CTRL.wake");
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_WAKE);
    wait_power_state(PWR_ON, 3000);

    // Entries inserted after the wake come back out
    traffic(1400, "traffic after the first wake");
    sink_mode = SINK_RANDOM;
    drain(30000, "after the first wake");

    // Sleep empty, then wake by an insert that waits at its port. The tiles keep their state
    // this time, because loading them runs at a tenth of the usual speed.
    sleep("second sleep");
    progress("wake by a waiting insert");
    queue_inserts(4);
    wait_power_state(PWR_ON, 3000);
    drain(30000, "inserts that woke the block");
    traffic(600, "traffic after the second wake");
    sink_mode = SINK_RANDOM;
    drain(30000, "after the second wake");

    progress($sformatf("%0d cycles, %0d inserts, %0d entries delivered, %0d spill writes, %0d refill reads, %0d fence reads",
                       cycle, inserts_accepted, entries_delivered, spill_writes, refill_reads, fence_reads));
    progress($sformatf("%0d supply offs, %0d tile restarts checked at the pins, %0d samples of %0d top flops and every output",
                       supply_offs, restarts_checked, samples, TOP_FLOPS));
    if (supply_offs != 2 || restarts_checked != 3) fail("the sequence did not pass through two power-downs and restarts");
    if (error_count == 0) $display("%s PASS", BENCH_NAME);
    else $display("%s FAIL", BENCH_NAME);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 200000);
    fail("watchdog: the run did not finish");
    $display("%s FAIL", BENCH_NAME);
    $finish;
  end

endmodule
