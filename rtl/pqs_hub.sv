// Outer hub

module pqs_hub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       op_in_valid,
  input  logic [1:0][34:0] op_in,
  output logic [1:0]       op_out_valid,
  output logic [1:0][34:0] op_out,
  input  logic [1:0]       rsp_in_valid,
  input  logic [1:0][34:0] rsp_in,
  output logic [1:0]       rsp_out_valid,
  output logic [1:0][34:0] rsp_out,
  input  logic [1:0][11:0] status_in,
  output logic [1:0][11:0] status_out,
  input  logic [1:0]       spill_in_valid,
  input  logic [1:0][46:0] spill_in,
  output logic [1:0]       spill_in_ready,
  output logic             link_valid,
  output logic [47:0]      link_data,
  input  logic             link_ready,
  input  logic             refill_valid,
  input  logic             refill_select,
  input  logic [31:0]      refill_data,
  output logic [1:0]       refill_out_valid,
  output logic [1:0][31:0] refill_out,
  output logic             empty
);

  logic [1:0]       spill_valid;
  logic [1:0][46:0] spill_data;
  logic [1:0]       spill_ready;
  logic [1:0]       stage_empty;
  logic             prefer_upper;
  logic             choose_upper;

  // Relay registers, index 0 for the tile of the lower row and 1 for the upper
  pqs_tile_stage u_relay_lower (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .op_in_valid      (op_in_valid[0]),
    .op_in            (op_in[0]),
    .op_out_valid     (op_out_valid[0]),
    .op_out           (op_out[0]),
    .rsp_in_valid     (rsp_in_valid[0]),
    .rsp_in           (rsp_in[0]),
    .rsp_out_valid    (rsp_out_valid[0]),
    .rsp_out          (rsp_out[0]),
    .status_in        (status_in[0]),
    .status_out       (status_out[0]),
    .spill_in_valid   (spill_in_valid[0]),
    .spill_in         (spill_in[0]),
    .spill_in_ready   (spill_in_ready[0]),
    .spill_out_valid  (spill_valid[0]),
    .spill_out        (spill_data[0]),
    .spill_out_ready  (spill_ready[0]),
    .refill_in_valid  (refill_valid & !refill_select),
    .refill_in        (refill_data),
    .refill_out_valid (refill_out_valid[0]),
    .refill_out       (refill_out[0]),
    .empty            (stage_empty[0])
  );

  pqs_tile_stage u_relay_upper (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .op_in_valid      (op_in_valid[1]),
    .op_in            (op_in[1]),
    .op_out_valid     (op_out_valid[1]),
    .op_out           (op_out[1]),
    .rsp_in_valid     (rsp_in_valid[1]),
    .rsp_in           (rsp_in[1]),
    .rsp_out_valid    (rsp_out_valid[1]),
    .rsp_out          (rsp_out[1]),
    .status_in        (status_in[1]),
    .status_out       (status_out[1]),
    .spill_in_valid   (spill_in_valid[1]),
    .spill_in         (spill_in[1]),
    .spill_in_ready   (spill_in_ready[1]),
    .spill_out_valid  (spill_valid[1]),
    .spill_out        (spill_data[1]),
    .spill_out_ready  (spill_ready[1]),
    .refill_in_valid  (refill_valid & refill_select),
    .refill_in        (refill_data),
    .refill_out_valid (refill_out_valid[1]),
    .refill_out       (refill_out[1]),
    .empty            (stage_empty[1])
  );

  // Merge the spill links, alternating while both wait
  assign choose_upper = spill_valid[1] & (!spill_valid[0] | prefer_upper);
  assign link_valid = |spill_valid;
  assign link_data = choose_upper ? {1'b1, spill_data[1]} : {1'b0, spill_data[0]};
  assign spill_ready[0] = link_ready & !choose_upper;
  assign spill_ready[1] = link_ready & choose_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_upper <= 1'b0;
    end else if (link_valid && link_ready) begin
      prefer_upper <= !choose_upper;
    end
  end

  assign empty = &stage_empty;

endmodule
