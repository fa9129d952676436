// Tile unknown-state testbench

`timescale 1ns / 1ps

module xcheck_tile_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int ERROR_LIMIT = 20;
  localparam int REFILL_LATENCY = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic op_valid = 1'b0;
  logic op_extract = 1'b0;
  logic [15:0] op_key = '0;
  logic [15:0] op_handle = '0;
  logic [1:0] op_tag = '0;
  wire op_ready;
  wire rsp_valid;
  wire rsp_none;
  wire [15:0] rsp_key;
  wire [15:0] rsp_handle;
  wire [1:0] rsp_tag;
  wire spl_valid;
  wire [63:0] spl_data;
  logic spl_ready = 1'b0;
  logic rfl_valid = 1'b0;
  logic [63:0] rfl_data = '0;
  wire rfl_ready;
  wire [7:0] sts_count;
  wire sts_ins_ok;
  wire sts_idle;
  wire [3:0] scan_out;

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
    .cfg_bucket_shift (4'd12),
    .cfg_refill_low   (7'd96),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  longint cycle = 0;
  int error_count = 0;
  bit checked = 0;
  longint samples = 0;

  function automatic void fail(input string message);
    error_count++;
    $error("FAIL cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("XCHECK FAIL");
      $finish;
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Operations and entries
  logic [34:0] op_queue [$];
  int entries_held = 0;
  longint inserts_accepted = 0;
  longint entries_returned = 0;
  longint none_responses = 0;

  function automatic void queue_ops(input int count, input int extract_percent);
    bit extract;
    for (int index = 0; index < count; index++) begin
      extract = $urandom_range(99) < extract_percent;
      op_queue.push_back({extract, 2'($urandom), 16'($urandom), 16'($urandom)});
    end
  endfunction

  // Spill store and refill responses
  logic [31:0] store [int];
  logic [31:0] refill_queue [$];
  longint refill_due [$];
  longint spill_writes = 0;
  longint refill_reads = 0;

  function automatic void take_spill();
    int slot;
    slot = int'(spl_data[45:32]);
    if (spl_data[63]) begin
      refill_queue.push_back(store.exists(slot) ? store[slot] : 32'h0);
      refill_due.push_back(cycle + REFILL_LATENCY);
      refill_reads++;
    end else begin
      store[slot] = spl_data[31:0];
      spill_writes++;
    end
  endfunction

  // Transfers of the coming edge, sampled just before it
  bit op_fire;
  bit spill_fire;
  bit refill_fire;
  bit response_seen;
  bit response_none;

  function automatic void sample();
    logic [13:0] controls;
    cycle++;
    op_fire = op_valid && op_ready === 1'b1;
    spill_fire = spl_valid === 1'b1 && spl_ready;
    refill_fire = rfl_valid && rfl_ready === 1'b1;
    response_seen = rsp_valid === 1'b1;
    response_none = rsp_none === 1'b1;
    if (!checked) return;

    samples++;
    controls = {op_ready, rsp_valid, rsp_none, spl_valid, rfl_ready, sts_ins_ok, sts_idle, sts_count};
    if ($isunknown(controls)) begin
      fail($sformatf("control output unknown: op_ready %b rsp_valid %b rsp_none %b spl_valid %b rfl_ready %b sts_ins_ok %b sts_idle %b sts_count %b",
                     op_ready, rsp_valid, rsp_none, spl_valid, rfl_ready, sts_ins_ok, sts_idle, sts_count));
    end
    if (rsp_valid === 1'b1 && $isunknown({rsp_tag, rsp_key, rsp_handle})) begin
      fail($sformatf("response unknown while valid: tag %b key %h handle %h", rsp_tag, rsp_key, rsp_handle));
    end
    if (spl_valid === 1'b1 && $isunknown(spl_data)) fail($sformatf("spl_data unknown while valid: %h", spl_data));
  endfunction

  function automatic void drive();
    if (op_fire) begin
      if (!op_extract) begin
        entries_held++;
        inserts_accepted++;
      end
      op_valid = 1'b0;
    end
    if (response_seen) begin
      if (response_none) none_responses++;
      else begin
        entries_held--;
        entries_returned++;
      end
    end
    if (spill_fire) take_spill();
    if (refill_fire) begin
      void'(refill_queue.pop_front());
      void'(refill_due.pop_front());
    end

    // Inserts wait while sts_ins_ok is low
    if (!op_valid && op_queue.size() != 0 && (op_queue[0][34] || sts_ins_ok === 1'b1)) begin
      {op_extract, op_tag, op_key, op_handle} = op_queue.pop_front();
      op_valid = 1'b1;
    end
    spl_ready = 1'($urandom_range(99) < 70);
    rfl_valid = refill_queue.size() != 0 && refill_due[0] <= cycle;
    rfl_data = rfl_valid ? {32'h0, refill_queue[0]} : 64'h0;
  endfunction

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      sample();
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      drive();
    end
  end

  initial begin
    // Run from the unknown state, then reset for one cycle, the tile's minimum
    repeat (4) @(negedge clk);
    progress("reset, 1 cycle");
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    checked = 1;

    progress("extracts on the empty tile");
    queue_ops(16, 100);
    wait (op_queue.size() == 0 && !op_valid);

    progress("200 operations, 90% inserts, to spill");
    queue_ops(200, 10);
    wait (op_queue.size() == 0 && !op_valid);

    progress($sformatf("extracting %0d entries", entries_held));
    while (entries_held > 0 && cycle < 20000) begin
      if (op_queue.size() == 0 && !op_valid) queue_ops(1, 100);
      @(negedge clk);
    end
    repeat (16) @(negedge clk);
    if (entries_held != 0 || sts_idle !== 1'b1 || sts_count !== 8'd0) begin
      fail($sformatf("not drained: %0d entries held, sts_idle %b, sts_count %0d", entries_held, sts_idle, sts_count));
    end

    progress($sformatf("%0d cycles checked after reset: %0d inserts, %0d entries returned, %0d empty responses, %0d spill writes, %0d refill reads",
                       samples, inserts_accepted, entries_returned, none_responses, spill_writes, refill_reads));
    if (error_count == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 30000);
    fail("watchdog: the run did not finish");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
