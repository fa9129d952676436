// Extract response merge

module pqs_extract_merge (
  input  logic [7:0]       rsp_valid,
  input  logic [7:0][34:0] rsp,
  output logic [3:0]       write,
  output logic [3:0][33:0] write_data,
  output logic [3:0]       none_return
);

  logic [7:0][2:0]  fold;
  logic [7:0][33:0] entry;
  logic [3:0][7:0]  hit;
  logic [3:0][7:0]  entry_hit;

  // Rebuild each tile's vertex beside the tag match
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    pqs_fold u_fold (
      .handle (rsp[tile][15:0]),
      .fold   (fold[tile])
    );

    assign entry[tile] = {rsp[tile][31:0], 2'(tile) ^ fold[tile][1:0]};
  end

  // Match responses to streams by tag
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      none_return[stream] = 1'b0;
      for (int tile = 0; tile < 8; tile++) begin
        hit[stream][tile] = rsp_valid[tile] && rsp[tile][33:32] == 2'(stream);
        entry_hit[stream][tile] = hit[stream][tile] && !rsp[tile][34];
        none_return[stream] = none_return[stream] | (hit[stream][tile] & rsp[tile][34]);
      end
      write[stream] = |entry_hit[stream];
    end
  end

  // Select the entry
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      write_data[stream] = '0;
      for (int tile = 0; tile < 8; tile++) begin
        if (entry_hit[stream][tile]) begin
          write_data[stream] = write_data[stream] | entry[tile];
        end
      end
    end
  end

endmodule
