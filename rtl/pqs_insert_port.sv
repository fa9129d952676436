// Insert stream port

module pqs_insert_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        ins_valid,
  input  logic [33:0] ins_data,
  output logic        ins_ready,
  output logic        head_valid,
  output logic [2:0]  head_tile,
  output logic [15:0] head_key,
  output logic [15:0] head_handle,
  input  logic        pop,
  output logic        empty,
  output logic        fire,
  output logic        waiting
);

  logic [15:0] key;
  logic [15:0] handle;
  logic [1:0]  vertex_low;
  logic [2:0]  fold;
  logic [2:0]  tile;

  assign key = ins_data[33:18];
  assign handle = ins_data[17:2];
  assign vertex_low = ins_data[1:0];

  // Steer by the folded handle
  pqs_fold u_fold (
    .handle (handle),
    .fold   (fold)
  );

  assign tile = {fold[2], fold[1:0] ^ vertex_low};

  pqs_skid #(
    .WIDTH (35)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (accept),
    .in_valid  (ins_valid),
    .in_data   ({tile, key, handle}),
    .in_ready  (ins_ready),
    .out_valid (head_valid),
    .out_data  ({head_tile, head_key, head_handle}),
    .out_ready (pop),
    .empty     (empty)
  );

  assign fire = ins_valid & ins_ready;
  assign waiting = ins_valid & !ins_ready;

endmodule
