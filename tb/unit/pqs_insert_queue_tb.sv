// Insert queue and dispatcher unit testbench

`timescale 1ns / 1ps

module pqs_insert_queue_tb;

  localparam int STREAMS = 4;
  localparam int TILES = 8;
  localparam int DEPTH = 8;
  localparam int MARK = 4;
  localparam int SKID_DEPTH = 2;
  localparam int CREDITS = 16;
  localparam int RESPONSE_DELAY = 9;
  localparam int WRITE_TO_CHOICE_BOUND = 16;
  localparam int READY_LOW_BOUND = 7;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 200000;

  // Traffic patterns
  localparam int PATTERN_UNIFORM = 0;
  localparam int PATTERN_HOT = 1;
  localparam int PATTERN_OWN = 2;
  localparam int PATTERN_PAIR = 3;

  // Status fields
  localparam int STATUS_OP_READY = 10;
  localparam int STATUS_INS_OK = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [3:0] head_valid;
  logic [3:0][2:0] head_tile;
  logic [3:0][31:0] head_entry;
  logic [3:0] head_write;
  logic [7:0] take;
  logic [7:0][31:0] oldest;
  logic [7:0] holding;
  logic [7:0] at_mark;
  logic empty;
  logic extract_open;
  logic [3:0] has_credit;
  logic [3:0] dispatch;
  logic [7:0][11:0] status;
  logic [7:0] response_seen;
  logic [7:0] op_valid;
  logic [7:0][34:0] op;
  logic idle;

  pqs_insert_queues u_queues (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .head_valid (head_valid),
    .head_tile  (head_tile),
    .head_entry (head_entry),
    .head_write (head_write),
    .take       (take),
    .oldest     (oldest),
    .holding    (holding),
    .at_mark    (at_mark),
    .empty      (empty)
  );

  pqs_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .extract_open  (extract_open),
    .holding       (holding),
    .at_mark       (at_mark),
    .oldest        (oldest),
    .take          (take),
    .has_credit    (has_credit),
    .dispatch      (dispatch),
    .status        (status),
    .response_seen (response_seen),
    .op_valid      (op_valid),
    .op            (op),
    .idle          (idle)
  );

  real period_ns = 1.176;
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;
  bit in_reset = 1;

  // Stimulus settings of the running phase
  string phase_name = "reset";
  int pattern = PATTERN_UNIFORM;
  int pattern_tile = 0;
  int offer_percent = 100;
  bit sources_on = 0;
  int status_dip_percent = 0;
  int count_low = 0;
  int count_high = 130;
  int count_fixed [TILES] = '{default: -1};
  bit sinks_open = 1;
  int credit_delay_low = 12;
  int credit_delay_high = 40;
  int close_percent = 0;
  bit bounds_on = 0;
  int held_tile = -1;

  // Sources and skid buffers
  bit offer_valid [STREAMS];
  logic [2:0] offer_tile [STREAMS];
  logic [31:0] offer_entry [STREAMS];
  logic [2:0] skid_tile [STREAMS][$];
  logic [31:0] skid_entry [STREAMS][$];
  int next_number [STREAMS][TILES];
  int expected_number [STREAMS][TILES];
  int sent [STREAMS][TILES];
  int arrived [STREAMS][TILES];

  // Queue model
  logic [31:0] queue_entry [TILES][$];
  longint queue_written [TILES][$];
  logic [3:0] write_pointers [TILES];

  // Dispatcher model
  bit deferred [TILES];
  bit room [TILES];
  int outstanding [TILES];
  longint response_due [$];
  int response_tile [$];
  int credits [STREAMS];
  int credits_held [STREAMS];
  longint credit_due [$];
  int credit_stream [$];
  longint status_high_since [TILES];

  // Applied inputs of the cycle
  logic [7:0][11:0] status_drive;
  logic [7:0] response_drive;
  int count_walk [TILES];
  int closed_left = 0;

  // Outcome of the last checked cycle, applied at the next edge
  bit checked_valid = 0;
  logic [3:0] last_write;
  logic [7:0] last_take;
  logic [3:0] last_dispatch;
  bit last_can_insert [TILES];
  int last_count [TILES];
  logic [7:0] last_response;
  logic [31:0] last_popped [TILES];
  bit last_match [8][4];
  int last_pairing [8][4][TILES];
  bit last_accept [STREAMS];

  // Figures
  int ready_low_run [STREAMS];
  int longest_ready_low = 0;
  int longest_ready_low_free = 0;
  int longest_wait = 0;
  int longest_wait_free = 0;
  int longest_gap = 0;
  longint last_accept_cycle [STREAMS];
  longint inserts_taken = 0;
  longint extracts_given = 0;
  longint phase_inserts = 0;
  longint phase_extracts = 0;
  longint phase_accepts = 0;
  int tile_extracts [TILES];
  int stream_extracts [STREAMS];

  // Coverage of the cases the plan names
  int seen_four_writes = 0;
  int seen_full_queue = 0;
  int seen_mark = 0;
  int seen_deferred = 0;
  int seen_forced = 0;
  int seen_yield = 0;
  int seen_few_open = 0;
  int seen_held_by_status = 0;

  // Reports

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, phase_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void need(input bit condition, input string what);
    if (!condition) fail({"not reached: ", what});
  endfunction

  function automatic string bits8(input bit values [TILES]);
    string text;
    text = "";
    for (int tile = TILES - 1; tile >= 0; tile--) text = {text, values[tile] ? "1" : "0"};
    return text;
  endfunction

  // Clock
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Model reset, as a core reset drops the skid buffers and the queues

  function automatic void model_reset();
    for (int stream = 0; stream < STREAMS; stream++) begin
      offer_valid[stream] = 0;
      skid_tile[stream].delete();
      skid_entry[stream].delete();
      credits[stream] = CREDITS;
      credits_held[stream] = 0;
      ready_low_run[stream] = 0;
      last_accept_cycle[stream] = cycle;
      for (int tile = 0; tile < TILES; tile++) begin
        next_number[stream][tile] = 0;
        expected_number[stream][tile] = 0;
        sent[stream][tile] = 0;
        arrived[stream][tile] = 0;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      queue_entry[tile].delete();
      queue_written[tile].delete();
      write_pointers[tile] = 4'b1111;
      deferred[tile] = 0;
      room[tile] = 0;
      outstanding[tile] = 0;
      status_high_since[tile] = cycle;
    end
    response_due.delete();
    response_tile.delete();
    credit_due.delete();
    credit_stream.delete();
    checked_valid = 0;
  endfunction

  // Sources

  function automatic int pick_tile(input int stream);
    case (pattern)
      PATTERN_HOT: return pattern_tile;
      PATTERN_OWN: return (pattern_tile + 2 * stream) % TILES;
      PATTERN_PAIR: return (pattern_tile + $urandom_range(1)) % TILES;
      default: return $urandom_range(TILES - 1);
    endcase
  endfunction

  // The handle carries the stream and the item's number among the stream's items for its tile
  function automatic void offer_items();
    int tile;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (offer_valid[stream] || !sources_on || $urandom_range(99) >= offer_percent) continue;
      tile = pick_tile(stream);
      offer_valid[stream] = 1;
      offer_tile[stream] = 3'(tile);
      offer_entry[stream] = {16'($urandom), 2'(stream), 14'(next_number[stream][tile])};
      next_number[stream][tile]++;
      sent[stream][tile]++;
    end
  endfunction

  // Status, credits and responses

  function automatic void drive_status();
    bit ins_ok;
    bit op_ready;
    for (int tile = 0; tile < TILES; tile++) begin
      ins_ok = status_drive[tile][STATUS_INS_OK];
      op_ready = status_drive[tile][STATUS_OP_READY];

      // Flip now and then, and return to high sooner than leaving it
      if (status_dip_percent == 0) begin
        ins_ok = 1;
        op_ready = 1;
      end else begin
        if ($urandom_range(999) < 10 * status_dip_percent) ins_ok = ~ins_ok;
        if ($urandom_range(999) < 3 * status_dip_percent) op_ready = ~op_ready;
        if (!ins_ok && $urandom_range(99) < 15) ins_ok = 1;
        if (!op_ready && $urandom_range(99) < 30) op_ready = 1;
      end
      if (tile == held_tile) ins_ok = 0;
      if (count_fixed[tile] >= 0) begin
        count_walk[tile] = count_fixed[tile];
      end else begin
        count_walk[tile] += $urandom_range(4) - 2;
        if (count_walk[tile] < count_low) count_walk[tile] = count_low;
        if (count_walk[tile] > count_high) count_walk[tile] = count_high;
      end
      // Pack rfl_ready, op_ready, sts_idle, sts_ins_ok and sts_count
      status_drive[tile] = {$urandom_range(99) < 95 ? 1'b1 : 1'b0, op_ready, 1'($urandom_range(1)), ins_ok, 8'(count_walk[tile])};
      if (!(ins_ok && op_ready)) status_high_since[tile] = cycle + 1;
    end
  endfunction

  function automatic void drive_responses();
    response_drive = '0;
    while (response_due.size() != 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      response_drive[response_tile.pop_front()] = 1'b1;
    end
    while (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits[credit_stream.pop_front()]++;
    end
  endfunction

  // Insert the due cycle in order
  function automatic void schedule_credit(input int stream, input longint due);
    int index;
    index = credit_due.size();
    while (index > 0 && credit_due[index - 1] > due) index--;
    credit_due.insert(index, due);
    credit_stream.insert(index, stream);
  endfunction

  // Return the credits that closed sinks kept
  function automatic void open_sinks();
    sinks_open = 1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int index = 0; index < credits_held[stream]; index++) schedule_credit(stream, cycle + $urandom_range(20, 1));
      credits_held[stream] = 0;
    end
  endfunction

  // Ranking and pairing for one pointer pair, by rules 3 to 5

  function automatic void choose(input int tile_pointer, input int stream_pointer, input bit open [TILES], input int group [TILES],
                                 input logic [3:0] credit_mask, output int pairing [TILES], output logic [3:0] streams_given);
    int ranked [TILES];
    int ranked_count;
    int stream_order [STREAMS];
    int stream_count;
    int tile;
    int stream;
    ranked_count = 0;
    for (int level = 0; level < 3; level++)
      for (int step = 0; step < TILES; step++) begin
        tile = (tile_pointer + step) % TILES;
        if (open[tile] && group[tile] == level) ranked[ranked_count++] = tile;
      end
    stream_count = 0;
    for (int step = 0; step < STREAMS; step++) begin
      stream = (stream_pointer + step) % STREAMS;
      if (credit_mask[stream]) stream_order[stream_count++] = stream;
    end
    for (int index = 0; index < TILES; index++) pairing[index] = -1;
    streams_given = '0;
    for (int index = 0; index < ranked_count && index < stream_count; index++) begin
      pairing[ranked[index]] = stream_order[index];
      streams_given[stream_order[index]] = 1'b1;
    end
  endfunction

  // Apply the outcome of the cycle before, with the registered ops it produced

  function automatic void commit();
    bit given [TILES];
    int tag;
    bit any_match;
    logic [15:0] handle;
    int stream;
    int number;
    int outstanding_next;

    if (!checked_valid) return;

    // Registered ops against the choice
    for (int tile = 0; tile < TILES; tile++) given[tile] = op_valid[tile] && op[tile][34];
    any_match = 0;
    for (int tile_pointer = 0; tile_pointer < TILES; tile_pointer++)
      for (int stream_pointer = 0; stream_pointer < STREAMS; stream_pointer++) begin
        if (!last_match[tile_pointer][stream_pointer]) continue;
        last_match[tile_pointer][stream_pointer] = 1;
        for (int tile = 0; tile < TILES; tile++) begin
          tag = int'(op[tile][33:32]);
          if (given[tile] != (last_pairing[tile_pointer][stream_pointer][tile] >= 0)
              || (given[tile] && tag != last_pairing[tile_pointer][stream_pointer][tile]))
            last_match[tile_pointer][stream_pointer] = 0;
        end
        any_match |= last_match[tile_pointer][stream_pointer];
      end
    if (!any_match) begin
      string text;
      text = "";
      for (int tile = 0; tile < TILES; tile++)
        if (op_valid[tile]) text = {text, $sformatf(" tile %0d %s tag %0d;", tile, op[tile][34] ? "extract" : "insert", op[tile][33:32])};
      fail($sformatf("ops do not pair the ranked tiles with the streams in any rotation:%s dispatch %b, take %b", text, last_dispatch, last_take));
    end

    for (int tile = 0; tile < TILES; tile++) begin
      if (op_valid[tile] !== (last_take[tile] | given[tile]))
        fail($sformatf("tile %0d: op_valid %b after take %b and extract %b", tile, op_valid[tile], last_take[tile], given[tile]));

      // Inserts carry the oldest entry, in each stream's order for the tile
      if (last_take[tile] && op_valid[tile] && !op[tile][34]) begin
        if (op[tile][31:0] !== last_popped[tile])
          fail($sformatf("tile %0d: insert op carries %h, the oldest queued entry was %h", tile, op[tile][31:0], last_popped[tile]));
        handle = op[tile][15:0];
        stream = int'(handle[15:14]);
        number = int'(handle[13:0]);
        if (number != (expected_number[stream][tile] & 16'h3fff))
          fail($sformatf("tile %0d: ins%0d item %0d arrived, expected item %0d", tile, stream, number, expected_number[stream][tile]));
        expected_number[stream][tile] = number + 1;
        arrived[stream][tile]++;
        inserts_taken++;
        phase_inserts++;
      end

      // Deferral and room flags, decided at the edge for the outcome of the cycle
      if (given[tile]) begin
        extracts_given++;
        phase_extracts++;
        tile_extracts[tile]++;
        stream_extracts[op[tile][33:32]]++;
        response_due.push_back(cycle - 1 + RESPONSE_DELAY);
        response_tile.push_back(tile);
      end
      deferred[tile] = given[tile] && last_can_insert[tile];
      outstanding_next = outstanding[tile] + int'(given[tile]) - int'(last_response[tile]);
      if (outstanding_next < 0) fail($sformatf("tile %0d: response with no extract outstanding", tile));
      room[tile] = last_count[tile] > outstanding_next;
      outstanding[tile] = outstanding_next;
    end

    // Dispatched streams take a credit
    for (int stream_index = 0; stream_index < STREAMS; stream_index++)
      if (last_dispatch[stream_index]) begin
        credits[stream_index]--;
        if (credits[stream_index] < 0) fail($sformatf("ext%0d dispatched with no credit", stream_index));
        if (sinks_open) schedule_credit(stream_index, cycle + $urandom_range(credit_delay_high, credit_delay_low));
        else credits_held[stream_index]++;
      end

    // Skid buffers and queues
    for (int tile = 0; tile < TILES; tile++)
      if (last_take[tile]) begin
        void'(queue_entry[tile].pop_front());
        void'(queue_written[tile].pop_front());
      end
    for (int stream_index = 0; stream_index < STREAMS; stream_index++) begin
      if (last_write[stream_index]) begin
        queue_entry[skid_tile[stream_index][0]].push_back(skid_entry[stream_index][0]);
        queue_written[skid_tile[stream_index][0]].push_back(cycle - 1);
        void'(skid_tile[stream_index].pop_front());
        void'(skid_entry[stream_index].pop_front());
      end
      if (last_accept[stream_index]) begin
        skid_tile[stream_index].push_back(offer_tile[stream_index]);
        skid_entry[stream_index].push_back(offer_entry[stream_index]);
        offer_valid[stream_index] = 0;
        phase_accepts++;
        if (cycle - last_accept_cycle[stream_index] > longest_gap) longest_gap = int'(cycle - last_accept_cycle[stream_index]);
        last_accept_cycle[stream_index] = cycle;
      end
    end
    checked_valid = 0;
  endfunction

  // Check the cycle's outputs against the model

  function automatic void check_cycle();
    bit can_insert [TILES];
    bit open [TILES];
    int group [TILES];
    int count [TILES];
    bit ins_ok;
    bit op_ready;
    int requests [$];
    int written;
    logic [3:0] pointers;
    int winners [$];
    int room_left;
    bit explained;
    int pairing [TILES];
    logic [3:0] streams_given;
    bit any_match;
    int open_count;
    int wait_cycles;
    bit free_run;
    int found;
    logic [31:0] moved_entry;
    longint moved_written;

    // Queue state at the start of the cycle. Entries written in one cycle may stand in any order,
    // so the oldest may be any entry of the earliest write, which then moves to the front.
    for (int tile = 0; tile < TILES; tile++) begin
      count[tile] = queue_entry[tile].size();
      if (holding[tile] !== (count[tile] >= 1)) fail($sformatf("tile %0d: holding %b with %0d queued", tile, holding[tile], count[tile]));
      if (at_mark[tile] !== (count[tile] >= MARK)) fail($sformatf("tile %0d: at_mark %b with %0d queued", tile, at_mark[tile], count[tile]));
      if (count[tile] >= 1) begin
        found = -1;
        for (int index = 0; index < count[tile] && queue_written[tile][index] == queue_written[tile][0]; index++)
          if (found < 0 && oldest[tile] === queue_entry[tile][index]) found = index;
        if (found < 0) begin
          fail($sformatf("tile %0d: oldest %h, expected %h or another entry written in cycle %0d", tile, oldest[tile],
                         queue_entry[tile][0], queue_written[tile][0]));
        end else if (found > 0) begin
          moved_entry = queue_entry[tile][found];
          moved_written = queue_written[tile][found];
          queue_entry[tile].delete(found);
          queue_written[tile].delete(found);
          queue_entry[tile].push_front(moved_entry);
          queue_written[tile].push_front(moved_written);
        end
      end
      if (count[tile] == DEPTH) seen_full_queue++;
      if (count[tile] >= MARK) seen_mark++;
    end
    if (empty !== (count.sum() == 0)) fail($sformatf("empty %b with %0d queued", empty, count.sum()));

    // Writes, with room counted at the start of the cycle and round-robin from the last writer
    for (int tile = 0; tile < TILES; tile++) begin
      requests.delete();
      for (int stream = 0; stream < STREAMS; stream++)
        if (head_valid[stream] && head_tile[stream] == 3'(tile)) requests.push_back(stream);
      written = 0;
      foreach (requests[index]) written += int'(head_write[requests[index]] === 1'b1);
      if (written > DEPTH - count[tile])
        fail($sformatf("tile %0d: %0d writes with %0d free entries", tile, written, DEPTH - count[tile]));
      if (written == 4) seen_four_writes++;

      // Keep every last writer that explains the writes
      pointers = '0;
      for (int pointer = 0; pointer < STREAMS; pointer++) begin
        if (!write_pointers[tile][pointer]) continue;
        winners.delete();
        room_left = DEPTH - count[tile];
        for (int step = 1; step <= STREAMS; step++)
          if (room_left > 0 && ((pointer + step) % STREAMS) inside {requests}) begin
            winners.push_back((pointer + step) % STREAMS);
            room_left--;
          end
        explained = winners.size() == written;
        foreach (winners[index]) explained &= head_write[winners[index]] === 1'b1;
        if (explained) pointers[(winners.size() != 0) ? winners[winners.size() - 1] : pointer] = 1'b1;
      end
      if (pointers == '0) begin
        string text;
        text = "";
        foreach (requests[index]) text = {text, $sformatf(" ins%0d%s", requests[index], head_write[requests[index]] ? "+" : "-")};
        fail($sformatf("tile %0d: writes%s do not follow round-robin from any last writer in %b with %0d queued",
                       tile, text, write_pointers[tile], count[tile]));
        pointers = 4'b1111;
      end
      write_pointers[tile] = pointers;
    end
    for (int stream = 0; stream < STREAMS; stream++)
      if (head_write[stream] === 1'b1 && !head_valid[stream]) fail($sformatf("head_write[%0d] with no head", stream));

    // Rules 1 to 3 from the flags and the relay's status
    open_count = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      ins_ok = status[tile][STATUS_INS_OK];
      op_ready = status[tile][STATUS_OP_READY];
      can_insert[tile] = count[tile] >= 1 && ins_ok && op_ready;
      open[tile] = extract_open && op_ready && room[tile] && !(deferred[tile] && can_insert[tile]);
      group[tile] = !can_insert[tile] ? 0 : (count[tile] < MARK ? 1 : 2);
      open_count += int'(open[tile]);
      if (count[tile] >= 1 && !ins_ok) seen_held_by_status++;
      if (deferred[tile] && can_insert[tile] && extract_open && op_ready && room[tile]) seen_forced++;
    end
    if (extract_open && open_count < 4) seen_few_open++;

    // Rules 4 and 5 for every rotation, kept where the cycle's take and dispatch agree
    any_match = 0;
    for (int tile_pointer = 0; tile_pointer < TILES; tile_pointer++)
      for (int stream_pointer = 0; stream_pointer < STREAMS; stream_pointer++) begin
        choose(tile_pointer, stream_pointer, open, group, has_credit, pairing, streams_given);
        last_match[tile_pointer][stream_pointer] = (streams_given === dispatch);
        for (int tile = 0; tile < TILES; tile++) begin
          last_pairing[tile_pointer][stream_pointer][tile] = pairing[tile];
          if (take[tile] !== (can_insert[tile] && pairing[tile] < 0)) last_match[tile_pointer][stream_pointer] = 0;
        end
        any_match |= last_match[tile_pointer][stream_pointer];
      end
    if (!any_match)
      fail($sformatf("take %b dispatch %b fit no rotation: can insert %s, open %s, credits %b, queued %0d %0d %0d %0d %0d %0d %0d %0d",
                     take, dispatch, bits8(can_insert), bits8(open), has_credit,
                     count[7], count[6], count[5], count[4], count[3], count[2], count[1], count[0]));

    // Deferrals and yields, from the extracts the take leaves
    for (int tile = 0; tile < TILES; tile++)
      if (can_insert[tile] && !take[tile] && open[tile]) begin
        seen_deferred++;
        if (group[tile] == 2) seen_yield++;
      end

    // Waits from write to choice
    for (int tile = 0; tile < TILES; tile++) begin
      last_popped[tile] = (count[tile] >= 1) ? queue_entry[tile][0] : 'x;
      if (take[tile] !== 1'b1 || count[tile] == 0) continue;
      wait_cycles = int'(cycle - queue_written[tile][0]);
      if (wait_cycles > longest_wait) longest_wait = wait_cycles;
      if (queue_written[tile][0] >= status_high_since[tile]) begin
        if (wait_cycles > longest_wait_free) longest_wait_free = wait_cycles;
        if (wait_cycles > WRITE_TO_CHOICE_BOUND)
          fail($sformatf("tile %0d: entry chosen %0d cycles after its write with sts_ins_ok and op_ready high", tile, wait_cycles));
      end
    end

    // Ready of each skid buffer comes from its fill at the start of the cycle
    free_run = 1;
    for (int tile = 0; tile < TILES; tile++) free_run &= status_high_since[tile] <= cycle - 24;
    for (int stream = 0; stream < STREAMS; stream++) begin
      last_accept[stream] = offer_valid[stream] && skid_tile[stream].size() < SKID_DEPTH;
      if (skid_tile[stream].size() < SKID_DEPTH) begin
        ready_low_run[stream] = 0;
      end else begin
        ready_low_run[stream]++;
        if (ready_low_run[stream] > longest_ready_low) longest_ready_low = ready_low_run[stream];
        if (free_run && ready_low_run[stream] > longest_ready_low_free) longest_ready_low_free = ready_low_run[stream];
        if (bounds_on && free_run && ready_low_run[stream] > READY_LOW_BOUND)
          fail($sformatf("ins%0d ready low for %0d cycles with sts_ins_ok and op_ready high", stream, ready_low_run[stream]));
      end
    end

    // Idle while the dispatch registers hold no op
    if (idle !== (op_valid == '0)) fail($sformatf("idle %b with ops %b", idle, op_valid));

    last_write = head_write;
    last_take = take;
    last_dispatch = dispatch;
    last_response = response_seen;
    for (int tile = 0; tile < TILES; tile++) begin
      last_can_insert[tile] = can_insert[tile];
      last_count[tile] = int'(status[tile][7:0]);
    end
    checked_valid = 1;
  endfunction

  // One cycle: apply the last outcome, drive the inputs, then check the outputs mid-cycle

  task automatic step();
    @(posedge clk);
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    #(period_ns * 0.1);
    if (in_reset) begin
      checked_valid = 0;
    end else begin
      commit();
    end

    drive_inputs();
    #(period_ns * 0.4);
    if (!in_reset) check_cycle();
  endtask

  // Inputs of the cycle
  task automatic drive_inputs();
    offer_items();
    drive_status();
    drive_responses();
    if (closed_left > 0) begin
      closed_left--;
    end else if ($urandom_range(999) < close_percent) begin
      closed_left = $urandom_range(40, 5);
    end
    extract_open = (closed_left == 0);
    status = status_drive;
    response_seen = response_drive;
    for (int stream = 0; stream < STREAMS; stream++) begin
      has_credit[stream] = credits[stream] > 0;
      head_valid[stream] = skid_tile[stream].size() != 0;
      head_tile[stream] = head_valid[stream] ? skid_tile[stream][0] : 3'($urandom);
      head_entry[stream] = head_valid[stream] ? skid_entry[stream][0] : 32'($urandom);
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) step();
  endtask

  // Release the reset in the middle of a cycle, and check that half cycle, so that the first edge
  // out of reset is modelled too
  task automatic apply_reset(input int edges);
    rst_n = 1'b0;
    in_reset = 1;
    sources_on = 0;
    run_cycles(edges);
    model_reset();
    rst_n = 1'b1;
    in_reset = 0;
    for (int tile = 0; tile < TILES; tile++) status_high_since[tile] = cycle + 1;
    drive_inputs();
    #(period_ns * 0.1);
    check_cycle();
  endtask

  // Phases

  function automatic void start_phase(input string name);
    phase_name = name;
    phase_inserts = 0;
    phase_extracts = 0;
    phase_accepts = 0;
    longest_gap = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      last_accept_cycle[stream] = cycle;
      stream_extracts[stream] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) tile_extracts[tile] = 0;
    $display("[%0d] phase %s", cycle, name);
  endfunction

  function automatic void quiet_settings();
    status_dip_percent = 0;
    close_percent = 0;
    closed_left = 0;
    open_sinks();
    credit_delay_low = 12;
    credit_delay_high = 40;
    count_low = 100;
    count_high = 130;
    offer_percent = 100;
    bounds_on = 1;
    for (int tile = 0; tile < TILES; tile++) count_fixed[tile] = -1;
  endfunction

  // Stop the sources and let every queued item reach its tile
  task automatic drain(input string label);
    int left;
    sources_on = 0;
    status_dip_percent = 0;
    close_percent = 0;
    closed_left = 0;
    for (int round = 0; round < 400; round++) begin
      step();
      left = 0;
      for (int stream = 0; stream < STREAMS; stream++) left += skid_tile[stream].size() + int'(offer_valid[stream]);
      for (int tile = 0; tile < TILES; tile++) left += queue_entry[tile].size();
      if (left == 0 && round > 20) break;
    end
    closed_left = RESPONSE_DELAY + 8;
    run_cycles(RESPONSE_DELAY + 4);
    for (int stream = 0; stream < STREAMS; stream++)
      for (int tile = 0; tile < TILES; tile++)
        if (arrived[stream][tile] != sent[stream][tile])
          fail($sformatf("%s: ins%0d sent %0d items to tile %0d and %0d arrived", label, stream, sent[stream][tile], tile, arrived[stream][tile]));
    if (empty !== 1'b1) fail($sformatf("%s: queues not empty after the drain", label));
    if (outstanding.sum() != 0 || op_valid != '0) fail($sformatf("%s: extracts outstanding after the drain", label));
    run_cycles(4);
    $display("[%0d] %s: drained, %0d inserts and %0d extracts so far, %0d errors", cycle, label, inserts_taken, extracts_given, errors);
  endtask

  // Random traffic, status and credits against the model
  task automatic random_phase(input string name, input int cycles, input int chosen_pattern, input int dips, input int closing);
    start_phase(name);
    pattern = chosen_pattern;
    pattern_tile = $urandom_range(TILES - 1);
    offer_percent = $urandom_range(100, 40);
    status_dip_percent = dips;
    close_percent = closing;
    count_low = 0;
    count_high = 130;
    bounds_on = 0;
    sinks_open = 1;
    credit_delay_low = 10;
    credit_delay_high = 60;
    sources_on = 1;
    for (int chunk = 0; chunk < cycles / 200; chunk++) begin
      run_cycles(200);
      pattern_tile = $urandom_range(TILES - 1);
      if (chosen_pattern == PATTERN_UNIFORM && $urandom_range(3) == 0) pattern = $urandom_range(3);
      offer_percent = $urandom_range(100, 30);
      if ($urandom_range(1)) begin
        count_low = 0;
        count_high = $urandom_range(12, 1);
      end else begin
        count_low = $urandom_range(100);
        count_high = 130;
      end
      if ($urandom_range(4) == 0) sinks_open = 0;
      else open_sinks();
    end
    pattern = PATTERN_UNIFORM;
    open_sinks();
    drain(name);
    $display("[%0d] %s: %0d items accepted, %0d inserts and %0d extracts", cycle, name, phase_accepts, phase_inserts, phase_extracts);
  endtask

  // Uniform traffic with sts_ins_ok and op_ready held high, for the bounds
  task automatic bounds_phase(input int cycles);
    start_phase("bounds");
    quiet_settings();
    pattern = PATTERN_UNIFORM;
    sources_on = 1;
    run_cycles(cycles);
    drain("bounds");
    $display("[%0d] bounds: longest wait from write to choice %0d cycles, longest run of ready low %0d cycles",
             cycle, longest_wait_free, longest_ready_low_free);
  endtask

  // Every stream sends to one tile with no credit left, so the tile takes an insert every cycle
  task automatic hot_closed_phase(input int tile, input int cycles);
    start_phase($sformatf("hot tile %0d, credits spent", tile));
    quiet_settings();
    sinks_open = 0;
    while (has_credit != '0 || credit_due.size() != 0) run_cycles(1);
    pattern = PATTERN_HOT;
    pattern_tile = tile;
    sources_on = 1;
    run_cycles(40);
    phase_inserts = 0;
    longest_gap = 0;
    for (int stream = 0; stream < STREAMS; stream++) last_accept_cycle[stream] = cycle;
    run_cycles(cycles);
    if (phase_inserts < cycles - 2) fail($sformatf("hot tile: %0d inserts in %0d cycles with no credit left", phase_inserts, cycles));
    if (longest_gap > 4) fail($sformatf("hot tile: a stream waited %0d cycles between items", longest_gap));
    $display("[%0d] hot tile: %0d inserts in %0d cycles, longest gap between items %0d cycles", cycle, phase_inserts, cycles, longest_gap);
    open_sinks();
    drain("hot tile");
  endtask

  // Every stream sends to one tile, and three other tiles have room, so the hot tile yields every second cycle
  task automatic hot_four_phase(input int tile, input int cycles);
    start_phase($sformatf("hot tile %0d of four", tile));
    quiet_settings();
    credit_delay_low = 12;
    credit_delay_high = 12;
    for (int index = 0; index < TILES; index++) begin
      count_fixed[index] = 0;
      if (index == tile || index == (tile + 1) % TILES || index == (tile + 3) % TILES || index == (tile + 6) % TILES) count_fixed[index] = 120;
    end
    pattern = PATTERN_HOT;
    pattern_tile = tile;
    sources_on = 1;
    run_cycles(40);
    phase_inserts = 0;
    phase_extracts = 0;
    longest_gap = 0;
    for (int stream = 0; stream < STREAMS; stream++) last_accept_cycle[stream] = cycle;
    run_cycles(cycles);
    if (phase_inserts < cycles / 2 - 2 || phase_inserts > cycles / 2 + 2)
      fail($sformatf("hot tile of four: %0d inserts in %0d cycles, expected one in every two", phase_inserts, cycles));
    if (phase_extracts < 7 * cycles / 2 - 4 || phase_extracts > 7 * cycles / 2 + 4)
      fail($sformatf("hot tile of four: %0d extracts in %0d cycles, expected seven in every two", phase_extracts, cycles));
    if (longest_gap > 8) fail($sformatf("hot tile of four: a stream waited %0d cycles between items", longest_gap));
    $display("[%0d] hot tile of four: %0d inserts and %0d extracts in %0d cycles, longest gap between items %0d cycles",
             cycle, phase_inserts, phase_extracts, cycles, longest_gap);
    drain("hot tile of four");
  endtask

  // All tiles open with no inserts, then two open tiles for four streams, to see both rotations share evenly
  task automatic rotation_phase(input int cycles);
    int least;
    int largest;
    start_phase("tile rotation");
    quiet_settings();
    credit_delay_low = 12;
    credit_delay_high = 12;
    sources_on = 0;
    run_cycles(cycles);
    least = tile_extracts.min()[0];
    largest = tile_extracts.max()[0];
    $display("[%0d] tile rotation: extracts a tile from %0d to %0d in %0d cycles", cycle, least, largest, cycles);
    if (largest - least > 8) fail($sformatf("tile rotation: extracts a tile range from %0d to %0d", least, largest));

    start_phase("stream rotation");
    for (int index = 0; index < TILES; index++) count_fixed[index] = (index == 2 || index == 5) ? 120 : 0;
    run_cycles(cycles);
    least = stream_extracts.min()[0];
    largest = stream_extracts.max()[0];
    $display("[%0d] stream rotation: extracts a stream from %0d to %0d in %0d cycles", cycle, least, largest, cycles);
    if (largest - least > 8) fail($sformatf("stream rotation: extracts a stream range from %0d to %0d", least, largest));
    for (int index = 0; index < TILES; index++) count_fixed[index] = -1;
    drain("rotation");
  endtask

  // One tile with sts_ins_ok low fills its queue, and only the streams whose heads target it wait
  task automatic held_tile_phase(input int tile, input int cycles);
    start_phase($sformatf("tile %0d held by sts_ins_ok", tile));
    quiet_settings();
    bounds_on = 0;
    pattern = PATTERN_UNIFORM;
    sources_on = 1;
    held_tile = tile;
    run_cycles(cycles);
    need(queue_entry[tile].size() == DEPTH, $sformatf("queue of tile %0d full while held", tile));
    held_tile = -1;
    drain("held tile");
  endtask

  // Traffic through a core reset, which drops the skid buffers and the queues
  task automatic reset_phase();
    start_phase("reset in traffic");
    quiet_settings();
    pattern = PATTERN_HOT;
    pattern_tile = $urandom_range(TILES - 1);
    sources_on = 1;
    run_cycles(60);
    apply_reset($urandom_range(5, 1));
    check_after_reset();
    sources_on = 1;
    run_cycles(100);
    drain("after reset");
  endtask

  task automatic check_after_reset();
    step();
    if (holding !== '0 || at_mark !== '0 || empty !== 1'b1) fail($sformatf("holding %b at_mark %b empty %b after reset", holding, at_mark, empty));
    if (op_valid !== '0) fail($sformatf("op_valid %b after reset", op_valid));
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("insert queue bench, seed %0d, period %.3f ns", seed, period_ns);
    head_valid = '0;
    head_tile = '0;
    head_entry = '0;
    extract_open = 1'b0;
    has_credit = '0;
    response_seen = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      status_drive[tile] = 12'hd00;
      count_walk[tile] = 100;
    end
    status = status_drive;
    model_reset();
    apply_reset(4);
    check_after_reset();

    bounds_phase(3000);
    hot_closed_phase($urandom_range(TILES - 1), 400);
    hot_four_phase($urandom_range(TILES - 1), 400);
    rotation_phase(800);
    held_tile_phase($urandom_range(TILES - 1), 300);
    random_phase("uniform with status dips", 6000, PATTERN_UNIFORM, 4, 0);
    random_phase("hot tiles with status dips", 3000, PATTERN_HOT, 3, 0);
    random_phase("mixed with extracts closed at times", 6000, PATTERN_UNIFORM, 2, 8);
    reset_phase();
    random_phase("uniform after reset", 3000, PATTERN_UNIFORM, 0, 0);
    bounds_phase(3000);

    $display("coverage: four writes %0d, full queue %0d, mark %0d, deferred %0d, forced %0d, yield %0d, few open %0d, held by sts_ins_ok %0d",
             seen_four_writes, seen_full_queue, seen_mark, seen_deferred, seen_forced, seen_yield, seen_few_open, seen_held_by_status);
    need(seen_four_writes > 0, "four writes to one queue in a cycle");
    need(seen_full_queue > 0, "a full queue");
    need(seen_mark > 0, "a queue at the mark");
    need(seen_deferred > 0, "a deferred insert");
    need(seen_forced > 0, "an insert forced by the deferral flag");
    need(seen_yield > 0, "a yield at the mark");
    need(seen_few_open > 0, "a cycle with fewer than four open tiles");
    need(seen_held_by_status > 0, "a queued insert at a tile with sts_ins_ok low");
    $display("figures: %0d inserts, %0d extracts, longest wait from write to choice %0d cycles (%0d with status high), longest run of ready low %0d cycles (%0d with status high), %0d cycles",
             inserts_taken, extracts_given, longest_wait, longest_wait_free, longest_ready_low, longest_ready_low_free, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
