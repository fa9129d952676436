// Tile insert queues

module pqs_insert_queues (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][2:0]  head_tile,
  input  logic [3:0][31:0] head_entry,
  output logic [3:0]       head_write,
  input  logic [7:0]       take,
  output logic [7:0][31:0] oldest,
  output logic [7:0]       holding,
  output logic [7:0]       at_mark,
  output logic             empty
);

  logic [7:0][3:0]      space;
  logic [7:0][2:0]      write_pointer;
  logic [7:0][2:0]      read_pointer;
  logic [7:0][1:0]      last;
  logic [7:0][3:0]      request;
  logic [7:0][3:0][1:0] order;
  logic [7:0][2:0]      requests;
  logic [7:0][3:0]      written;
  logic [7:0][2:0]      write_count;
  logic [7:0][1:0]      last_next;
  logic [7:0][3:0]      space_kept;
  logic [7:0][3:0]      space_taken;
  logic [7:0][7:0]      load;
  logic [7:0][3:0]      loads;

  // Sort each tile's heads in round-robin order, after the stream written last
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      requests[tile] = '0;
      for (int stream = 0; stream < 4; stream++) begin
        request[tile][stream] = head_valid[stream] && head_tile[stream] == 3'(tile);
        requests[tile] = requests[tile] + 3'(request[tile][stream]);
      end
      for (int stream = 0; stream < 4; stream++) begin
        order[tile][stream] = '0;
        for (int other = 0; other < 4; other++) begin
          if (2'(other) - last[tile] - 2'd1 < 2'(stream) - last[tile] - 2'd1) begin
            order[tile][stream] = order[tile][stream] + 2'(request[tile][other]);
          end
        end
      end
    end
  end

  // Write the heads that fit in the space left at the start of the cycle
  always_comb begin
    head_write = '0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int stream = 0; stream < 4; stream++) begin
        written[tile][stream] = request[tile][stream] && 4'(order[tile][stream]) < space[tile];
      end
      write_count[tile] = 4'(requests[tile]) < space[tile] ? requests[tile] : space[tile][2:0];
      head_write = head_write | written[tile];
    end
  end

  // Find the stream written last
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      last_next[tile] = last[tile];
      for (int stream = 0; stream < 4; stream++) begin
        if (written[tile][stream] && 3'(order[tile][stream]) == write_count[tile] - 3'd1) begin
          last_next[tile] = 2'(stream);
        end
      end
    end
  end

  // Entries, each loaded through its own clock gate
  // Entry slot s sits in bank s mod 4. The up to four entries written in a cycle are consecutive,
  // so each lies in its own bank, and a bank's select serves both of its entries.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic [7:0][31:0] entry;
    logic [3:0][31:0] bank_data;

    // Give bank b the head written k-th, where k counts from the write pointer to b
    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_data[bank] = '0;
        for (int stream = 0; stream < 4; stream++) begin
          if (request[tile][stream] && order[tile][stream] == 2'(2'(bank) - write_pointer[tile][1:0])) begin
            bank_data[bank] = bank_data[bank] | head_entry[stream];
          end
        end
      end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_entry
      logic [2:0]  offset;
      logic [31:0] data;
      logic        entry_clk;

      // Load the k-th written head into the k-th entry from the write pointer
      assign offset = 3'(slot) - write_pointer[tile];
      assign load[tile][slot] = offset < write_count[tile];

      pqs_clock_gate u_gate (
        .clk     (clk),
        .en      (load[tile][slot]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= bank_data[slot % 4];
      end

      assign entry[slot] = data;
    end

    assign oldest[tile] = entry[read_pointer[tile]];
  end

  // Space for either value of take, which arrives late from the dispatcher
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      space_kept[tile] = space[tile] - 4'(write_count[tile]);
      space_taken[tile] = space_kept[tile] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      holding <= '0;
      at_mark <= '0;
      for (int tile = 0; tile < 8; tile++) begin
        space[tile] <= 4'd8;
        last[tile] <= 2'd3;
      end
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        write_pointer[tile] <= write_pointer[tile] + write_count[tile];
        read_pointer[tile] <= read_pointer[tile] + 3'(take[tile]);
        last[tile] <= last_next[tile];
        if (take[tile]) begin
          space[tile] <= space_taken[tile];
          holding[tile] <= space_taken[tile] != 4'd8;
          at_mark[tile] <= space_taken[tile] <= 4'd4;
        end else begin
          space[tile] <= space_kept[tile];
          holding[tile] <= space_kept[tile] != 4'd8;
          at_mark[tile] <= space_kept[tile] <= 4'd4;
        end
      end
    end
  end

  assign empty = !(|holding);

  // Check that no queue is written beyond 8 entries
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      loads[tile] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        loads[tile] = loads[tile] + 4'(load[tile][slot]);
      end
    end
  end

  // Check only once the core reset has been seen, since the queues start unknown
  for (genvar tile = 0; tile < 8; tile++) begin : g_space_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) loads[tile] <= space[tile]);
  end

endmodule
