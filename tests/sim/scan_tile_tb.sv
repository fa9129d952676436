// Tile scan shift testbench

`timescale 1ns / 1ps

module scan_tile_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire op_ready;
  wire rsp_valid;
  wire rsp_none;
  wire [15:0] rsp_key;
  wire [15:0] rsp_handle;
  wire [1:0] rsp_tag;
  wire spl_valid;
  wire [63:0] spl_data;
  wire rfl_ready;
  wire [7:0] sts_count;
  wire sts_ins_ok;
  wire sts_idle;

  pqs_tile dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .op_valid         (1'b0),
    .op_extract       (1'b0),
    .op_key           (16'd0),
    .op_handle        (16'd0),
    .op_tag           (2'd0),
    .op_ready         (op_ready),
    .rsp_valid        (rsp_valid),
    .rsp_none         (rsp_none),
    .rsp_key          (rsp_key),
    .rsp_handle       (rsp_handle),
    .rsp_tag          (rsp_tag),
    .spl_valid        (spl_valid),
    .spl_data         (spl_data),
    .spl_ready        (1'b0),
    .rfl_valid        (1'b0),
    .rfl_data         (64'd0),
    .rfl_ready        (rfl_ready),
    .sts_count        (sts_count),
    .sts_ins_ok       (sts_ins_ok),
    .sts_idle         (sts_idle),
    .cfg_bucket_shift (4'd12),
    .cfg_refill_low   (7'd96),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `include "scan_shift.svh"

  initial begin
    $display("shifting %0d chains for %0d cycles of %0.1f ns", CHAINS, SHIFT_CYCLES, PERIOD_NS);
    draw_patterns();

    // Sample before each new bit goes in, so a chain of L flops shows a bit L cycles later
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      if (cycle % 500 == 0) $display("cycle %0d of %0d", cycle, SHIFT_CYCLES);
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
    $display("cycles simulated: %0d", SHIFT_CYCLES);

    compare_chains();
    if (chain_errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
