// Register stage of one tile's paths

module pqs_tile_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  logic spill_empty;

  // Op, response, status and refill registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_out_valid <= 1'b0;
      rsp_out_valid <= 1'b0;
      status_out <= '0;
      refill_out_valid <= 1'b0;
    end else begin
      op_out_valid <= op_in_valid;
      rsp_out_valid <= rsp_in_valid;
      status_out <= status_in;
      refill_out_valid <= refill_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_out <= op_in;
    rsp_out <= rsp_in;
    refill_out <= refill_in;
  end

  // Spill link stage
  pqs_skid #(
    .WIDTH (47)
  ) u_spill (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (spill_in_valid),
    .in_data   (spill_in),
    .in_ready  (spill_in_ready),
    .out_valid (spill_out_valid),
    .out_data  (spill_out),
    .out_ready (spill_out_ready),
    .empty     (spill_empty)
  );

  assign empty = !op_out_valid & !rsp_out_valid & spill_empty & !refill_out_valid;

endmodule
