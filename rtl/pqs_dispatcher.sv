// Insert and extract dispatch

module pqs_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             extract_open,
  input  logic [7:0]       holding,
  input  logic [7:0]       at_mark,
  input  logic [7:0][31:0] oldest,
  output logic [7:0]       take,
  input  logic [3:0]       has_credit,
  output logic [3:0]       dispatch,
  input  logic [7:0][11:0] status,
  input  logic [7:0]       response_seen,
  output logic [7:0]       op_valid,
  output logic [7:0][34:0] op,
  output logic             idle
);

  logic [7:0]       can_insert;
  logic [7:0]       queued;
  logic [7:0]       deferred;
  logic [7:0][3:0]  outstanding;
  logic [7:0][3:0]  owed;
  logic [7:0]       room;
  logic [7:0]       tile_open;
  logic [7:0][7:0]  ranked_before;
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

  // Find the tiles that can take an insert
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      queued[tile] = holding[tile] && status[tile][8];
      can_insert[tile] = queued[tile] && status[tile][10];
    end
  end

  // Open tiles to extracts, except a tile that deferred its insert last cycle
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_open[tile] = extract_open && status[tile][10] && room[tile] && !(deferred[tile] && queued[tile]);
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

  // Group the open tiles: no queued insert, below the mark, at the mark
  // Every tile in the ranking is open and so has op_ready high, which leaves it out of the
  // groups' terms.
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      for (int other = 0; other < 8; other++) begin
        if (queued[tile] != queued[other]) begin
          ranked_before[tile][other] = queued[tile];
        end else if (queued[tile] && at_mark[tile] != at_mark[other]) begin
          ranked_before[tile][other] = at_mark[tile];
        end else begin
          ranked_before[tile][other] = tile_ahead[tile][other];
        end
      end
    end
  end

  // Rank the candidates on each side
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_rank[tile] = '0;
      for (int other = 0; other < 8; other++) begin
        tile_rank[tile] = tile_rank[tile] + 3'(ranked_before[tile][other] & tile_open[other]);
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      stream_rank[stream] = '0;
      for (int other = 0; other < 4; other++) begin
        stream_rank[stream] = stream_rank[stream] + 2'(stream_ahead[stream][other] & stream_request[other]);
      end
    end
  end

  // Pair the n-th ranked tile with the n-th requesting stream
  always_comb begin
    dispatch = '0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int stream = 0; stream < 4; stream++) begin
        assigned[tile][stream] = tile_open[tile] && stream_request[stream] && tile_rank[tile] == {1'b0, stream_rank[stream]};
      end
      extract_take[tile] = |assigned[tile];
      dispatch = dispatch | assigned[tile];
    end
  end

  // Insert wherever no extract was given
  assign take = can_insert & ~extract_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= '0;
    end else begin
      deferred <= can_insert & extract_take;
    end
  end

  // Build each tile's op
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      op_next[tile] = '0;
      op_next[tile][34] = extract_take[tile];
      for (int stream = 0; stream < 4; stream++) begin
        if (assigned[tile][stream]) begin
          op_next[tile][33:32] = op_next[tile][33:32] | 2'(stream);
        end
      end
      if (take[tile]) begin
        op_next[tile][31:0] = oldest[tile];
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
      op_valid <= take | extract_take;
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
