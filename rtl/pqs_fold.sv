// Handle fold

module pqs_fold (
  input  logic [15:0] handle,
  output logic [2:0]  fold
);

  assign fold = handle[2:0] ^ handle[5:3] ^ handle[8:6] ^ handle[11:9] ^ handle[14:12] ^ {2'b00, handle[15]};

endmodule
