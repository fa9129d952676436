// Insert and extract dispatch

module pqs_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             extract_open,
  input  logic [3:0]       head_valid,
  input  logic [3:0][2:0]  head_tile,
  input  logic [3:0][15:0] head_key,
  input  logic [3:0][15:0] head_handle,
  output logic [3:0]       pop,
  input  logic [3:0]       has_credit,
  output logic [3:0]       dispatch,
  input  logic [7:0][11:0] status,
  input  logic [7:0]       response_seen,
  output logic [7:0]       op_valid,
  output logic [7:0][34:0] op,
  output logic             idle
);

  logic [7:0][3:0]  insert_request;
  logic [7:0][3:0]  insert_grant;
  logic [7:0]       insert_take;
  logic [7:0][3:0]  outstanding;
  logic [7:0][3:0]  owed;
  logic [7:0]       room;
  logic [7:0]       eligible;
  logic [3:0]       stream_request;
  logic [2:0]       tile_pointer;
  logic [1:0]       stream_pointer;
  logic [2:0]       tile_pointer_next;
  logic [1:0]       stream_pointer_next;
  logic [7:0][7:0]  tile_ahead;
  logic [3:0][3:0]  stream_ahead;
  logic [7:0][7:0]  tile_ahead_next;
  logic [3:0][3:0]  stream_ahead_next;
  logic [7:0][2:0]  tile_rank;
  logic [3:0][1:0]  stream_rank;
  logic [7:0][3:0]  assigned;
  logic [7:0]       extract_take;
  logic [7:0][34:0] op_next;

  // Collect insert requests per tile
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      for (int stream = 0; stream < 4; stream++) begin
        insert_request[tile][stream] = head_valid[stream] && head_tile[stream] == 3'(tile) && status[tile][8] && status[tile][10];
      end
    end
  end

  // Arbitrate inserts per tile
  for (genvar tile = 0; tile < 8; tile++) begin : g_arbiter
    pqs_insert_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (insert_request[tile]),
      .grant   (insert_grant[tile])
    );
  end

  always_comb begin
    pop = '0;
    for (int tile = 0; tile < 8; tile++) begin
      insert_take[tile] = |insert_request[tile];
      pop = pop | insert_grant[tile];
    end
  end

  // Offer extracts to tiles that hold more entries than they owe and take no insert
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      eligible[tile] = extract_open && !insert_take[tile] && status[tile][10] && room[tile];
    end
    for (int stream = 0; stream < 4; stream++) begin
      stream_request[stream] = extract_open && has_credit[stream];
    end
  end

  // Order tiles and streams from the rotating pointers, a cycle ahead
  assign tile_pointer_next = tile_pointer + 3'd1;
  assign stream_pointer_next = stream_pointer + 2'd1;

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      for (int other = 0; other < 8; other++) begin
        tile_ahead_next[tile][other] = 3'(other - tile_pointer_next) < 3'(tile - tile_pointer_next);
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      for (int other = 0; other < 4; other++) begin
        stream_ahead_next[stream][other] = 2'(other - stream_pointer_next) < 2'(stream - stream_pointer_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_pointer <= '0;
      stream_pointer <= '0;
      for (int tile = 0; tile < 8; tile++) begin
        for (int other = 0; other < 8; other++) begin
          tile_ahead[tile][other] <= other < tile;
        end
      end
      for (int stream = 0; stream < 4; stream++) begin
        for (int other = 0; other < 4; other++) begin
          stream_ahead[stream][other] <= other < stream;
        end
      end
    end else begin
      tile_pointer <= tile_pointer_next;
      stream_pointer <= stream_pointer_next;
      tile_ahead <= tile_ahead_next;
      stream_ahead <= stream_ahead_next;
    end
  end

  // Rank the candidates on each side
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_rank[tile] = '0;
      for (int other = 0; other < 8; other++) begin
        tile_rank[tile] = tile_rank[tile] + 3'(tile_ahead[tile][other] & eligible[other]);
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      stream_rank[stream] = '0;
      for (int other = 0; other < 4; other++) begin
        stream_rank[stream] = stream_rank[stream] + 2'(stream_ahead[stream][other] & stream_request[other]);
      end
    end
  end

  // Pair the n-th eligible tile with the n-th requesting stream
  always_comb begin
    dispatch = '0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int stream = 0; stream < 4; stream++) begin
        assigned[tile][stream] = eligible[tile] && stream_request[stream] && tile_rank[tile] == {1'b0, stream_rank[stream]};
      end
      extract_take[tile] = |assigned[tile];
      dispatch = dispatch | assigned[tile];
    end
  end

  // Build each tile's op
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      op_next[tile] = '0;
      op_next[tile][34] = extract_take[tile];
      for (int stream = 0; stream < 4; stream++) begin
        if (insert_grant[tile][stream]) begin
          op_next[tile][31:0] = op_next[tile][31:0] | {head_key[stream], head_handle[stream]};
        end
        if (assigned[tile][stream]) begin
          op_next[tile][33:32] = op_next[tile][33:32] | 2'(stream);
        end
      end
    end
  end

  // Decide room a cycle ahead, for either outcome of this cycle's dispatch
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      owed[tile] = outstanding[tile] - 4'(response_seen[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      room <= '0;
      for (int tile = 0; tile < 8; tile++) begin
        outstanding[tile] <= '0;
      end
    end else begin
      op_valid <= insert_take | extract_take;
      for (int tile = 0; tile < 8; tile++) begin
        outstanding[tile] <= owed[tile] + 4'(extract_take[tile]);
        if (extract_take[tile]) begin
          room[tile] <= status[tile][7:0] > {4'd0, owed[tile]} + 8'd1;
        end else begin
          room[tile] <= status[tile][7:0] > {4'd0, owed[tile]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    op <= op_next;
  end

  assign idle = !(|op_valid);

endmodule
