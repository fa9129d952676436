// Isolation clamp

module pqs_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_clamp (
      .A (d[bit_index]),
      .B (iso_n),
      .Y (q[bit_index])
    );
  end

endmodule
