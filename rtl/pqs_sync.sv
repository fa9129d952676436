// Two-flop synchronizer

module pqs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic stage1_n;

    // Chain two inverting flops, so the output has true polarity
    DFFHQNx1_ASAP7_75t_R u_sync_stage1 (
      .CLK (clk),
      .D   (d[bit_index]),
      .QN  (stage1_n)
    );

    DFFHQNx1_ASAP7_75t_R u_sync_stage2 (
      .CLK (clk),
      .D   (stage1_n),
      .QN  (q[bit_index])
    );
  end

endmodule
