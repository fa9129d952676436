// Top scan shift testbench

`timescale 1ns / 1ps

module scan_top_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire ins0_ready;
  wire ins1_ready;
  wire ins2_ready;
  wire ins3_ready;
  wire ext0_valid;
  wire ext1_valid;
  wire ext2_valid;
  wire ext3_valid;
  wire [33:0] ext0_data;
  wire [33:0] ext1_data;
  wire [33:0] ext2_data;
  wire [33:0] ext3_data;
  wire mem_req_valid;
  wire [127:0] mem_req_data;
  wire mem_rsp_ready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire pwr_req;

  // Both clocks shift at the same 100 MHz, in phase
  pqs_top dut (
    .clk           (clk),
    .fabric_clk    (clk),
    .rst_n         (1'b1),
    .fabric_rst_n  (1'b1),
    .ins0_valid    (1'b0),
    .ins0_data     (34'd0),
    .ins0_ready    (ins0_ready),
    .ins1_valid    (1'b0),
    .ins1_data     (34'd0),
    .ins1_ready    (ins1_ready),
    .ins2_valid    (1'b0),
    .ins2_data     (34'd0),
    .ins2_ready    (ins2_ready),
    .ins3_valid    (1'b0),
    .ins3_data     (34'd0),
    .ins3_ready    (ins3_ready),
    .ext0_valid    (ext0_valid),
    .ext0_data     (ext0_data),
    .ext0_ready    (1'b0),
    .ext1_valid    (ext1_valid),
    .ext1_data     (ext1_data),
    .ext1_ready    (1'b0),
    .ext2_valid    (ext2_valid),
    .ext2_data     (ext2_data),
    .ext2_ready    (1'b0),
    .ext3_valid    (ext3_valid),
    .ext3_data     (ext3_data),
    .ext3_ready    (1'b0),
    .mem_req_valid (mem_req_valid),
    .mem_req_data  (mem_req_data),
    .mem_req_ready (1'b0),
    .mem_rsp_valid (1'b0),
    .mem_rsp_data  (128'd0),
    .mem_rsp_ready (mem_rsp_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .pwr_req       (pwr_req),
    .pwr_ack       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "scan_top_nets.svh"

  // Tile clock and reset pins
  wire [7:0] tile_clk = {dut.u_tile_7.clk, dut.u_tile_6.clk, dut.u_tile_5.clk, dut.u_tile_4.clk,
                         dut.u_tile_3.clk, dut.u_tile_2.clk, dut.u_tile_1.clk, dut.u_tile_0.clk};
  wire [7:0] tile_rst_n = {dut.u_tile_7.rst_n, dut.u_tile_6.rst_n, dut.u_tile_5.rst_n, dut.u_tile_4.rst_n,
                           dut.u_tile_3.rst_n, dut.u_tile_2.rst_n, dut.u_tile_1.rst_n, dut.u_tile_0.rst_n};

  `include "scan_shift.svh"

  // Power and test controls, which must hold still while the controller's flops shift
  // Since release 1.2 the tile resets follow the core reset synchronizer in test mode, whose flops
  // shift too, so they must follow it instead of staying released.
  bit tile_resets_from_core = $test$plusargs("tile_resets_from_core");
  int pwr_req_faults = 0;
  int clamp_faults = 0;
  int reset_faults = 0;
  int clock_faults = 0;
  int tile_edges [8] = '{default: 0};
  int core_edges = 0;

  function automatic void report_fault(inout int count, input string message);
    if (count == 0) $error("FAIL at %0.1f ns: %s", $realtime, message);
    count++;
  endfunction

  // Check a quarter period into each phase, where every clock is settled
  function automatic void check_controls();
    if (pwr_req !== 1'b1) report_fault(pwr_req_faults, $sformatf("pwr_req is %b", pwr_req));
    if (clamp_enable !== '1) report_fault(clamp_faults, $sformatf("clamp enables are %b", clamp_enable));
    if (tile_resets_from_core) begin
      if (tile_rst_n !== {8{core_reset_n}})
        report_fault(reset_faults, $sformatf("tile resets are %b with the core reset at %b", tile_rst_n, core_reset_n));
    end else if (tile_rst_n !== 8'hFF) begin
      report_fault(reset_faults, $sformatf("tile resets are %b", tile_rst_n));
    end
    if (tile_clk !== {8{clk}}) report_fault(clock_faults, $sformatf("tile clocks are %b with clk %b", tile_clk, clk));
  endfunction

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_edges
    always @(posedge tile_clk[tile]) tile_edges[tile]++;
  end

  always @(posedge clk) core_edges++;

  // The controller and notch flops must toggle with the pattern, or the hold above proves nothing
  int control_toggles [CONTROL_FLOPS] = '{default: 0};
  logic [CONTROL_FLOPS-1:0] control_previous;

  always @(negedge clk) begin
    for (int index = 0; index < CONTROL_FLOPS; index++) begin
      if (control_flop[index] !== control_previous[index] && !$isunknown(control_previous[index])) begin
        control_toggles[index]++;
      end
    end
    control_previous = control_flop;
  end

  function automatic int quiet_control_flops();
    int quiet = 0;
    for (int index = 0; index < CONTROL_FLOPS; index++) begin
      if (control_toggles[index] == 0) begin
        quiet++;
        $error("FAIL power-control flop %s never toggled during shift", control_flop_names[index]);
      end
    end
    return quiet;
  endfunction

  initial begin
    int quiet;

    $display("shifting %0d chains for %0d cycles of %0.1f ns with test_mode and scan_en high", CHAINS, SHIFT_CYCLES,
             PERIOD_NS);
    draw_patterns();

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      if (cycle % 500 == 0) $display("cycle %0d of %0d", cycle, SHIFT_CYCLES);
      #(PERIOD_NS / 4.0) check_controls();
      #(PERIOD_NS / 4.0) clk = 1'b1;
      #(PERIOD_NS / 4.0) check_controls();
      #(PERIOD_NS / 4.0) clk = 1'b0;
    end
    $display("cycles simulated: %0d", SHIFT_CYCLES);

    compare_chains();

    // Report the controls
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_edges[tile] != core_edges) begin
        report_fault(clock_faults, $sformatf("u_tile_%0d clock rose %0d times in %0d cycles", tile, tile_edges[tile],
                                             core_edges));
      end
    end
    quiet = quiet_control_flops();
    $display("%s %0d of %0d power-control flops toggled during shift", quiet == 0 ? "PASS" : "FAIL",
             CONTROL_FLOPS - quiet, CONTROL_FLOPS);
    $display("%s pwr_req held high: %0d faults", pwr_req_faults == 0 ? "PASS" : "FAIL", pwr_req_faults);
    $display("%s %0d clamp enables held high: %0d faults", clamp_faults == 0 ? "PASS" : "FAIL", CLAMP_NETS,
             clamp_faults);
    $display("%s tile resets held released: %0d faults", reset_faults == 0 ? "PASS" : "FAIL", reset_faults);
    $display("%s tile clocks ran every cycle (%0d edges each): %0d faults", clock_faults == 0 ? "PASS" : "FAIL",
             core_edges, clock_faults);

    if (chain_errors == 0 && quiet == 0 && pwr_req_faults == 0 && clamp_faults == 0 && reset_faults == 0 && clock_faults == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
