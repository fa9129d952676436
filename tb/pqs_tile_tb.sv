// Heap tile testbench

module pqs_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BUCKETS = 16;
  localparam int SLOTS = 1024;
  localparam int STORE_SLOTS = BUCKETS * SLOTS;
  localparam int HEAP_ENTRIES = 126;
  localparam int COUNT_MAX = 130;
  localparam int LATENCY = 4;
  localparam int READ_LIMIT = 4;
  localparam int SLOT_RESERVE = 16;
  localparam int QUEUE_MARK = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int SERVICE_OFF = 1000;
  localparam int ERROR_LIMIT = 20;
  localparam longint EDGE_LIMIT = 400000;

  // DUT ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        op_valid = 1'b0;
  logic        op_extract = 1'b0;
  logic [15:0] op_key = '0;
  logic [15:0] op_handle = '0;
  logic [1:0]  op_tag = '0;
  logic        op_ready;
  logic        rsp_valid;
  logic        rsp_none;
  logic [15:0] rsp_key;
  logic [15:0] rsp_handle;
  logic [1:0]  rsp_tag;
  logic        spl_valid;
  logic [63:0] spl_data;
  logic        spl_ready = 1'b0;
  logic        rfl_valid = 1'b0;
  logic [63:0] rfl_data = '0;
  logic        rfl_ready;
  logic [7:0]  sts_count;
  logic        sts_ins_ok;
  logic        sts_idle;
  logic [3:0]  cfg_bucket_shift = 4'd12;
  logic [6:0]  cfg_refill_low = 7'd96;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  pqs_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_valid         (op_valid),
    .op_extract       (op_extract),
    .op_key           (op_key),
    .op_handle        (op_handle),
    .op_tag           (op_tag),
    .op_ready         (op_ready),
    .rsp_valid        (rsp_valid),
    .rsp_none         (rsp_none),
    .rsp_key          (rsp_key),
    .rsp_handle       (rsp_handle),
    .rsp_tag          (rsp_tag),
    .spl_valid        (spl_valid),
    .spl_data         (spl_data),
    .spl_ready        (spl_ready),
    .rfl_valid        (rfl_valid),
    .rfl_data         (rfl_data),
    .rfl_ready        (rfl_ready),
    .sts_count        (sts_count),
    .sts_ins_ok       (sts_ins_ok),
    .sts_idle         (sts_idle),
    .cfg_bucket_shift (cfg_bucket_shift),
    .cfg_refill_low   (cfg_refill_low),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  real         period_ns = 1.176;
  string       test_name = "workload";
  int unsigned seed = 1;
  bit          trace = 1'b0;

  longint edge_count = 0;
  int     error_count = 0;
  bit     finished = 1'b0;

  // Entries held by the tile (heaps, intake, spill queue, refill buffer), by handle
  int     held_key [int];
  longint held_since [int];
  int     held_count = 0;
  bit     handle_used [65536];

  // Memory behind the spill and refill links
  logic [31:0] stack_word [BUCKETS][SLOTS];
  bit          stack_used [BUCKETS][SLOTS];
  int          bucket_fill [BUCKETS];
  int          stored_count = 0;
  logic [31:0] read_word [$];
  longint      read_due [$];

  // Extracts waiting for their response
  longint     response_due [$];
  logic [1:0] response_tag [$];
  longint     response_accept [$];
  bit         response_must_serve [$];

  // Directed results in response order, -1 for rsp_none
  int         expect_result [$];

  // Memory behaviour
  int     spill_stall_percent = 0;
  bit     long_stalls = 1'b0;
  bit     stalled = 1'b0;
  longint stall_end = 0;
  bit     spill_hold = 1'b0;
  int     latency_min = 2;
  int     latency_max = 6;
  int     slow_read_percent = 0;
  bit     refill_bursts = 1'b0;
  bit     burst_open = 1'b0;
  bit     reset_junk = 1'b0;
  int     refill_mode = 0;
  bit     refill_release = 1'b0;

  // Traffic
  int     op_percent = 100;
  int     insert_percent = 50;
  int     key_style = 0;
  int     key_low = 0;
  int     key_high = 65535;
  bit     key_toggle = 1'b0;
  int     key_next = 0;
  int     insert_reaction = 8;
  bit     extract_when_blocked = 1'b1;
  longint ins_ok_low_edge = -1;
  bit     op_taken = 1'b0;
  longint op_taken_edge = -1;

  // Checks switched per phase
  bit check_order = 1'b0;
  bit forbid_spill = 1'b0;
  bit check_spill_room = 1'b0;
  bit check_queue_rule = 1'b0;
  bit check_single_refill = 1'b0;
  bit log_returns = 1'b0;
  int returned_keys [$];
  int service_floor = SERVICE_OFF;
  int refill_mark = 96;

  // Edge history
  bit     reset_seen = 1'b0;
  bit     reset_was_low = 1'b0;
  longint last_reset_edge = 0;
  longint last_op_edge = -100;
  longint last_refill_edge = -100;
  longint last_link_edge = -100;
  longint last_full_edge = -100;
  int     spl_low_run = 0;
  int     free_low_run = 0;
  bit [1:0] op_history = '0;
  int     quiet_reads = 0;
  int     stalls_since_op = 0;
  bit     spl_stalled = 1'b0;
  logic [63:0] spl_held_data = '0;

  // Totals
  longint inserts_accepted = 0;
  longint extracts_accepted = 0;
  longint entries_returned = 0;
  longint none_returned = 0;
  longint none_with_buckets = 0;
  longint none_while_held = 0;
  longint spill_writes = 0;
  longint refill_reads = 0;
  longint refills_returned = 0;
  longint overflow_up = 0;
  longint overflow_down = 0;
  int     max_queue_seen = 0;
  int     max_quiet_count = 0;
  int     ins_ok_falls = 0;

  // Steady window
  bit     window_open = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_inserts = 0;
  longint window_served = 0;
  longint window_none = 0;
  longint window_spills = 0;
  longint window_refills = 0;

  // Reporting

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("[%0d] %0s: %0d inserts, %0d extracts, %0d entries and %0d rsp_none returned, %0d spills, %0d refill reads",
             edge_count, test_name, inserts_accepted, extracts_accepted, entries_returned, none_returned,
             spill_writes, refill_reads);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) return;
    error_count++;
    $display("ERROR [%0s seed %0d edge %0d] %0s", test_name, seed, edge_count, message);
  endtask

  task automatic need(bit condition, string message);
    if (!condition) fail({"not reached: ", message});
  endtask

  task automatic say(string message);
    $display("[%0d] %0s: %0s", edge_count, test_name, message);
  endtask

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // A mark of 0 is taken as 1, and marks above the heap size as the heap size
  function automatic int mark_of(int low);
    if (low == 0) return 1;
    return low < HEAP_ENTRIES ? low : HEAP_ENTRIES;
  endfunction

  function automatic int total_entries();
    return held_count + stored_count + read_word.size();
  endfunction

  function automatic int lowest_bucket();
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (bucket_fill[bucket] > 0) return bucket;
    end
    return -1;
  endfunction

  // Preferred bucket, else the nearest with room above, else below
  function automatic int spill_bucket(int key);
    int preferred = key >> cfg_bucket_shift;
    if (preferred > BUCKETS - 1) preferred = BUCKETS - 1;
    if (bucket_fill[preferred] < SLOTS) return preferred;
    for (int bucket = preferred + 1; bucket < BUCKETS; bucket++) begin
      if (bucket_fill[bucket] < SLOTS) return bucket;
    end
    for (int bucket = preferred - 1; bucket >= 0; bucket--) begin
      if (bucket_fill[bucket] < SLOTS) return bucket;
    end
    return -1;
  endfunction

  function automatic int smallest_key_before(longint clock_edge);
    int best = 65536;
    foreach (held_key[handle]) begin
      if (held_since[handle] < clock_edge && held_key[handle] < best) best = held_key[handle];
    end
    return best;
  endfunction

  function automatic string locate(int handle);
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (stack_used[bucket][slot] && stack_word[bucket][slot][15:0] == handle[15:0])
          return $sformatf("it is in bucket %0d slot %0d", bucket, slot);
      end
    end
    foreach (read_word[index]) begin
      if (read_word[index][15:0] == handle[15:0]) return "it is in a refill read in flight";
    end
    return "it was never inserted or was already returned";
  endfunction

  // The bench may go on inserting for insert_reaction cycles after sts_ins_ok falls
  function automatic bit insert_allowed(longint clock_edge);
    longint low_start = ins_ok_low_edge >= 0 ? ins_ok_low_edge : clock_edge;
    return sts_ins_ok === 1'b1 || (clock_edge - low_start) < insert_reaction;
  endfunction

  // Model state

  task automatic clear_model();
    held_key.delete();
    held_since.delete();
    held_count = 0;
    foreach (handle_used[handle]) handle_used[handle] = 1'b0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      bucket_fill[bucket] = 0;
      for (int slot = 0; slot < SLOTS; slot++) stack_used[bucket][slot] = 1'b0;
    end
    stored_count = 0;
    read_word.delete();
    read_due.delete();
    burst_open = 1'b0;
    response_due.delete();
    response_tag.delete();
    response_accept.delete();
    response_must_serve.delete();
    expect_result.delete();
    op_history = '0;
    quiet_reads = 0;
    stalls_since_op = 0;
  endtask

  // Responses

  task automatic take_entry(int key, int handle, longint accepted);
    int smallest;
    if (!held_key.exists(handle)) begin
      fail($sformatf("returned key %04h handle %04h is not held by the tile, %0s", key, handle, locate(handle)));
      return;
    end
    if (held_key[handle] != key) begin
      fail($sformatf("returned handle %04h with key %04h, it holds key %04h", handle, key, held_key[handle]));
    end
    if (check_order) begin
      smallest = smallest_key_before(accepted);
      if (key > smallest) begin
        fail($sformatf("extract at edge %0d returned key %04h, smallest held was %04h", accepted, key, smallest));
      end
    end
    held_key.delete(handle);
    held_since.delete(handle);
    held_count--;
    handle_used[handle] = 1'b0;
    entries_returned++;
    if (log_returns) returned_keys.push_back(key);
    if (accepted >= window_start && accepted < window_end) window_served++;
  endtask

  task automatic check_expected(longint accepted);
    int wanted = expect_result.pop_front();
    if (wanted < 0 && rsp_none !== 1'b1) begin
      fail($sformatf("extract at edge %0d returned key %04h, rsp_none was due", accepted, rsp_key));
    end else if (wanted >= 0 && rsp_none === 1'b1) begin
      fail($sformatf("extract at edge %0d returned rsp_none, key %04h was due", accepted, wanted));
    end else if (wanted >= 0 && rsp_key !== wanted[15:0]) begin
      fail($sformatf("extract at edge %0d returned key %04h, key %04h was due", accepted, rsp_key, wanted));
    end
  endtask

  task automatic check_response(longint clock_edge);
    logic [1:0] tag;
    longint accepted;
    bit must_serve;
    while (response_due.size() > 0 && response_due[0] < clock_edge) begin
      fail($sformatf("no response for the extract accepted at edge %0d", response_accept[0]));
      void'(response_due.pop_front());
      void'(response_tag.pop_front());
      void'(response_accept.pop_front());
      void'(response_must_serve.pop_front());
    end
    if (rsp_valid === 1'b1) begin
      if (response_due.size() == 0 || response_due[0] != clock_edge) begin
        fail($sformatf("response (none %b key %04h handle %04h) with no extract accepted at edge %0d",
                       rsp_none, rsp_key, rsp_handle, clock_edge - LATENCY));
        return;
      end
      void'(response_due.pop_front());
      tag = response_tag.pop_front();
      accepted = response_accept.pop_front();
      must_serve = response_must_serve.pop_front();
      if ($isunknown({rsp_none, rsp_key, rsp_handle, rsp_tag})) begin
        fail("response fields unknown");
        return;
      end
      if (rsp_tag !== tag) fail($sformatf("rsp_tag %0d, the extract carried %0d", rsp_tag, tag));
      if (expect_result.size() > 0) check_expected(accepted);
      if (rsp_none === 1'b1) begin
        none_returned++;
        if (stored_count > 0) none_with_buckets++;
        if (held_count > 0) none_while_held++;
        if (accepted >= window_start && accepted < window_end) window_none++;
        if (rsp_key !== 16'd0 || rsp_handle !== 16'd0) begin
          fail($sformatf("rsp_none with key %04h handle %04h", rsp_key, rsp_handle));
        end
        if (must_serve) fail($sformatf("rsp_none for the extract at edge %0d while the tile must serve it", accepted));
        if (check_order && smallest_key_before(accepted) < 65536) begin
          fail($sformatf("rsp_none for the extract at edge %0d with both banks free and entries held", accepted));
        end
      end else begin
        take_entry(rsp_key, rsp_handle, accepted);
      end
    end else if (response_due.size() > 0 && response_due[0] == clock_edge) begin
      fail($sformatf("rsp_valid low at edge %0d for the extract accepted at edge %0d", clock_edge, response_accept[0]));
      void'(response_due.pop_front());
      void'(response_tag.pop_front());
      void'(response_accept.pop_front());
      void'(response_must_serve.pop_front());
    end
  endtask

  // Spill link

  task automatic link_request(longint clock_edge);
    int bucket = spl_data[45:42];
    int slot = spl_data[41:32];
    int key = spl_data[31:16];
    int handle = spl_data[15:0];
    int expected;
    int preferred;
    longint due;
    last_link_edge = clock_edge;
    if ($isunknown(spl_data)) begin
      fail("spl_data unknown");
      return;
    end
    if (spl_data[62:46] != '0) fail($sformatf("spl_data %016h has bits 62:46 set", spl_data));

    if (spl_data[63]) begin
      // Refill read
      refill_reads++;
      if (window_open) window_refills++;
      if (clock_edge - last_op_edge > 20 + stalls_since_op) quiet_reads++;
      if (spl_data[31:0] != '0) fail($sformatf("refill read %016h carries data", spl_data));
      expected = lowest_bucket();
      if (expected < 0) begin
        fail("refill read with every bucket empty");
        return;
      end
      if (bucket != expected) fail($sformatf("refill from bucket %0d, lowest non-empty is %0d", bucket, expected));
      if (slot != bucket_fill[bucket] - 1) begin
        fail($sformatf("refill from bucket %0d slot %0d, top slot is %0d", bucket, slot, bucket_fill[bucket] - 1));
      end
      if (!stack_used[bucket][slot]) begin
        fail($sformatf("refill from empty bucket %0d slot %0d", bucket, slot));
        return;
      end
      if (read_word.size() >= READ_LIMIT) fail("more than four refill reads in flight");
      // Each extract still due may take one of the entries that the tile held
      if (check_single_refill && held_count + read_word.size() > response_due.size()) begin
        fail($sformatf("refill read with %0d entries held, %0d reads in flight and %0d extracts due, mark %0d",
                       held_count, read_word.size(), response_due.size(), refill_mark));
      end
      stack_used[bucket][slot] = 1'b0;
      bucket_fill[bucket]--;
      stored_count--;
      due = clock_edge + (chance(slow_read_percent) ? $urandom_range(250, 50) : $urandom_range(latency_max, latency_min));
      if (read_due.size() > 0 && due < read_due[read_due.size() - 1]) due = read_due[read_due.size() - 1];
      read_word.push_back(stack_word[bucket][slot]);
      read_due.push_back(due);
    end else begin
      // Spill write
      spill_writes++;
      if (window_open) window_spills++;
      if (forbid_spill) fail($sformatf("spill of key %04h while the tile has room", key));
      if (check_spill_room && clock_edge - last_full_edge > 40) begin
        fail($sformatf("spill of key %04h with sts_count under 124 for 40 cycles", key));
      end
      expected = spill_bucket(key);
      preferred = key >> cfg_bucket_shift;
      if (preferred > BUCKETS - 1) preferred = BUCKETS - 1;
      if (expected < 0) begin
        fail("spill with every bucket full");
      end else if (bucket != expected) begin
        fail($sformatf("spill of key %04h to bucket %0d, expected %0d", key, bucket, expected));
      end
      if (bucket > preferred) overflow_up++;
      if (bucket < preferred) overflow_down++;
      if (slot != bucket_fill[bucket]) begin
        fail($sformatf("spill to bucket %0d slot %0d, next slot is %0d", bucket, slot, bucket_fill[bucket]));
      end
      if (!held_key.exists(handle) || held_key[handle] != key) begin
        fail($sformatf("spill of key %04h handle %04h, not held by the tile, %0s", key, handle, locate(handle)));
      end else begin
        held_key.delete(handle);
        held_since.delete(handle);
        held_count--;
      end
      if (stack_used[bucket][slot]) begin
        fail($sformatf("spill overwrites bucket %0d slot %0d", bucket, slot));
      end else begin
        stack_word[bucket][slot] = {key[15:0], handle[15:0]};
        stack_used[bucket][slot] = 1'b1;
        bucket_fill[bucket]++;
        stored_count++;
      end
    end
  endtask

  task automatic refill_arrives(longint clock_edge);
    logic [31:0] word;
    int handle;
    last_refill_edge = clock_edge;
    word = read_word.pop_front();
    void'(read_due.pop_front());
    handle = word[15:0];
    held_key[handle] = word[31:16];
    held_since[handle] = clock_edge;
    held_count++;
    refills_returned++;
  endtask

  task automatic op_arrives(longint clock_edge);
    int handle = op_handle;
    op_taken_edge = clock_edge;
    last_op_edge = clock_edge;
    op_history[0] = 1'b1;
    quiet_reads = 0;
    stalls_since_op = 0;
    if (op_extract) begin
      extracts_accepted++;
      response_due.push_back(clock_edge + LATENCY);
      response_tag.push_back(op_tag);
      response_accept.push_back(clock_edge);
      response_must_serve.push_back(sts_count >= service_floor);
    end else begin
      inserts_accepted++;
      if (window_open) window_inserts++;
      if (!insert_allowed(clock_edge)) fail("bench sent an insert later than its reaction time");
      if (handle_used[handle]) fail($sformatf("bench reused handle %04h", handle));
      handle_used[handle] = 1'b1;
      held_key[handle] = op_key;
      held_since[handle] = clock_edge;
      held_count++;
    end
  endtask

  // Status

  task automatic check_status(longint clock_edge);
    bit quiet;
    bit refill_possible;
    bit expected;
    int free_slots = STORE_SLOTS - stored_count;
    int queued;

    if (op_ready !== 1'b1) fail("op_ready low outside reset with the bench obeying sts_ins_ok");
    if (rfl_ready !== 1'b1) fail("rfl_ready low outside reset");
    if (sts_count > held_count) fail($sformatf("sts_count %0d, the tile holds %0d", sts_count, held_count));
    if (sts_count > COUNT_MAX) fail($sformatf("sts_count %0d above %0d", sts_count, COUNT_MAX));

    // Settled tile
    quiet = (clock_edge - last_op_edge > 8) && (clock_edge - last_refill_edge > 2) && spl_low_run >= 2 && (clock_edge - last_reset_edge > 4);
    if (quiet) begin
      if (sts_count != held_count) fail($sformatf("sts_count %0d when settled, the tile holds %0d", sts_count, held_count));
      if (sts_count > max_quiet_count) max_quiet_count = sts_count;
    end

    // Idle
    if (sts_idle === 1'b1 && stored_count > 0) fail($sformatf("sts_idle with %0d entries in buckets", stored_count));
    if (sts_idle === 1'b1 && read_word.size() > 0) fail("sts_idle with a refill read in flight");
    if (sts_idle === 1'b1 && op_history[1]) fail("sts_idle the cycle after an op was accepted");
    if (sts_idle === 1'b1 && clock_edge - last_op_edge > 3 && clock_edge - last_refill_edge > 3 && sts_count != held_count) begin
      fail($sformatf("sts_idle with sts_count %0d, the tile holds %0d", sts_count, held_count));
    end
    if (quiet && clock_edge - last_op_edge > 24 && clock_edge - last_refill_edge > 24 && stored_count == 0 && read_word.size() == 0
        && held_count <= HEAP_ENTRIES - READ_LIMIT && sts_idle !== 1'b1) begin
      fail("sts_idle low with nothing pending");
    end

    // Insert permission from free slots
    free_low_run = (free_slots <= SLOT_RESERVE - READ_LIMIT) ? free_low_run + 1 : 0;
    if (free_low_run >= 2 && sts_ins_ok !== 1'b0) fail($sformatf("sts_ins_ok high with %0d free slots", free_slots));
    refill_possible = stored_count > 0 && sts_count < refill_mark;
    if (quiet && clock_edge - last_link_edge > 3
        && (!refill_possible || free_slots <= SLOT_RESERVE - READ_LIMIT || free_slots > SLOT_RESERVE + READ_LIMIT)) begin
      expected = free_slots > SLOT_RESERVE;
      if (sts_ins_ok !== expected) fail($sformatf("sts_ins_ok %b with %0d free slots", sts_ins_ok, free_slots));
    end

    // Insert permission from the spill queue
    if (check_queue_rule && clock_edge - last_op_edge > 8 && clock_edge - last_refill_edge > 3 && clock_edge - last_link_edge > 8
        && sts_count >= refill_mark) begin
      queued = held_count - sts_count;
      if (queued > max_queue_seen) max_queue_seen = queued;
      if (queued > QUEUE_DEPTH + 2) fail($sformatf("%0d spills queued, more than the queue and intake hold", queued));
      expected = queued < QUEUE_MARK && free_slots - queued > SLOT_RESERVE;
      if (sts_ins_ok !== expected) fail($sformatf("sts_ins_ok %b with %0d spills queued", sts_ins_ok, queued));
    end

    // Refill mark when settled
    if (clock_edge - last_op_edge > 48 && clock_edge - last_link_edge > 6 && clock_edge - last_refill_edge > 6 && read_word.size() == 0
        && spl_low_run >= 4 && clock_edge - last_reset_edge > 48) begin
      if (stored_count > 0 && sts_count < refill_mark) begin
        fail($sformatf("refill stopped at %0d entries, mark %0d, %0d in buckets", sts_count, refill_mark, stored_count));
      end
      if (quiet_reads > 0 && sts_count > refill_mark) begin
        fail($sformatf("refill went to %0d entries, mark %0d", sts_count, refill_mark));
      end
    end
  endtask

  task automatic check_reset_outputs();
    if (op_ready !== 1'b0) fail("op_ready high in reset or the cycle after");
    if (rfl_ready !== 1'b0) fail("rfl_ready high in reset or the cycle after");
    if (rsp_valid !== 1'b0) fail("rsp_valid high after a reset edge");
    if (spl_valid !== 1'b0) fail("spl_valid high after a reset edge");
    if (sts_count !== 8'd0) fail($sformatf("sts_count %0d after a reset edge", sts_count));
  endtask

  // Every edge: compare outputs, then record the transfers it makes

  task automatic score_edge();
    longint clock_edge;
    edge_count++;
    clock_edge = edge_count;
    if (finished) return;
    if (error_count >= ERROR_LIMIT || clock_edge > EDGE_LIMIT) begin
      if (clock_edge > EDGE_LIMIT) fail("watchdog: edge limit reached");
      finish_bench();
      return;
    end
    if (sts_ins_ok === 1'b1) begin
      ins_ok_low_edge = -1;
    end else if (ins_ok_low_edge < 0 && rst_n === 1'b1 && reset_seen) begin
      ins_ok_low_edge = clock_edge;
      ins_ok_falls++;
    end

    if (reset_seen && $isunknown({op_ready, rsp_valid, spl_valid, rfl_ready, sts_count, sts_ins_ok, sts_idle})) begin
      fail("control output unknown");
    end
    if (reset_was_low) check_reset_outputs();

    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      reset_was_low = 1'b1;
      last_reset_edge = clock_edge;
      spl_stalled = 1'b0;
      clear_model();
      return;
    end
    reset_was_low = 1'b0;
    if (!reset_seen) return;

    // A stalled spill request holds until it is taken
    if (spl_stalled && (spl_valid !== 1'b1 || spl_data !== spl_held_data)) begin
      fail($sformatf("spill request %016h changed to %b %016h while stalled", spl_held_data, spl_valid, spl_data));
    end
    spl_stalled = spl_valid === 1'b1 && spl_ready !== 1'b1;
    spl_held_data = spl_data;

    spl_low_run = (spl_valid === 1'b0) ? spl_low_run + 1 : 0;
    if (sts_count >= HEAP_ENTRIES - 2) last_full_edge = clock_edge;
    if (spl_valid === 1'b1 && spl_ready !== 1'b1) stalls_since_op++;
    if (clock_edge - last_reset_edge >= 2) check_status(clock_edge);
    op_history = {op_history[0], 1'b0};

    check_response(clock_edge);
    if (spl_valid === 1'b1 && spl_ready === 1'b1) link_request(clock_edge);
    if (rfl_valid === 1'b1 && rfl_ready === 1'b1) refill_arrives(clock_edge);
    if (op_valid === 1'b1 && op_ready === 1'b1) op_arrives(clock_edge);
  endtask

  // Memory drive for the coming edge

  task automatic drive_memory();
    int ready_reads = 0;
    bit deliver;

    if (spill_hold) begin
      spl_ready = 1'b0;
    end else if (long_stalls) begin
      if (edge_count >= stall_end) begin
        stalled = !stalled;
        stall_end = edge_count + (stalled ? $urandom_range(150, 20) : $urandom_range(120, 20));
      end
      spl_ready = !stalled && !chance(spill_stall_percent);
    end else begin
      spl_ready = !chance(spill_stall_percent);
    end

    foreach (read_due[index]) if (read_due[index] <= edge_count + 1) ready_reads++;
    if (refill_bursts) begin
      if (!burst_open && read_word.size() > 0 && (ready_reads >= READ_LIMIT || edge_count + 1 - read_due[0] > 40)) begin
        burst_open = 1'b1;
      end
      if (read_word.size() == 0) burst_open = 1'b0;
    end

    // Hold refills for the directed phases, which deliver them with an extract or on release
    case (refill_mode)
      1: deliver = op_valid === 1'b1 && op_extract === 1'b1;
      2: deliver = refill_release;
      default: deliver = 1'b1;
    endcase
    refill_release = 1'b0;

    if (rst_n === 1'b1 && rfl_ready === 1'b1 && ready_reads > 0 && (!refill_bursts || burst_open) && deliver) begin
      rfl_valid = 1'b1;
      rfl_data = {$urandom, read_word[0]};
    end else begin
      rfl_valid = (rst_n !== 1'b1 && reset_junk) ? chance(50) : 1'b0;
      rfl_data = {$urandom, $urandom};
    end
  endtask

  // Op channel

  function automatic int next_key();
    case (key_style)
      1: begin
        key_toggle = !key_toggle;
        return key_toggle ? $urandom_range(255, 0) : $urandom_range(65535, 61440);
      end
      2: begin
        key_next = (key_next + $urandom_range(3, 0)) & 16'hffff;
        return key_next;
      end
      default: return $urandom_range(key_high, key_low);
    endcase
  endfunction

  function automatic int free_handle();
    int handle;
    do handle = $urandom_range(65535, 0); while (handle_used[handle]);
    return handle;
  endfunction

  task automatic offer_none();
    op_valid = 1'b0;
    op_extract = $urandom;
    op_key = $urandom;
    op_handle = $urandom;
    op_tag = $urandom;
  endtask

  task automatic offer_insert(int key);
    op_valid = 1'b1;
    op_extract = 1'b0;
    op_key = key;
    op_handle = free_handle();
    op_tag = $urandom;
  endtask

  task automatic offer_extract();
    op_valid = 1'b1;
    op_extract = 1'b1;
    op_key = $urandom;
    op_handle = $urandom;
    op_tag = $urandom;
  endtask

  // One clock cycle of the sequencer
  task automatic step();
    @(negedge clk);
    op_taken = op_valid === 1'b1 && op_taken_edge == edge_count;
    if (op_taken) offer_none();
  endtask

  task automatic idle(int cycles);
    offer_none();
    repeat (cycles) step();
  endtask

  // Wait until inserts are permitted, then hold the op until it is accepted
  task automatic send_insert(int key);
    longint start = edge_count;
    while (!insert_allowed(edge_count + 1) && !finished) begin
      step();
      if (edge_count - start > 2000) begin
        fail("sts_ins_ok stayed low for 2000 cycles");
        return;
      end
    end
    offer_insert(key);
    do step(); while (!op_taken && !finished);
  endtask

  // Hold an extract until it is accepted
  task automatic send_extract();
    offer_extract();
    do step(); while (!op_taken && !finished);
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) begin
      if (op_valid !== 1'b1 && chance(op_percent)) begin
        if (!chance(insert_percent)) offer_extract();
        else if (insert_allowed(edge_count + 1)) offer_insert(next_key());
        else if (extract_when_blocked) offer_extract();
      end
      step();
    end
    while (op_valid === 1'b1 && !finished) step();
  endtask

  // Inserts every cycle while permitted, until the tile and its buckets hold the target
  task automatic fill(int target);
    longint start = edge_count;
    while (total_entries() < target && !finished) begin
      if (op_valid !== 1'b1 && insert_allowed(edge_count + 1)) offer_insert(next_key());
      step();
      if (edge_count - start > 4 * target + 2000) begin
        fail($sformatf("fill to %0d stalled at %0d", target, total_entries()));
        return;
      end
    end
    while (op_valid === 1'b1 && !finished) step();
  endtask

  // Extract until every entry has come back, then settle
  task automatic drain(int percent);
    longint start = edge_count;
    int limit = total_entries() * (16 + latency_max + 3 * slow_read_percent + (refill_bursts ? 40 : 0)) + 4000;
    while ((total_entries() > 0 || response_due.size() > 0) && !finished) begin
      if (op_valid !== 1'b1 && total_entries() > 0 && chance(percent)) offer_extract();
      step();
      if (edge_count - start > limit) begin
        fail($sformatf("drain stalled with %0d held, %0d in buckets, %0d reads in flight",
                       held_count, stored_count, read_word.size()));
        return;
      end
    end
    idle(40);
    if (sts_count !== 8'd0) fail($sformatf("sts_count %0d after the drain", sts_count));
    if (sts_idle !== 1'b1) fail("sts_idle low after the drain");
    say($sformatf("drained in %0d cycles, %0d rsp_none so far", edge_count - start, none_returned));
  endtask

  task automatic apply_reset(int cycles, int shift, int mark);
    rst_n = 1'b0;
    cfg_bucket_shift = shift[3:0];
    cfg_refill_low = mark[6:0];
    refill_mark = mark_of(mark);
    offer_none();
    repeat (cycles) step();
    rst_n = 1'b1;
  endtask

  task automatic open_window();
    window_open = 1'b1;
    window_start = edge_count + 1;
    window_end = 64'h7fffffffffffffff;
    window_inserts = 0;
    window_served = 0;
    window_none = 0;
    window_spills = 0;
    window_refills = 0;
  endtask

  // Close the window and return its rate in operations per microsecond
  task automatic close_window(output real mops);
    longint length;
    window_open = 1'b0;
    window_end = edge_count + 1;
    length = window_end - window_start;
    repeat (LATENCY + 1) step();
    mops = (window_inserts + window_served) * 1000.0 / (length * period_ns);
    say($sformatf("window of %0d cycles: %0d inserts, %0d served, %0d rsp_none, %0d spills, %0d refill reads",
                  length, window_inserts, window_served, window_none, window_spills, window_refills));
  endtask

  task automatic set_memory(int stall_percent, int minimum, int maximum, int slow_percent);
    spill_stall_percent = stall_percent;
    latency_min = minimum;
    latency_max = maximum;
    slow_read_percent = slow_percent;
    long_stalls = 1'b0;
    stalled = 1'b0;
    spill_hold = 1'b0;
    refill_bursts = 1'b0;
    refill_mode = 0;
  endtask

  task automatic set_traffic(int op_chance, int insert_chance, int style, int low, int high);
    op_percent = op_chance;
    insert_percent = insert_chance;
    key_style = style;
    key_low = low;
    key_high = high;
  endtask

  // Ops spaced so that both banks are free for each one
  task automatic spaced_ops(int count, int cap);
    repeat (count) begin
      if (held_count == 0 || (held_count < cap && chance(insert_percent))) send_insert(next_key());
      else send_extract();
      idle(1);
    end
  endtask

  // Directed phases

  // Tie rules at equal bank counts
  task automatic tie_rules();
    int keys [4] = '{1, 5, 100, 50};
    set_memory(0, 2, 6, 0);
    apply_reset(2, 12, 96);
    idle(2);
    say("equal bank counts with one bank free");
    foreach (keys[index]) begin
      send_insert(keys[index]);
      idle(2);
    end

    // The third extract follows the second at once, so only the bank that served
    // the first is free. The counts are equal, so that bank must serve it with 100,
    // although 50 is held in the other bank.
    expect_result = '{1, 5, 100, 50};
    send_extract();
    idle(2);
    send_extract();
    send_extract();
    idle(2);
    send_extract();
    idle(8);
    need(expect_result.size() == 0, "responses to the directed extracts");
  endtask

  // An extract to empty heaps sees the refill buffer as it was when it issued
  task automatic buffer_answer();
    int first_key;
    longint first_edge;
    set_memory(0, 2, 4, 0);
    apply_reset(4, 12, 96);
    set_traffic(100, 100, 0, 0, 65535);
    fill(HEAP_ENTRIES + 40);
    idle(40);

    say("empty the heaps while the refill reads are held");
    refill_mode = 2;
    while (held_count > 0 && !finished) begin
      send_extract();
      idle(1);
    end
    idle(10);
    need(read_word.size() >= 2, "two refill reads held with the heaps empty");
    if (read_word.size() < 2) return;

    // The first refill arrives with an extract, which must return it. The second
    // arrives at the end of the next extract's issue cycle, too late for it.
    say("refill with an extract, then an extract just ahead of the next refill");
    first_key = read_word[0][31:16];
    expect_result = '{first_key, -1};
    refill_release = 1'b1;
    offer_extract();
    step();
    first_edge = op_taken_edge;
    offer_extract();
    step();
    if (op_taken_edge != first_edge + 1) fail("directed extracts not accepted on consecutive edges");
    refill_release = 1'b1;
    step();
    idle(8);
    need(expect_result.size() == 0, "responses to the directed extracts");
    refill_mode = 0;
    drain(100);
  endtask

  // Spaced extracts, each with a refill arriving as it is accepted, so that every
  // one carries a replacement and must still return the smallest entry held
  task automatic ordered_replacements(int shift, int heap_low, int heap_high, int spill_low, int spill_high);
    longint reads = refill_reads;
    set_memory(0, 2, 5, 0);
    apply_reset(4, shift, 127);
    set_traffic(100, 100, 0, heap_low, heap_high);
    fill(HEAP_ENTRIES);
    set_traffic(100, 100, 0, spill_low, spill_high);
    fill(HEAP_ENTRIES + 300);
    idle(40);
    say($sformatf("spaced extracts with replacement, heap keys %04h..%04h, spilled keys %04h..%04h",
                  heap_low, heap_high, spill_low, spill_high));
    refill_mode = 1;
    check_order = 1'b1;
    while (stored_count + read_word.size() > 0 && !finished) begin
      send_extract();
      idle(8);
    end
    check_order = 1'b0;
    refill_mode = 0;
    need(refill_reads - reads >= 300, "refill reads for every spilled entry");
    drain(100);
  endtask

  // A mark of 0 works as a mark of 1, so a refill read issues only once the heaps,
  // the refill buffer and the reads in flight are all empty. High keys are spilled
  // one at a time in falling order, so that the spill queue keeps their order and
  // the smallest key of each bucket is on top. The whole drain must then return
  // every key in rising order.
  task automatic mark_zero(int spilled);
    int keys [$];
    int limit;
    longint reads = refill_reads;
    longint start;
    set_memory(0, 2, 6, 0);
    apply_reset(4, 12, 0);
    idle(2);

    say($sformatf("cfg_refill_low 0: full heaps of low keys, then %0d high keys spilled", spilled));
    forbid_spill = 1'b1;
    set_traffic(100, 100, 0, 0, 16'h0fff);
    repeat (HEAP_ENTRIES) begin
      send_insert(next_key());
      idle(1);
    end
    idle(20);
    forbid_spill = 1'b0;
    repeat (spilled) keys.push_back($urandom_range(65535, 16'h1000));
    keys.rsort();
    foreach (keys[index]) begin
      send_insert(keys[index]);
      idle(1);
    end
    idle(40);
    need(stored_count == spilled && sts_count == HEAP_ENTRIES, "full heaps and every high key in the buckets");

    say("spaced extracts until the heaps are empty");
    check_single_refill = 1'b1;
    log_returns = 1'b1;
    returned_keys.delete();
    repeat (HEAP_ENTRIES) begin
      send_extract();
      idle(1);
    end
    idle(60);
    say($sformatf("heaps empty: sts_count %0d, %0d held, %0d in buckets", sts_count, held_count, stored_count));
    if (sts_count != 1 || held_count != 1 || stored_count != spilled - 1) begin
      fail($sformatf("refill with mark 0 brought in %0d entries, expected 1", held_count));
    end

    say("spaced extracts until the buckets are empty");
    start = edge_count;
    limit = 40 * spilled + 400;
    while ((total_entries() > 0 || response_due.size() > 0) && !finished) begin
      send_extract();
      idle(6);
      if (edge_count - start > limit) begin
        fail($sformatf("mark 0 drain stalled with %0d held and %0d in buckets", held_count, stored_count));
        break;
      end
    end
    check_single_refill = 1'b0;
    log_returns = 1'b0;

    if (refill_reads - reads != spilled) fail($sformatf("%0d refill reads for %0d spilled entries", refill_reads - reads, spilled));
    if (returned_keys.size() != HEAP_ENTRIES + spilled) begin
      fail($sformatf("%0d entries returned, %0d were inserted", returned_keys.size(), HEAP_ENTRIES + spilled));
    end
    for (int index = 1; index < returned_keys.size(); index++) begin
      if (returned_keys[index] < returned_keys[index - 1]) begin
        fail($sformatf("entry %0d returned key %04h after key %04h", index, returned_keys[index], returned_keys[index - 1]));
      end
    end
    say($sformatf("%0d entries returned in rising key order, %0d rsp_none so far", returned_keys.size(), none_returned));
    drain(100);
  endtask

  task automatic spaced_drain();
    while (held_count > 0 && !finished) begin
      send_extract();
      idle(1);
    end
    idle(8);
  endtask

  // Tests

  task automatic test_workload();
    real mops;
    set_memory(0, 2, 8, 0);
    set_traffic(100, 100, 0, 0, 65535);
    apply_reset(16, 12, 127);
    say("fill the heaps and 400 bucket entries");
    fill(HEAP_ENTRIES + 400);
    say($sformatf("filled: sts_count %0d, %0d in buckets", sts_count, stored_count));

    set_traffic(100, 50, 0, 0, 65535);
    service_floor = 64;
    check_spill_room = 1'b1;
    traffic(300);
    say("steady window, one op every cycle");
    open_window();
    traffic(6000);
    close_window(mops);
    $display("FIGURE mops %.1f", mops);
    if (mops < 850.0) fail($sformatf("workload mops %.1f below 850", mops));
    need(window_spills > 200, "spill traffic in the window");
    need(window_refills > 200, "refill traffic in the window");
    service_floor = SERVICE_OFF;
    check_spill_room = 1'b0;

    say("drain");
    drain(100);
  endtask

  task automatic test_periodic();
    real mops;
    set_memory(0, 2, 6, 0);
    apply_reset(4, $urandom_range(12, 8), 96);
    idle(2);

    say("exact order, one op every other cycle, wide keys");
    check_order = 1'b1;
    forbid_spill = 1'b1;
    set_traffic(100, 55, 0, 0, 65535);
    spaced_ops(600, 100);
    say("exact order, narrow keys with repeats");
    set_traffic(100, 50, 0, 1000, 1031);
    spaced_ops(600, 100);
    spaced_drain();
    say("exact order, deep heaps, keys within 512");
    set_traffic(100, 60, 0, 512, 1023);
    spaced_ops(1500, 120);
    spaced_drain();
    check_order = 1'b0;

    say("both banks at 32, then insert and extract alternately");
    set_traffic(100, 100, 0, 0, 65535);
    repeat (64) begin
      send_insert(next_key());
      idle(1);
    end
    idle(8);
    service_floor = 1;
    open_window();
    for (int index = 0; index < 2000; index++) begin
      if (index % 2 == 0) send_insert(next_key());
      else send_extract();
    end
    close_window(mops);
    say($sformatf("periodic mops %.1f", mops));
    if (mops < 850.0) fail($sformatf("periodic pattern mops %.1f below 850", mops));

    say("extract and insert alternately, ascending keys");
    set_traffic(100, 100, 2, 0, 65535);
    open_window();
    for (int index = 0; index < 2000; index++) begin
      if (index % 2 == 0) send_extract();
      else send_insert(next_key());
    end
    close_window(mops);
    say($sformatf("periodic mops %.1f", mops));
    if (mops < 850.0) fail($sformatf("periodic pattern mops %.1f below 850", mops));
    service_floor = SERVICE_OFF;
    forbid_spill = 1'b0;
    drain(100);
  endtask

  task automatic test_refill();
    real mops;
    longint returned;
    set_memory(0, 3, 10, 0);
    set_traffic(100, 100, 0, 0, 65535);
    apply_reset(4, 11, 127);
    fill(HEAP_ENTRIES + 300);
    idle(40);

    say("extract every cycle, refills returning in bursts of four");
    refill_bursts = 1'b1;
    service_floor = 64;
    returned = refills_returned;
    set_traffic(100, 0, 0, 0, 65535);
    open_window();
    traffic(400);
    close_window(mops);
    say($sformatf("%0d refills returned during the extracts", refills_returned - returned));
    need(refills_returned - returned >= 100, "refills returning during sustained extracts");

    say("insert and extract at one op a cycle, refills in bursts");
    set_traffic(100, 50, 0, 0, 65535);
    returned = refills_returned;
    traffic(200);
    open_window();
    traffic(1500);
    close_window(mops);
    say($sformatf("refill mops %.1f, %0d refills returned", mops, refills_returned - returned));
    if (mops < 850.0) fail($sformatf("mops %.1f below 850 with refills returning", mops));
    service_floor = SERVICE_OFF;
    refill_bursts = 1'b0;

    say("drain with slow memory");
    set_memory(10, 30, 120, 0);
    drain(100);
    need(none_with_buckets > 0, "rsp_none while buckets held entries");

    ordered_replacements(12, 0, 65535, 0, 65535);
    ordered_replacements(13, 16'h4000, 16'hffff, 16'h4000, 16'h7fff);
  endtask

  task automatic test_mark();
    int marks [2] = '{100, 127};
    foreach (marks[index]) begin
      set_memory(5, 2, 12, 0);
      apply_reset(4, 12, marks[index]);
      say($sformatf("cfg_refill_low %0d: low keys in one bank, high keys in the other", marks[index]));
      set_traffic(100, 100, 1, 0, 65535);
      repeat (HEAP_ENTRIES) begin
        send_insert(next_key());
        idle(1);
      end
      set_traffic(100, 100, 0, 16'h2000, 16'hdfff);
      fill(HEAP_ENTRIES + 250);
      idle(60);
      for (int round = 0; round < 10; round++) begin
        repeat ($urandom_range(50, 20)) begin
          send_extract();
          idle(1);
        end
        idle(70);
        set_traffic(100, 100, round % 2, 16'h1000, 16'hefff);
        repeat ($urandom_range(60, 10)) send_insert(next_key());
        idle(70);
      end
      say($sformatf("largest settled sts_count %0d", max_quiet_count));
      drain(100);
    end

    say("cfg_refill_low 126: heaps full and a full refill buffer");
    set_memory(0, 3, 6, 0);
    apply_reset(4, 12, 126);
    set_traffic(100, 100, 0, 0, 65535);
    fill(HEAP_ENTRIES + 80);
    idle(60);
    max_quiet_count = 0;
    for (int round = 0; round < 3; round++) begin
      repeat (8) send_extract();
      repeat (16) send_insert(next_key());
      idle(40);
      say($sformatf("settled sts_count %0d, held %0d", sts_count, held_count));
    end
    need(max_quiet_count >= 128, "a settled sts_count of 128 or more");
    drain(100);
  endtask

  task automatic test_drain();
    set_memory(10, 30, 120, 0);
    set_traffic(100, 100, 0, 0, 65535);
    apply_reset(4, 11, 96);
    fill(HEAP_ENTRIES + 150);
    idle(20);
    say("drain heaps and buckets with slow memory");
    drain(100);
    need(none_with_buckets > 0, "rsp_none while buckets held entries");

    say("cfg_refill_low 1: five extracts at a time against 40 bucket entries");
    set_memory(0, 20, 60, 0);
    apply_reset(4, 11, 1);
    fill(HEAP_ENTRIES + 40);
    idle(20);
    none_with_buckets = 0;
    while (total_entries() > 0 && !finished) begin
      repeat (5) send_extract();
      idle($urandom_range(30, 0));
    end
    idle(20);
    need(none_with_buckets > 0, "rsp_none while buckets held entries");
    drain(100);

    buffer_answer();
    mark_zero(40);
  endtask

  task automatic test_store();
    int free_slots;
    bit fell = 1'b0;
    set_memory(0, 1, 2, 0);
    apply_reset(4, 8, 96);

    say("fill bucket 3 and overflow upwards");
    set_traffic(100, 100, 0, 768, 1023);
    fill(HEAP_ENTRIES + SLOTS + 40);
    idle(30);
    need(bucket_fill[3] == SLOTS && bucket_fill[4] == 40, "bucket 3 full and 40 entries in bucket 4");

    say("fill bucket 15 and overflow downwards");
    set_traffic(100, 100, 0, 15 << 8, 65535);
    fill(HEAP_ENTRIES + 2 * SLOTS + 80);
    idle(30);
    need(bucket_fill[15] == SLOTS && bucket_fill[14] == 40, "bucket 15 full and 40 entries in bucket 14");
    need(overflow_up > 0 && overflow_down > 0, "spills to a bucket above and below the preferred one");

    say("fill the whole store");
    set_traffic(100, 100, 0, 0, 65535);
    fill(HEAP_ENTRIES + STORE_SLOTS - 40);
    idle(30);
    say($sformatf("%0d free slots, one insert at a time", STORE_SLOTS - stored_count));
    while (!fell && !finished) begin
      if (sts_ins_ok !== 1'b1) begin
        fell = 1'b1;
      end else begin
        send_insert(next_key());
        idle(20);
      end
    end
    free_slots = STORE_SLOTS - stored_count;
    say($sformatf("sts_ins_ok low with %0d free slots", free_slots));
    if (free_slots != SLOT_RESERVE) fail($sformatf("sts_ins_ok fell at %0d free slots", free_slots));

    say("extracts served from a full store");
    service_floor = 64;
    repeat (40) send_extract();
    idle(20);
    service_floor = SERVICE_OFF;
    say("drain the store");
    drain(100);
  endtask

  task automatic test_starve();
    tie_rules();
    set_memory(0, 2, 6, 0);
    apply_reset(4, 12, 96);
    idle(2);
    say("low and high keys alternately, so each bank holds one kind");
    check_order = 1'b1;
    set_traffic(100, 100, 1, 0, 65535);
    repeat (40) begin
      send_insert(next_key());
      idle(1);
    end
    repeat (20) begin
      send_extract();
      idle(1);
    end
    idle(8);
    check_order = 1'b0;

    say("extract every cycle with one bank empty");
    none_while_held = 0;
    repeat (30) begin
      offer_extract();
      step();
    end
    idle(8);
    say($sformatf("%0d rsp_none while the tile held entries", none_while_held));
    need(none_while_held > 0, "rsp_none with one bank empty");

    say("one op a cycle, low and high keys alternately");
    set_memory(10, 2, 20, 0);
    set_traffic(100, 50, 1, 0, 65535);
    traffic(1500);
    set_traffic(100, 60, 1, 0, 65535);
    traffic(1000);
    drain(100);
  endtask

  task automatic stall_round(int reaction, int insert_chance);
    int falls;
    set_traffic(100, 100, 0, 0, 65535);
    fill(HEAP_ENTRIES + stored_count + read_word.size() + 2);
    idle(20);
    falls = ins_ok_falls;
    insert_reaction = reaction;
    spill_hold = 1'b1;
    check_queue_rule = 1'b1;
    set_traffic(100, insert_chance, 0, 0, 65535);
    extract_when_blocked = 1'b0;
    traffic(60);
    extract_when_blocked = 1'b1;
    idle(15);
    set_traffic(100, 0, 0, 0, 65535);
    traffic(25);
    spill_hold = 1'b0;
    check_queue_rule = 1'b0;
    need(ins_ok_falls > falls, "sts_ins_ok falling during the stall");
    say($sformatf("stall with reaction %0d: %0d spills queued at most", reaction, max_queue_seen));
    set_traffic(100, 50, 0, 0, 65535);
    traffic(100);
    idle(30);
  endtask

  task automatic test_stall();
    set_memory(0, 2, 8, 0);
    apply_reset(4, 12, 60);
    set_traffic(100, 100, 0, 0, 65535);
    fill(HEAP_ENTRIES + 20);
    idle(20);
    say("spl_ready low for 100 cycles with full heaps");
    stall_round(8, 100);
    stall_round(8, 80);
    stall_round(4, 100);
    stall_round(0, 100);
    need(max_queue_seen >= QUEUE_MARK, "eight spills queued");

    say("long spill stalls and slow refills");
    set_memory(20, 2, 20, 10);
    long_stalls = 1'b1;
    apply_reset(2, $urandom_range(13, 9), $urandom_range(127, 40));
    set_traffic(80, 55, 0, 0, 65535);
    for (int round = 0; round < 6; round++) begin
      insert_reaction = $urandom_range(8, 0);
      traffic(500);
    end
    long_stalls = 1'b0;
    insert_reaction = 8;
    drain(100);
  endtask

  task automatic test_reset();
    int reads_at_reset = 0;
    int spills_at_reset = 0;
    int responses_at_reset = 0;
    int length;
    say("minimum reset from power-up");
    set_memory(10, 2, 30, 10);
    reset_junk = 1'b1;
    apply_reset(1, $urandom_range(15, 8), $urandom_range(127, 1));
    for (int round = 0; round < 14; round++) begin
      set_traffic(100, 100, 0, 0, 65535);
      if (round % 3 == 2) begin
        // Refill reads still in flight when the reset comes
        set_memory(10, 30, 80, 0);
        fill(HEAP_ENTRIES + $urandom_range(80, 20));
        repeat ($urandom_range(8, 2)) send_extract();
        repeat (200) if (read_word.size() == 0) step();
      end else begin
        set_memory(10, 2, 30, 10);
        if (round % 2 == 1) fill(HEAP_ENTRIES + $urandom_range(80, 10));
        set_traffic($urandom_range(100, 50), $urandom_range(80, 45), 0, 0, 65535);
        traffic($urandom_range(300, 20));
      end
      if (read_word.size() > 0) reads_at_reset++;
      if (spl_valid === 1'b1) spills_at_reset++;
      if (response_due.size() > 0) responses_at_reset++;
      length = (round % 3 == 0) ? 1 : $urandom_range(16, 1);
      say($sformatf("reset for %0d cycles with %0d held, %0d in buckets, %0d reads in flight",
                    length, held_count, stored_count, read_word.size()));
      rst_n = 1'b0;
      cfg_bucket_shift = $urandom_range(15, 6);
      cfg_refill_low = (round % 3 == 1) ? 7'd127 : 7'($urandom_range(127, 1));
      refill_mark = mark_of(cfg_refill_low);
      repeat (length) begin
        op_valid = $urandom;
        op_extract = $urandom;
        op_key = $urandom;
        op_handle = $urandom;
        op_tag = $urandom;
        step();
      end
      rst_n = 1'b1;

      // Op in the first cycle after reset
      if (round % 2 == 0) send_insert(next_key());
      else send_extract();
      if (op_taken_edge != last_reset_edge + 2) begin
        fail($sformatf("op offered after reset accepted at edge %0d, reset ended at edge %0d",
                       op_taken_edge, last_reset_edge));
      end
    end
    need(reads_at_reset > 0, "reset with refill reads in flight");
    need(spills_at_reset > 0, "reset with a spill request waiting");
    need(responses_at_reset > 0, "reset with responses pending");
    reset_junk = 1'b0;
    traffic(200);
    drain(100);
  endtask

  task automatic test_random();
    for (int episode = 0; episode < 3; episode++) begin
      set_memory($urandom_range(40, 0), $urandom_range(4, 1), $urandom_range(40, 5), $urandom_range(10, 0));
      long_stalls = chance(30);
      apply_reset($urandom_range(16, 1), $urandom_range(15, 0), $urandom_range(127, 1));
      refill_bursts = refill_mark >= 16 && chance(30);
      say($sformatf("episode %0d: shift %0d, refill mark %0d, spill stalls %0d%%, latency %0d..%0d",
                    episode, cfg_bucket_shift, cfg_refill_low, spill_stall_percent, latency_min, latency_max));
      for (int round = 0; round < 5; round++) begin
        insert_reaction = $urandom_range(8, 0);
        set_traffic($urandom_range(100, 30), $urandom_range(75, 40), $urandom_range(2, 0),
                    $urandom_range(32767, 0), $urandom_range(65535, 32768));
        traffic($urandom_range(800, 200));
        if (chance(40)) idle($urandom_range(80, 10));
      end
      insert_reaction = 8;
      drain($urandom_range(100, 50));
    end
  endtask

  // Score each rising edge with the values the DUT samples
  always @(posedge clk) begin
    if (trace) begin
      $display("[%0d] trace: rst_n %b op %b%b ready %b ins_ok %b count %0d held %0d spl %b%b rfl %b%b rsp %b%b",
               edge_count + 1, rst_n, op_valid, op_extract, op_ready, sts_ins_ok, sts_count, held_count,
               spl_valid, spl_ready, rfl_valid, rfl_ready, rsp_valid, rsp_none);
    end
    score_edge();
  end

  // Drive the links a quarter period after the falling edge. The sequencer sets rst_n
  // on the falling edge, and the memory must see it before deciding rfl_valid.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    drive_memory();
    scan_in = $urandom;
  end

  // Clock and test selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("pqs_tile_tb: test %0s, seed %0d, period %.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    offer_none();

    case (test_name)
      "workload": test_workload();
      "periodic": test_periodic();
      "refill":   test_refill();
      "mark":     test_mark();
      "drain":    test_drain();
      "store":    test_store();
      "starve":   test_starve();
      "stall":    test_stall();
      "reset":    test_reset();
      "random":   test_random();
      default:    fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_bench();
  end

endmodule
