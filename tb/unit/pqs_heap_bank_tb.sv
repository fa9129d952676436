// Heap bank unit testbench

`timescale 1ns / 1ps

module pqs_heap_bank_tb;

  localparam int ENTRIES = 63;
  localparam int COUNTED = 31;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_EXTRACT = 2'd1;
  localparam logic [1:0] OP_REPLACE = 2'd2;

  logic        clk;
  logic        rst_n;
  logic        issue;
  logic [1:0]  issue_op;
  logic [15:0] issue_key;
  logic [15:0] issue_handle;
  logic        free;
  logic        root_valid;
  logic [15:0] root_key;
  logic [15:0] root_handle;
  logic [5:0]  count;
  logic        busy;

  pqs_heap_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .issue        (issue),
    .issue_op     (issue_op),
    .issue_key    (issue_key),
    .issue_handle (issue_handle),
    .free         (free),
    .root_valid   (root_valid),
    .root_key     (root_key),
    .root_handle  (root_handle),
    .count        (count),
    .busy         (busy)
  );

  real         period_ns;
  int unsigned seed;
  int unsigned random_state;
  int          cycle;
  int          errors;

  // Untimed model of the heap, applied in full when a token issues
  logic        model_valid  [1:ENTRIES];
  logic [15:0] model_key    [1:ENTRIES];
  logic [15:0] model_handle [1:ENTRIES];
  int          model_count  [1:COUNTED];

  // Reference multiset of {key, handle}
  logic [31:0] reference [$];

  // Expected status
  logic        issued_last;
  int          busy_last;
  int          operations [0:2];
  int          drain_checks;

  // Clock and watchdog
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $error("watchdog");
      $finish;
    end
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Report a mismatch, and stop once the log has enough of them
  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Model operations, each returning the stage in which the token ends
  function automatic int subtree_size(int index);
    if (index > COUNTED) begin
      return int'(model_valid[index]);
    end
    return model_count[index];
  endfunction

  function automatic int model_insert(logic [15:0] key, logic [15:0] handle);
    logic [15:0] carried_key;
    logic [15:0] carried_handle;
    logic [15:0] swap;
    int index;
    carried_key = key;
    carried_handle = handle;
    index = 1;
    for (int level = 0; level < 6; level++) begin
      if (index <= COUNTED) begin
        model_count[index]++;
      end
      if (!model_valid[index]) begin
        model_valid[index] = 1'b1;
        model_key[index] = carried_key;
        model_handle[index] = carried_handle;
        return level;
      end
      if (level == 5) begin
        fail("model insert reached a full leaf");
        return level;
      end
      if (carried_key < model_key[index]) begin
        swap = model_key[index];
        model_key[index] = carried_key;
        carried_key = swap;
        swap = model_handle[index];
        model_handle[index] = carried_handle;
        carried_handle = swap;
      end
      if (subtree_size(2 * index + 1) < subtree_size(2 * index)) begin
        index = 2 * index + 1;
      end else begin
        index = 2 * index;
      end
    end
    return 5;
  endfunction

  function automatic int model_extract(logic replace, logic [15:0] key, logic [15:0] handle);
    int index;
    int child;
    logic left_valid;
    logic right_valid;
    logic take_right;
    logic carried_fits;
    index = 1;
    for (int level = 0; level < 6; level++) begin
      if (index <= COUNTED && !replace) begin
        model_count[index]--;
      end
      if (level == 5) begin
        left_valid = 1'b0;
        right_valid = 1'b0;
      end else begin
        left_valid = model_valid[2 * index];
        right_valid = model_valid[2 * index + 1];
      end
      take_right = right_valid && (!left_valid || !(model_key[2 * index] < model_key[2 * index + 1]));
      carried_fits = (!left_valid || key < model_key[2 * index]) && (!right_valid || key < model_key[2 * index + 1]);
      if (replace && carried_fits) begin
        model_valid[index] = 1'b1;
        model_key[index] = key;
        model_handle[index] = handle;
        return level;
      end
      if (!left_valid && !right_valid) begin
        model_valid[index] = 1'b0;
        return level;
      end
      child = take_right ? 2 * index + 1 : 2 * index;
      model_key[index] = model_key[child];
      model_handle[index] = model_handle[child];
      index = child;
    end
    return 5;
  endfunction

  function automatic int reference_min_key();
    int best;
    best = 65536;
    foreach (reference[i]) begin
      if (int'(reference[i][31:16]) < best) begin
        best = int'(reference[i][31:16]);
      end
    end
    return best;
  endfunction

  function automatic void reference_remove(logic [31:0] item);
    foreach (reference[i]) begin
      if (reference[i] == item) begin
        reference.delete(i);
        return;
      end
    end
    fail($sformatf("extract of %h, which the bank never held", item));
  endfunction

  function automatic void model_clear();
    for (int index = 1; index <= ENTRIES; index++) begin
      model_valid[index] = 1'b0;
      model_key[index] = '0;
      model_handle[index] = '0;
    end
    for (int index = 1; index <= COUNTED; index++) begin
      model_count[index] = 0;
    end
    reference.delete();
  endfunction

  // Compare the ports with the model, at the falling edge of every cycle
  task automatic check_ports();
    if (free !== !issued_last) begin
      fail($sformatf("free %b, expected %b", free, !issued_last));
    end
    if (busy !== (cycle <= busy_last)) begin
      fail($sformatf("busy %b, expected %b", busy, cycle <= busy_last));
    end
    if (count !== 6'(reference.size())) begin
      fail($sformatf("count %0d, expected %0d", count, reference.size()));
    end
    if (root_valid !== (reference.size() != 0)) begin
      fail($sformatf("root_valid %b with %0d entries", root_valid, reference.size()));
    end
    if (reference.size() != 0) begin
      if (int'(root_key) != reference_min_key()) begin
        fail($sformatf("root key %h, minimum %h", root_key, reference_min_key()));
      end
      if (root_key !== model_key[1] || root_handle !== model_handle[1]) begin
        fail($sformatf("root %h/%h, model %h/%h", root_key, root_handle, model_key[1], model_handle[1]));
      end
    end
  endtask

  // Step to the next falling edge, issuing one token or none
  task automatic step(logic take, logic [1:0] op, logic [15:0] key, logic [15:0] handle);
    int last_stage;
    check_ports();
    issue = take;
    issue_op = op;
    issue_key = key;
    issue_handle = handle;
    if (take) begin
      operations[op]++;
      case (op)
        OP_INSERT: begin
          reference.push_back({key, handle});
          last_stage = model_insert(key, handle);
        end
        OP_EXTRACT: begin
          reference_remove({model_key[1], model_handle[1]});
          last_stage = model_extract(1'b0, key, handle);
        end
        default: begin
          reference_remove({model_key[1], model_handle[1]});
          reference.push_back({key, handle});
          last_stage = model_extract(1'b1, key, handle);
        end
      endcase
      if (cycle + last_stage > busy_last) begin
        busy_last = cycle + last_stage;
      end
    end
    @(negedge clk);
    issued_last = take;
    issue = 1'b0;
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, OP_INSERT, '0, '0);
    end
  endtask

  // Pick a key from the current key mode
  function automatic logic [15:0] pick_key(int mode);
    case (mode)
      0: return 16'(next_random());
      1: return 16'(below(4));
      2: return (below(2) == 0) ? 16'h0000 : 16'hffff;
      default: return 16'(16'h8000 + below(64));
    endcase
  endfunction

  // Replacement no smaller than the root, with ties often
  function automatic logic [15:0] pick_replacement(int mode);
    logic [15:0] key;
    if (below(4) == 0) begin
      return model_key[1];
    end
    key = pick_key(mode);
    if (key < model_key[1]) begin
      key = model_key[1] + 16'(below(3));
      if (key < model_key[1]) begin
        key = 16'hffff;
      end
    end
    return key;
  endfunction

  // Issue one token with drawn operands, drawing in a fixed order
  task automatic step_drawn(logic [1:0] op, int mode);
    logic [15:0] key;
    logic [15:0] handle;
    key = '0;
    handle = '0;
    if (op == OP_INSERT) begin
      key = pick_key(mode);
      handle = 16'(next_random());
    end else if (op == OP_REPLACE) begin
      key = pick_replacement(mode);
      handle = 16'(next_random());
    end
    step(1'b1, op, key, handle);
  endtask

  // Issue one legal token, an insert with the given chance in percent
  task automatic random_token(int mode, int insert_weight);
    logic [1:0] op;
    int size;
    size = reference.size();
    if (size == 0) begin
      op = OP_INSERT;
    end else if (size == ENTRIES) begin
      op = (below(2) == 0) ? OP_EXTRACT : OP_REPLACE;
    end else if (below(100) < insert_weight) begin
      op = OP_INSERT;
    end else begin
      op = (below(3) == 0) ? OP_REPLACE : OP_EXTRACT;
    end
    step_drawn(op, mode);
  endtask

  // Let the pipeline drain, then check the entries against the model and the invariants
  task automatic check_drained(string label);
    int expected;
    while (busy_last >= cycle) begin
      idle(1);
    end
    idle(1);
    drain_checks++;
    for (int index = 1; index <= ENTRIES; index++) begin
      if (dut.entry_valid[index] !== model_valid[index]) begin
        fail($sformatf("%s: entry %0d valid %b, model %b", label, index, dut.entry_valid[index], model_valid[index]));
      end else if (model_valid[index] && (dut.entry_key[index] !== model_key[index] || dut.entry_handle[index] !== model_handle[index])) begin
        fail($sformatf("%s: entry %0d holds %h/%h, model %h/%h", label, index, dut.entry_key[index], dut.entry_handle[index], model_key[index], model_handle[index]));
      end
      if (index > 1 && dut.entry_valid[index] === 1'b1 && dut.entry_valid[index / 2] !== 1'b1) begin
        fail($sformatf("%s: entry %0d valid under an empty parent", label, index));
      end
      if (index > 1 && dut.entry_valid[index] === 1'b1 && dut.entry_key[index] < dut.entry_key[index / 2]) begin
        fail($sformatf("%s: entry %0d key %h below its parent %h", label, index, dut.entry_key[index], dut.entry_key[index / 2]));
      end
    end
    for (int index = COUNTED; index >= 1; index--) begin
      expected = int'(dut.entry_valid[index]);
      for (int child = 2 * index; child <= 2 * index + 1; child++) begin
        if (child > COUNTED) begin
          expected += int'(dut.entry_valid[child]);
        end else begin
          expected += int'(dut.entry_count[child]);
        end
      end
      if (int'(dut.entry_count[index]) != expected) begin
        fail($sformatf("%s: node %0d count %0d, subtree holds %0d", label, index, dut.entry_count[index], expected));
      end
    end
    $display("check %s: drained with %0d entries, %0d errors so far", label, reference.size(), errors);
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    issue = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    model_clear();
    issued_last = 1'b0;
    busy_last = -1;
  endtask

  // Fill the bank, ride replacements at full, then empty it in order
  task automatic test_fill_and_empty(int mode);
    int last_key;
    $display("phase fill, key mode %0d", mode);
    while (reference.size() < ENTRIES) begin
      step_drawn(OP_INSERT, mode);
      idle(1);
    end
    check_drained("full");
    for (int i = 0; i < 40; i++) begin
      step_drawn(OP_REPLACE, mode);
      idle(1);
    end
    check_drained("full after replacements");
    $display("phase empty, key mode %0d", mode);
    last_key = 0;
    while (reference.size() > 0) begin
      if (int'(root_key) < last_key) begin
        fail($sformatf("extract order %h after %h", root_key, last_key));
      end
      last_key = int'(root_key);
      step(1'b1, OP_EXTRACT, '0, '0);
      idle(1);
    end
    check_drained("empty");
  endtask

  // Random stream at the full rate, with an occasional idle cycle
  task automatic test_random(int tokens, int mode, int insert_weight);
    $display("phase random, %0d tokens, key mode %0d, insert weight %0d", tokens, mode, insert_weight);
    for (int i = 0; i < tokens; i++) begin
      random_token(mode, insert_weight);
      idle((below(10) == 0) ? 2 : 1);
      if (i % 500 == 499) begin
        check_drained($sformatf("random %0d", i + 1));
      end
    end
    check_drained("random end");
  endtask

  // Toggle between the full and empty edges
  task automatic test_corners();
    $display("phase corners");
    while (reference.size() < ENTRIES - 1) begin
      step_drawn(OP_INSERT, 0);
      idle(1);
    end
    for (int i = 0; i < 30; i++) begin
      step_drawn(OP_INSERT, i % 4);
      idle(1);
      step_drawn(OP_REPLACE, i % 4);
      idle(1);
      step(1'b1, OP_EXTRACT, '0, '0);
      idle(1);
    end
    check_drained("near full");
    while (reference.size() > 1) begin
      step(1'b1, OP_EXTRACT, '0, '0);
      idle(1);
    end
    for (int i = 0; i < 30; i++) begin
      step_drawn(OP_REPLACE, i % 4);
      idle(1);
      step(1'b1, OP_EXTRACT, '0, '0);
      idle(1);
      step_drawn(OP_INSERT, i % 4);
      idle(1);
    end
    step(1'b1, OP_EXTRACT, '0, '0);
    idle(3);
    check_drained("near empty");
  endtask

  // Reset with tokens in flight
  task automatic test_reset_in_flight();
    $display("phase reset in flight");
    for (int i = 0; i < 50; i++) begin
      random_token(0, 70);
      idle(1);
    end
    random_token(0, 70);
    apply_reset(1);
    idle(1);
    check_drained("after reset");
    for (int i = 0; i < 20; i++) begin
      random_token(0, 60);
      idle(1);
    end
    check_drained("restart");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    cycle = 0;
    errors = 0;
    drain_checks = 0;
    operations = '{0, 0, 0};
    issue = 1'b0;
    issue_op = OP_INSERT;
    issue_key = '0;
    issue_handle = '0;
    rst_n = 1'b0;
    $display("heap bank bench, seed %0d, period %.3f ns", seed, period_ns);

    @(negedge clk);
    apply_reset(4);
    idle(2);
    check_drained("after reset");

    test_fill_and_empty(0);
    test_fill_and_empty(1);
    test_corners();
    test_random(3000, 0, 55);
    test_random(2000, 1, 50);
    test_random(1500, 2, 65);
    test_random(1500, 3, 35);
    test_random(2000, 0, 80);
    test_reset_in_flight();
    test_fill_and_empty(2);

    $display("operations: %0d inserts, %0d extracts, %0d replacements, %0d drain checks, %0d cycles",
             operations[0], operations[1], operations[2], drain_checks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
