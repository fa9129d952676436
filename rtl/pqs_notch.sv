// Tile notch registers

module pqs_notch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tile_reset,
  input  logic        tile_clock,
  input  logic        tile_iso_n,
  input  logic        test_mode,
  input  logic        test_enable,
  output logic        tile_clk,
  output logic        tile_rst_n,
  output logic        clamp_iso_n,
  input  logic [3:0]  bucket_shift,
  input  logic [6:0]  refill_low,
  output logic [3:0]  tile_bucket_shift,
  output logic [6:0]  tile_refill_low,
  input  logic        op_in_valid,
  input  logic [34:0] op_in,
  output logic        op_out_valid,
  output logic [34:0] op_out,
  input  logic        rsp_in_valid,
  input  logic [34:0] rsp_in,
  output logic        rsp_out_valid,
  output logic [34:0] rsp_out,
  input  logic [11:0] status_in,
  output logic [11:0] status_out,
  input  logic        spill_in_valid,
  input  logic [46:0] spill_in,
  output logic        spill_in_ready,
  output logic        spill_out_valid,
  output logic [46:0] spill_out,
  input  logic        spill_out_ready,
  input  logic        refill_in_valid,
  input  logic [31:0] refill_in,
  output logic        refill_out_valid,
  output logic [31:0] refill_out,
  output logic        empty
);

  logic reset_hold;
  logic clock_on;
  logic clamp_open;

  // Keep the clamp enable as a net of the notch, so that synthesis moves no gate or buffer into
  // the clamp bank, whose cells the layout counts and whose enable it buffers itself
  (* dont_touch *) logic clamp_enable;

  // Tile reset, clock enable and clamp enable, one cycle behind the power-state control
  // Delaying all three alike keeps their order at the tile as the controller sets it, and gives
  // each clamp bank its enable from a flop beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
      clock_on <= 1'b0;
      clamp_open <= 1'b0;
    end else begin
      reset_hold <= tile_reset;
      clock_on <= tile_clock;
      clamp_open <= tile_iso_n;
    end
  end

  // Release the reset and open the clamps in test mode, so scan loads are neither cleared nor
  // clamped while these flops shift
  assign tile_rst_n = !reset_hold | test_mode;
  assign clamp_enable = clamp_open | test_mode;
  assign clamp_iso_n = clamp_enable;

  // Copy the configuration at the tile's port
  // The copy has no reset. It follows the register block, which has one, a cycle later and long
  // before the tile reset ends.
  always_ff @(posedge clk) begin
    tile_bucket_shift <= bucket_shift;
    tile_refill_low <= refill_low;
  end

  pqs_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_on),
    .test_en (test_enable),
    .gclk    (tile_clk)
  );

  pqs_tile_stage u_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .op_in_valid      (op_in_valid),
    .op_in            (op_in),
    .op_out_valid     (op_out_valid),
    .op_out           (op_out),
    .rsp_in_valid     (rsp_in_valid),
    .rsp_in           (rsp_in),
    .rsp_out_valid    (rsp_out_valid),
    .rsp_out          (rsp_out),
    .status_in        (status_in),
    .status_out       (status_out),
    .spill_in_valid   (spill_in_valid),
    .spill_in         (spill_in),
    .spill_in_ready   (spill_in_ready),
    .spill_out_valid  (spill_out_valid),
    .spill_out        (spill_out),
    .spill_out_ready  (spill_out_ready),
    .refill_in_valid  (refill_in_valid),
    .refill_in        (refill_in),
    .refill_out_valid (refill_out_valid),
    .refill_out       (refill_out),
    .empty            (empty)
  );

endmodule
