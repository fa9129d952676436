--- a/tb/pqs_top_tb.sv
+++ b/tb/pqs_top_tb.sv
@@ -2967,6 +2967,160 @@
     final_checks("test_mode");
   endtask
 
+  // Leaving scan with one pair of resets
+
+  bit exit_judge_on = 0;
+  int exit_reset_count = 0;
+  longint exit_edges = 0;
+  int exit_requests = 0;
+  bit exit_second_reset = 0;
+
+  function automatic string request_text(input logic [127:0] request);
+    if (request[99]) return $sformatf("fence read at %h", request[95:64]);
+    if (!request[100]) return $sformatf("refill read of tile %0d at %h", request[98:96], request[95:64]);
+    return $sformatf("spill write of tile %0d at %h, key %04h handle %04h", request[98:96], request[95:64], request[31:16], request[15:0]);
+  endfunction
+
+  // Until the block is enabled it may start no transfer but the fence read. After that the
+  // scoreboard and the memory model judge every transfer, and the judge only watches for a
+  // second core reset.
+  function automatic void judge_scan_exit();
+    exit_edges++;
+    if (core_reset_count != exit_reset_count && !exit_second_reset) begin
+      exit_second_reset = 1;
+      fail("leave scan: a second core reset");
+    end
+    if (shadow_enable) return;
+    for (int stream = 0; stream < 4; stream++) begin
+      if (ext_valid[stream] === 1'b1 && ext_ready[stream] === 1'b1)
+        fail($sformatf("leave scan: ext%0d transfer of vertex %0d key %0d at edge %0d after rst_n rose, with the block disabled",
+                       stream, ext_data[stream][17:0], ext_data[stream][33:18], exit_edges));
+      if (ins_ready[stream] === 1'b1)
+        fail($sformatf("leave scan: ins%0d_ready high at edge %0d after rst_n rose, with no insert presented and the block disabled",
+                       stream, exit_edges));
+    end
+    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
+      exit_requests++;
+      // The fence read goes to SPILL_BASE's reset value with tag 0
+      if (exit_requests == 1 && mem_req_data == {28'h0, 1'b1, 99'h0})
+        progress($sformatf("leave scan: fence read taken at edge %0d after rst_n rose", exit_edges));
+      else
+        fail($sformatf("leave scan: mem_req transfer %0d at edge %0d after rst_n rose, a %s, where only one fence read may go before the block is enabled",
+                       exit_requests, exit_edges, request_text(mem_req_data)));
+    end
+  endfunction
+
+  always @(posedge clk) if (exit_judge_on) judge_scan_exit();
+
+  // Spills wait in the tiles behind a stalled memory link while test_mode rises. After the shift,
+  // one pair of resets in test_mode must leave the block as an ordinary reset does.
+  task automatic test_leave_scan();
+    logic [31:0] word;
+    int held_back;
+    string counts;
+    longint start;
+    configure(12, 96, random_spill_base());
+    enable_block();
+    memory_latency = 20;
+
+    // Fill every tile past its heaps
+    prefill(150, "scan prefill");
+
+    // Stall memory and feed each tile until its spills back up
+    // A tile's room in its heaps depends on the extracts that took the credits, so keep adding
+    // inserts until every tile's sts_ins_ok is low, which takes 8 waiting spills.
+    memory_stall_left = 1 << 30;
+    for (int round = 0; round < 12; round++) begin
+      held_back = 0;
+      counts = "";
+      for (int tile = 0; tile < 8; tile++) begin
+        register_read(REG_TILE_STATUS + 12'(4 * tile), word);
+        counts = {counts, $sformatf(" %0d", word[7:0])};
+        if (word[8]) queue_inserts(4, tile);
+        else held_back++;
+      end
+      if (held_back == 8) break;
+      wait_inserts_done(2000);
+      wait_cycles(16);
+    end
+    need(held_back == 8, "spills backed up in every tile, with sts_ins_ok low");
+    need(mem_req_valid === 1'b1, "a request held at mem_req");
+    progress($sformatf("memory stalled: %0d entries held, %0d in buckets, %0d tiles with sts_ins_ok low, heap counts%s",
+                       held_count, total_depth(), held_back, counts));
+
+    // Shift random data
+    progress("test_mode on");
+    test_mode_cycle = cycle;
+    set_test_control(0, 1'b1);
+    wait_cycles(4);
+    progress("scan shift with random data");
+    scan_phase = 1;
+    set_test_control(1, 1'b1);
+    fork
+      begin
+        @(negedge pwr_req);
+        if (scan_phase) fail("pwr_req fell during scan shift");
+      end
+      wait_cycles(3000);
+    join_any
+    set_test_control(1, 1'b0);
+    wait_cycles(2);
+
+    // Open memory and every sink, so that any transfer the block starts is seen
+    memory_stall_left = 0;
+    memory_ready_percent = 100;
+    set_sinks(SINK_OPEN);
+
+    // Give one pair of resets in test_mode
+    progress("both resets with test_mode high");
+    fork
+      pulse_core_reset($urandom_range(6, 4));
+      pulse_fabric_reset($urandom_range(6, 4));
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        exit_reset_count = core_reset_count;
+        exit_judge_on = 1;
+        scan_phase = 0;
+      end
+    join
+
+    // Check the unclamped tiles are empty
+    start = cycle;
+    while (!fence_returned && cycle - start < 400) wait_cycles(1);
+    need(fence_returned, "fence read answered in test_mode");
+    for (int tile = 0; tile < 8; tile++)
+      expect_register(REG_TILE_STATUS + 12'(4 * tile), 32'h0000_0300, "empty tile in test_mode after the reset");
+    wait_cycles(150);
+    progress($sformatf("test_mode off, %0d cycles after the reset", exit_edges));
+    set_test_control(0, 1'b0);
+    wait_cycles(2);
+
+    // Check the reset state without a second reset
+    check_reset_values("after leaving scan");
+    configure(12, 96, random_spill_base());
+    enable_block();
+    set_sinks(SINK_OPEN);
+    wait_cycles(64);
+    for (int tile = 0; tile < 8; tile++)
+      expect_register(REG_TILE_STATUS + 12'(4 * tile), 32'h0000_0300, "empty tile after leaving scan");
+    expect_register(REG_OP_COUNT, 32'h0, "after leaving scan OP_COUNT");
+    expect_register(REG_SPILL_COUNT, 32'h0, "after leaving scan SPILL_COUNT");
+    expect_register(REG_REFILL_COUNT, 32'h0, "after leaving scan REFILL_COUNT");
+    progress("every tile empty and every counter at 0 after leaving scan");
+
+    // Run normal traffic with spills and refills
+    memory_ready_percent = 90;
+    prefill(140, "traffic prefill");
+    random_sinks();
+    source_mode = SOURCE_SPREAD;
+    spread_budget = 1500;
+    wait_inserts_done(8000);
+    final_checks("leave scan");
+    need(exit_requests >= 1, "fence read after the reset in test_mode");
+    progress($sformatf("leave scan: judged %0d edges from the end of the reset, %0d core resets in all", exit_edges, core_reset_count));
+  endtask
+
   task automatic test_drain();
     configure(12, 4, random_spill_base());
     enable_block();
@@ -3384,6 +3538,7 @@
       "fabric_reset": test_fabric_reset();
       "min_reset": test_min_reset();
       "crossing": test_crossing();
+      "leave_scan": test_leave_scan();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
