// Top unknown-state testbench

`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam string BENCH_NAME = "XCHECK";

  `include "top_agents.svh"

  // Control outputs are checked from the first edge of each clock after its reset input rises
  bit fabric_first = 0;
  bit core_checked = 0;
  bit fabric_checked = 0;
  longint core_samples = 0;
  longint fabric_samples = 0;
  int core_unknown = 0;
  int fabric_unknown = 0;
  int read_unknown = 0;

  function automatic void bench_core_sample();
    logic [12:0] controls;
    if (!core_checked) return;
    core_samples++;
    controls = {ins_ready, ext_valid, mem_req_valid, mem_rsp_ready, pwr_req};
    if ($isunknown(controls)) begin
      core_unknown++;
      if (core_unknown <= 3) begin
        fail($sformatf("control output unknown: ins_ready %b ext_valid %b mem_req_valid %b mem_rsp_ready %b pwr_req %b",
                       ins_ready, ext_valid, mem_req_valid, mem_rsp_ready, pwr_req));
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (ext_valid[stream] === 1'b1 && $isunknown(ext_data[stream])) begin
        fail($sformatf("ext%0d_data unknown while valid: %h", stream, ext_data[stream]));
      end
    end
    if (mem_req_valid === 1'b1 && $isunknown(mem_req_data)) fail($sformatf("mem_req_data unknown while valid"));
  endfunction

  function automatic void bench_fabric_sample();
    if (!fabric_checked) return;
    fabric_samples++;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fabric_unknown++;
      if (fabric_unknown <= 3) begin
        fail($sformatf("control output unknown: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
    if (bus_state == BUS_DATA && ahb_hreadyout === 1'b1 && !bus_write && $isunknown(ahb_hrdata)) begin
      read_unknown++;
      if (read_unknown <= 3) fail($sformatf("ahb_hrdata unknown at the end of a read of %h", bus_address));
    end
  endfunction

  function automatic void bench_core_drive();
  endfunction

  function automatic void supply_changed(input bit on);
    progress($sformatf("regulator: supply %s", on ? "on" : "off"));
  endfunction

  initial begin
    // Reset each domain from the unknown state for its minimum length, from time 0. With
    // +fabric_first the core reset ends 4 cycles after the fabric reset.
    fabric_first = $test$plusargs("fabric_first");
    progress($sformatf("reset from time 0, %s", fabric_first ? "the core 4 cycles after the fabric" :
                                                  "4 cycles of each clock"));
    fork
      begin
        if (fabric_first) wait (fabric_rst_n === 1'b1);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1;
      end
      begin
        repeat (4) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        fabric_checked = 1;
      end
    join

    // Power-up after reset, then traffic with spills and refills
    wait_power_state(PWR_ON, 3000);
    if (power_state_read === 3'(PWR_ON)) begin
      start_block();
      progress("traffic: 1400 inserts with the extract sinks closed, to spill");
      queue_inserts(1400);
      wait (queued_inserts() == 0);
      progress("extract sinks at random");
      sink_mode = SINK_RANDOM;
      drain(20000, "traffic");
    end

    progress($sformatf("%0d core and %0d fabric cycles checked after reset, %0d spill writes, %0d refill reads",
                       core_samples, fabric_samples, spill_writes, refill_reads));
    progress($sformatf("control outputs unknown in %0d core and %0d fabric cycles, read data in %0d reads",
                       core_unknown, fabric_unknown, read_unknown));
    if (error_count == 0 && core_unknown == 0 && fabric_unknown == 0 && read_unknown == 0) $display("%s PASS", BENCH_NAME);
    else $display("%s FAIL", BENCH_NAME);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 60000);
    fail("watchdog: the run did not finish");
    $display("%s FAIL", BENCH_NAME);
    $finish;
  end

endmodule
