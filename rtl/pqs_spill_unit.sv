// Bucket spill unit

module pqs_spill_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spill_valid,
  input  logic [15:0] spill_key,
  input  logic [15:0] spill_handle,
  output logic        queue_room,

  input  logic        insert_accepted,
  input  logic        insert_issued,
  output logic        op_ready,

  output logic        spl_valid,
  output logic [63:0] spl_data,
  input  logic        spl_ready,

  input  logic        rfl_valid,
  input  logic [31:0] rfl_entry,
  output logic        rfl_ready,

  output logic        buffer_valid,
  output logic [15:0] buffer_key,
  output logic [15:0] buffer_handle,
  input  logic        buffer_pop,

  input  logic [6:0]  heap_count,
  input  logic        heap_busy,
  input  logic        intake_idle,

  input  logic [3:0]  cfg_bucket_shift,
  input  logic [6:0]  cfg_refill_low,

  output logic [7:0]  sts_count,
  output logic        sts_ins_ok,
  output logic        sts_idle
);

  localparam int BUCKETS = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam int BUFFER_DEPTH = 4;

  localparam logic [4:0] QUEUE_FULL = 5'd16;
  localparam logic [4:0] QUEUE_INS_MARK = 5'd8;
  localparam logic [14:0] STORE_INS_MARK = 15'd16368;
  localparam logic [6:0] REFILL_CEILING = 7'd126;

  // Configuration registers
  logic [3:0] bucket_shift;
  logic [6:0] refill_mark;

  // Register the static settings, so that no port path runs through the
  // bucket and refill decisions.
  always_ff @(posedge clk) begin
    bucket_shift <= cfg_bucket_shift;

    // Take a mark of 0 as 1. With 0 no refill would ever issue, so spilled
    // entries would never return and a power-down drain would never finish.
    if (cfg_refill_low > REFILL_CEILING) begin
      refill_mark <= REFILL_CEILING;
    end else if (cfg_refill_low == 7'd0) begin
      refill_mark <= 7'd1;
    end else begin
      refill_mark <= cfg_refill_low;
    end
  end

  // Spill queue
  logic [15:0] queue_key [QUEUE_DEPTH];
  logic [15:0] queue_handle [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_pop;

  // Write behind the queued entries
  assign queue_write = queue_read + queue_count[3:0];

  always_ff @(posedge clk) begin
    if (spill_valid) begin
      queue_key[queue_write] <= spill_key;
      queue_handle[queue_write] <= spill_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + 4'(queue_pop);
      queue_count <= queue_count + 5'(spill_valid) - 5'(queue_pop);
    end
  end

  assign queue_room = queue_count != QUEUE_FULL;

  // Inserts that may still need a queue entry
  logic [4:0] pending;
  logic [4:0] pending_next;

  // Count queued spills together with inserts still held in the intake. Insert
  // permission and op_ready follow this count, so that inserts sent within the
  // reaction time of sts_ins_ok always find a queue entry.
  assign pending_next = pending + 5'(insert_accepted) - 5'(insert_issued) - 5'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= pending_next <= QUEUE_FULL;
    end
  end

  // Home buckets of the spilling key and of the entry behind the head
  logic [15:0] spill_shifted;
  logic [3:0]  spill_bucket;
  logic [15:0] queued_shifted;
  logic [3:0]  queued_bucket;

  assign spill_shifted = spill_key >> bucket_shift;
  assign spill_bucket = (|spill_shifted[15:4]) ? 4'd15 : spill_shifted[3:0];
  assign queued_shifted = queue_key[queue_read + 4'd1] >> bucket_shift;
  assign queued_bucket = (|queued_shifted[15:4]) ? 4'd15 : queued_shifted[3:0];

  // Buckets at or above the home bucket of the queue head
  logic [BUCKETS-1:0] head_mask;
  logic [3:0]         next_head_bucket;

  // Keep the head's search mask in a register, so the bucket search starts from
  // a flop and not from the queue read mux. With one entry or none queued, the
  // next head is the entry spilling now, and its late key has its own shifter.
  assign next_head_bucket = (queue_count <= 5'd1) ? spill_bucket : queued_bucket;

  always_ff @(posedge clk) begin
    if (queue_pop || queue_count == 0) begin
      head_mask <= {BUCKETS{1'b1}} << next_head_bucket;
    end
  end

  // Bucket counts
  logic [10:0] bucket_count [BUCKETS];
  logic [BUCKETS-1:0] bucket_room;
  logic [BUCKETS-1:0] bucket_used;
  logic [14:0] store_count;

  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_flags
    assign bucket_room[bucket] = ~bucket_count[bucket][10];
    assign bucket_used[bucket] = |bucket_count[bucket];
  end

  // Refill read target
  logic [BUCKETS-1:0] read_select;
  logic [3:0]         read_bucket;
  logic [10:0]        read_count;

  always_comb begin
    read_select = '0;
    read_bucket = '0;
    for (int bucket = BUCKETS - 1; bucket >= 0; bucket--) begin
      if (bucket_used[bucket]) begin
        read_select = '0;
        read_select[bucket] = 1'b1;
        read_bucket = 4'(bucket);
      end
    end
  end

  always_comb begin
    read_count = '0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      read_count = read_count | (read_select[bucket] ? bucket_count[bucket] : 11'd0);
    end
  end

  // Spill write target
  logic [BUCKETS-1:0] upper_room;
  logic [BUCKETS-1:0] lower_room;
  logic [BUCKETS-1:0] write_select;
  logic [3:0]         write_bucket;
  logic               write_found;
  logic [10:0]        write_count;

  assign upper_room = bucket_room & head_mask;
  assign lower_room = bucket_room & ~head_mask;

  // Nearest bucket with room, upwards first
  always_comb begin
    write_select = '0;
    write_bucket = '0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (lower_room[bucket]) begin
        write_select = '0;
        write_select[bucket] = 1'b1;
        write_bucket = 4'(bucket);
      end
    end
    for (int bucket = BUCKETS - 1; bucket >= 0; bucket--) begin
      if (upper_room[bucket]) begin
        write_select = '0;
        write_select[bucket] = 1'b1;
        write_bucket = 4'(bucket);
      end
    end
  end

  assign write_found = |bucket_room;

  always_comb begin
    write_count = '0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      write_count = write_count | (write_select[bucket] ? bucket_count[bucket] : 11'd0);
    end
  end

  // Refill read rule
  logic [2:0] buffer_count;
  logic [2:0] reads_pending;
  logic [2:0] reserved;
  logic [7:0] refill_level;
  logic       read_ok;

  assign reserved = buffer_count + reads_pending;
  assign refill_level = 8'(heap_count) + 8'(reserved);
  assign read_ok = (|bucket_used) & (reserved < 3'(BUFFER_DEPTH)) & (refill_level < 8'(refill_mark));

  // Link request choice
  logic link_load;
  logic send_read;
  logic send_write;

  assign link_load = ~spl_valid | spl_ready;
  assign send_read = link_load & read_ok;
  assign send_write = link_load & ~read_ok & (queue_count != 0) & write_found;
  assign queue_pop = send_write;

  // Request register, with the spare bits of the format tied off
  logic        request_read;
  logic [3:0]  request_bucket;
  logic [9:0]  request_slot;
  logic [31:0] request_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spl_valid <= 1'b0;
      request_read <= 1'b0;
      request_bucket <= '0;
      request_slot <= '0;
      request_entry <= '0;
    end else if (link_load) begin
      spl_valid <= send_read | send_write;
      if (send_read) begin
        request_read <= 1'b1;
        request_bucket <= read_bucket;
        request_slot <= 10'(read_count - 11'd1);
        request_entry <= '0;
      end else if (send_write) begin
        request_read <= 1'b0;
        request_bucket <= write_bucket;
        request_slot <= write_count[9:0];
        request_entry <= {queue_key[queue_read], queue_handle[queue_read]};
      end
    end
  end

  assign spl_data = {request_read, 17'd0, request_bucket, request_slot, request_entry};

  // Count updates
  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bucket_count[bucket] <= '0;
      end else if (send_write & write_select[bucket]) begin
        bucket_count[bucket] <= bucket_count[bucket] + 11'd1;
      end else if (send_read & read_select[bucket]) begin
        bucket_count[bucket] <= bucket_count[bucket] - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
    end else if (send_write) begin
      store_count <= store_count + 15'd1;
    end else if (send_read) begin
      store_count <= store_count - 15'd1;
    end
  end

  // Reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= '0;
    end else begin
      reads_pending <= reads_pending + 3'(send_read) - 3'(rfl_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfl_ready <= 1'b0;
    end else begin
      rfl_ready <= 1'b1;
    end
  end

  // Refill buffer
  logic [15:0] buffer_entry_key [BUFFER_DEPTH];
  logic [15:0] buffer_entry_handle [BUFFER_DEPTH];
  logic [2:0]  buffer_write;

  assign buffer_write = buffer_count - 3'(buffer_pop);

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic take_refill;

    assign take_refill = rfl_valid & (buffer_write == 3'(entry));

    if (entry < BUFFER_DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (take_refill) begin
          buffer_entry_key[entry] <= rfl_entry[31:16];
          buffer_entry_handle[entry] <= rfl_entry[15:0];
        end else if (buffer_pop) begin
          buffer_entry_key[entry] <= buffer_entry_key[entry + 1];
          buffer_entry_handle[entry] <= buffer_entry_handle[entry + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (take_refill) begin
          buffer_entry_key[entry] <= rfl_entry[31:16];
          buffer_entry_handle[entry] <= rfl_entry[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 3'(rfl_valid) - 3'(buffer_pop);
    end
  end

  assign buffer_valid = |buffer_count;
  assign buffer_key = buffer_entry_key[0];
  assign buffer_handle = buffer_entry_handle[0];

  // Status
  logic store_nearly_full;
  logic queue_nearly_full;
  logic unit_idle;

  assign store_nearly_full = (store_count + 15'(pending)) >= STORE_INS_MARK;
  assign queue_nearly_full = pending_next >= QUEUE_INS_MARK;
  assign unit_idle = (queue_count == 0) & ~spl_valid & (reads_pending == 0) & (buffer_count == 0) & (store_count == 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_count <= '0;
      sts_ins_ok <= 1'b0;
      sts_idle <= 1'b0;
    end else begin
      sts_count <= 8'(heap_count) + 8'(buffer_count);
      sts_ins_ok <= ~store_nearly_full & ~queue_nearly_full;
      sts_idle <= unit_idle & intake_idle & ~heap_busy;
    end
  end

endmodule
