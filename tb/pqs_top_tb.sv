// Scheduler top testbench

`timescale 1ns / 1ps

module pqs_top_tb;

  // Vertex states
  localparam byte unsigned FREE = 0;
  localparam byte unsigned QUEUED = 1;
  localparam byte unsigned HELD = 2;
  localparam byte unsigned LOST = 3;
  localparam byte unsigned RETIRED = 4;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_PWR = 12'h004;
  localparam logic [11:0] REG_BUCKET_SHIFT = 12'h008;
  localparam logic [11:0] REG_REFILL_LOW = 12'h00C;
  localparam logic [11:0] REG_SPILL_BASE = 12'h010;
  localparam logic [11:0] REG_OP_COUNT = 12'h014;
  localparam logic [11:0] REG_SPILL_COUNT = 12'h018;
  localparam logic [11:0] REG_REFILL_COUNT = 12'h01C;
  localparam logic [11:0] REG_TILE_STATUS = 12'h020;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_SLEEP = 32'h2;
  localparam logic [31:0] CTRL_WAKE = 32'h4;

  // Power states
  localparam int PWR_ON = 0;
  localparam int PWR_DRAIN = 1;
  localparam int PWR_CLAMP = 2;
  localparam int PWR_STOP = 3;
  localparam int PWR_OFF = 4;
  localparam int PWR_UP = 5;
  localparam int PWR_RESET = 6;
  localparam int PWR_RELEASE = 7;

  // Sink patterns
  localparam int SINK_OPEN = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_CLOSED = 2;
  localparam int SINK_BURSTS = 3;
  localparam int SINK_PACED = 4;

  // Insert sources
  localparam int SOURCE_QUEUE = 0;
  localparam int SOURCE_SPREAD = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_HOT = 3;

  localparam int VERTICES = 1 << 18;
  localparam int BUCKET_SLOTS = 1024;
  localparam int EXTRACT_CREDITS = 16;
  localparam int PWR_ACK_HOLDOFF = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int QUIET_PERIODS = 5;

  // Goal for uniform vertices over a sustained steady window of 20,000 cycles, in Mops
  // The goal allows 0.11% of the window's operation slots to be lost, so a steering change
  // that holds back queued inserts or idles tiles fails, while a few slots more or less
  // pass.
  localparam real RANDOM_GOAL_MOPS = 6795.0;
  localparam int RANDOM_WINDOW_CYCLES = 20000;

  // Run settings
  real period_ns = 1.176;
  real fabric_period_ns = 2.5;
  int unsigned seed = 1;
  string test_name = "workload";
  int trace = 0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic ins_valid [4] = '{default: 1'b0};
  logic [33:0] ins_data [4] = '{default: '0};
  logic ins_ready [4];
  logic ext_valid [4];
  logic [33:0] ext_data [4];
  logic ext_ready [4] = '{default: 1'b0};

  logic mem_req_valid;
  logic [127:0] mem_req_data;
  logic mem_req_ready = 1'b0;
  logic mem_rsp_valid = 1'b0;
  logic [127:0] mem_rsp_data = '0;
  logic mem_rsp_ready;

  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic pwr_req;
  logic pwr_ack = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // Single AHB-Lite slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  pqs_top dut (
    .clk           (clk),
    .fabric_clk    (fabric_clk),
    .rst_n         (rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .ins0_valid    (ins_valid[0]),
    .ins0_data     (ins_data[0]),
    .ins0_ready    (ins_ready[0]),
    .ins1_valid    (ins_valid[1]),
    .ins1_data     (ins_data[1]),
    .ins1_ready    (ins_ready[1]),
    .ins2_valid    (ins_valid[2]),
    .ins2_data     (ins_data[2]),
    .ins2_ready    (ins_ready[2]),
    .ins3_valid    (ins_valid[3]),
    .ins3_data     (ins_data[3]),
    .ins3_ready    (ins_ready[3]),
    .ext0_valid    (ext_valid[0]),
    .ext0_data     (ext_data[0]),
    .ext0_ready    (ext_ready[0]),
    .ext1_valid    (ext_valid[1]),
    .ext1_data     (ext_data[1]),
    .ext1_ready    (ext_ready[1]),
    .ext2_valid    (ext_valid[2]),
    .ext2_data     (ext_data[2]),
    .ext2_ready    (ext_ready[2]),
    .ext3_valid    (ext_valid[3]),
    .ext3_data     (ext_data[3]),
    .ext3_ready    (ext_ready[3]),
    .mem_req_valid (mem_req_valid),
    .mem_req_data  (mem_req_data),
    .mem_req_ready (mem_req_ready),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_ready (mem_rsp_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  longint cycle = 0;
  longint fabric_cycle = 0;
  int error_count = 0;
  longint watchdog_cycles = 60000;
  bit clocks_running = 0;
  bit clocks_held = 0;
  real fabric_offset_ns = 0.0;

  // Scoreboard
  byte unsigned vertex_state [VERTICES];
  logic [15:0] vertex_key [VERTICES];
  int held_count = 0;
  int held_per_tile [8] = '{default: 0};
  int queued_per_tile [8] = '{default: 0};

  // Transfer counts since the last core reset
  longint inserts_accepted = 0;
  longint entries_delivered = 0;
  longint spill_writes = 0;
  longint refill_reads = 0;
  longint window_transfers = 0;
  longint window_insert_stalls = 0;
  longint window_stalls_shared = 0;
  longint window_shared_cycles = 0;
  longint window_extract_gaps = 0;
  longint window_spill_cycles = 0;
  longint window_refill_cycles = 0;
  longint window_response_cycles = 0;
  longint window_request_waits = 0;
  int window_fewest [8];
  bit window_open = 0;

  // Stream watch: ready runs, gaps between inserts and transfers while it is on
  bit watch_on = 0;
  longint watch_start = 0;
  int ready_low_run [4] = '{default: 0};
  int longest_ready_low [4] = '{default: 0};
  longint watch_accept [4] = '{default: 0};
  int longest_accept_gap [4] = '{default: 0};
  longint watch_inserts = 0;
  longint watch_extracts = 0;

  // Insert sources
  int source_mode = SOURCE_QUEUE;
  int spread_budget = 0;
  int fill_target [8] = '{default: 0};
  int hot_tile = 0;
  int insert_gap_percent = 0;
  int key_low = 0;
  int key_high = 65535;
  logic [33:0] insert_queue [4][$];
  longint last_accept_cycle [4] = '{default: 0};
  int accepted_tile [4][2] = '{default: '{default: -1}};
  bit offered_from_queue [4] = '{default: 1'b0};

  // Extract sinks
  int sink_mode [4] = '{default: SINK_CLOSED};
  int sink_percent [4] = '{default: 50};
  int sink_period = 4;
  int burst_left [4] = '{default: 0};
  bit burst_high [4] = '{default: 1'b0};
  longint last_delivery_cycle = 0;

  // Tile ordering check
  bit order_check = 0;
  int order_skip [4] = '{default: 0};
  int chain_low [4][8];
  int chain_high [4][8];
  int order_checked = 0;

  // Bank model of a tile whose heaps hold one high key and low keys come back by refill
  // An extract accepted at a tile in cycle t is answered in t + 4 and passes the notch and relay
  // registers, the stream's FIFO and its output register, so an open stream gives it at the edge
  // that ends t + 8. A response taken on mem_rsp passes the centre hub, relay and notch registers
  // and shows in the tile's refill buffer 4 cycles later. The model runs 10 cycles behind, so that
  // the entry of every extract it issues has come out.
  localparam logic [15:0] HIGH_KEY = 16'hffff;
  localparam int RESPONSE_DELAY = 8;
  localparam int REFILL_DELAY = 4;
  localparam int MODEL_LAG = 10;
  bit model_on [8] = '{default: 1'b0};
  int model_high [8][2];
  logic [31:0] model_low [8][2][$];
  bit model_free [8][2];
  bit model_older [8];
  longint model_older_accept [8];
  logic [31:0] model_buffer [8][$];
  longint model_buffer_visible [8][$];
  logic [31:0] model_result [8][longint];
  longint model_cycle [8];
  int model_checked [8];
  int model_replaced [8];
  int model_passed_up [8];
  int model_refill_inserts [8];
  int model_stale [4] = '{default: 0};
  bit model_tiles [8] = '{default: 1'b0};

  // Memory model
  logic [63:0] memory_words [logic [31:0]];
  int bucket_depth [8][16];
  logic [127:0] response_data [$];
  longint response_due [$];
  int memory_latency = 20;
  int memory_ready_percent = 90;
  int response_gap_percent = 0;
  int memory_stall_left = 0;
  longint memory_last_activity = 0;
  bit fence_required = 0;
  bit fence_returned = 0;
  logic [31:0] fence_alternative_base = '0;
  int fences_seen = 0;

  // Register shadows in the core domain
  bit shadow_enable = 0;
  logic [3:0] shadow_shift = 4'd12;
  logic [6:0] shadow_refill_low = 7'd96;
  logic [31:0] shadow_spill_base = '0;
  longint enable_change_cycle = 0;

  // Core reset tracking
  int reset_low_edges = 0;
  longint edges_since_release = 64'd1 << 40;
  bit core_alive = 0;
  int core_reset_count = 0;

  // Fabric reset tracking
  int fabric_low_edges = 0;
  bit fabric_alive = 0;

  // Regulator model
  int regulator_on_cycles = 20;
  int regulator_off_cycles = 20;
  bit supply_on = 0;
  longint supply_rise_cycle = 0;
  longint supply_fall_cycle = 0;

  // Port rule state
  bit previous_pwr_req = 1'b1;
  bit previous_ext_stall [4] = '{default: 1'b0};
  logic [33:0] previous_ext_data [4];
  bit previous_req_stall = 0;
  logic [127:0] previous_req_data;
  longint test_mode_cycle = 0;
  bit scan_phase = 0;
  logic scan_en_last = 1'b0;
  logic test_mode_last = 1'b0;
  real scan_en_change_ns = -1.0e6;
  real test_mode_change_ns = -1.0e6;

  // Sleep sweep probe
  int watch_stream = -1;
  longint watch_low_cycle = -1;
  int sleep_gaps_seen [64] = '{default: 0};
  int sleep_offset_sum = 0;
  int sleep_offset_count = 0;

  // Power-state observations
  int states_seen [8] = '{default: 0};
  int previous_state = -1;
  int previous_state_reset = -1;
  longint previous_state_cycle = 0;

  // Values applied a hold time after each edge
  logic drive_ins_valid [4] = '{default: 1'b0};
  logic [33:0] drive_ins_data [4] = '{default: '0};
  logic drive_ext_ready [4] = '{default: 1'b0};
  logic drive_mem_req_ready = 1'b0;
  logic drive_mem_rsp_valid = 1'b0;
  logic [127:0] drive_mem_rsp_data = '0;
  logic [39:0] drive_scan_in = '0;
  real fabric_hold_ns = 0.3;

  // AHB master
  bit ahb_busy = 0;
  bit scramble_on_abort = 0;
  int ahb_limit = 2000;

  // Reports and errors

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Steering hash

  function automatic logic [2:0] fold(input logic [15:0] handle);
    return handle[2:0] ^ handle[5:3] ^ handle[8:6] ^ handle[11:9] ^ handle[14:12] ^ {2'b00, handle[15]};
  endfunction

  function automatic int tile_of(input logic [17:0] vertex);
    logic [2:0] folded;
    folded = fold(vertex[17:2]);
    return int'({folded[2], folded[1:0] ^ vertex[1:0]});
  endfunction

  function automatic logic [17:0] vertex_of(input logic [15:0] handle, input int tile);
    logic [2:0] folded;
    logic [2:0] tile_bits;
    folded = fold(handle);
    tile_bits = 3'(tile);
    return {handle, tile_bits[1:0] ^ folded[1:0]};
  endfunction

  function automatic int home_bucket(input logic [15:0] key);
    int bucket;
    bucket = int'(key >> shadow_shift);
    return (bucket > 15) ? 15 : bucket;
  endfunction

  function automatic int tile_depth(input int tile);
    int total = 0;
    for (int bucket = 0; bucket < 16; bucket++) total += bucket_depth[tile][bucket];
    return total;
  endfunction

  function automatic int total_depth();
    int total = 0;
    for (int tile = 0; tile < 8; tile++) total += tile_depth(tile);
    return total;
  endfunction

  function automatic int refill_mark();
    if (shadow_refill_low == 0) return 1;
    return (shadow_refill_low > 126) ? 126 : int'(shadow_refill_low);
  endfunction

  // Vertex allocation

  function automatic logic [17:0] allocate_vertex(input int tile);
    logic [15:0] handle;
    logic [17:0] vertex;
    logic [2:0] folded;
    logic [2:0] tile_bits;
    tile_bits = 3'(tile);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      handle = 16'($urandom);
      folded = fold(handle);
      if (folded[2] != tile_bits[2]) handle[14] = ~handle[14];
      vertex = vertex_of(handle, tile);
      if (vertex_state[vertex] == FREE) begin
        vertex_state[vertex] = QUEUED;
        queued_per_tile[tile]++;
        return vertex;
      end
    end
    fail($sformatf("no free vertex left for tile %0d", tile));
    return '0;
  endfunction

  function automatic logic [15:0] random_key();
    return 16'($urandom_range(key_high, key_low));
  endfunction

  function automatic logic [33:0] new_item(input int tile);
    logic [17:0] vertex;
    logic [15:0] key;
    vertex = allocate_vertex(tile);
    key = random_key();
    vertex_key[vertex] = key;
    return {key, vertex};
  endfunction

  // Queue count inserts on random streams, to random tiles unless one is given
  function automatic void queue_inserts(input int count, input int tile = -1, input int stream = -1);
    int target_tile;
    int target_stream;
    for (int index = 0; index < count; index++) begin
      target_tile = (tile < 0) ? int'($urandom_range(7)) : tile;
      target_stream = (stream < 0) ? int'($urandom_range(3)) : stream;
      insert_queue[target_stream].push_back(new_item(target_tile));
    end
  endfunction

  function automatic int queued_inserts();
    int total = 0;
    for (int stream = 0; stream < 4; stream++) total += insert_queue[stream].size() + int'(ins_valid[stream]);
    return total;
  endfunction

  // Core reset bookkeeping

  function automatic void core_reset_begins();
    int lost = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      if (vertex_state[vertex] == HELD) begin
        vertex_state[vertex] = LOST;
        lost++;
      end
    end
    held_count = 0;
    for (int tile = 0; tile < 8; tile++) held_per_tile[tile] = 0;
    fence_required = 1;
    fence_returned = 0;
    core_reset_count++;
    if (core_alive) progress($sformatf("core reset seen, %0d entries given up", lost));
  endfunction

  function automatic void core_reset_ends();
    shadow_enable = 0;
    shadow_shift = 4'd12;
    shadow_refill_low = 7'd96;
    shadow_spill_base = '0;
    inserts_accepted = 0;
    entries_delivered = 0;
    spill_writes = 0;
    refill_reads = 0;
  endfunction

  function automatic bit in_reset_grace();
    return reset_low_edges >= 1 && reset_low_edges <= 4;
  endfunction

  // Ports show their reset values from the fifth edge with rst_n low to the third edge after it rises
  function automatic bit in_reset_window();
    return reset_low_edges >= 5 || (edges_since_release >= 1 && edges_since_release <= 3);
  endfunction

  // Port rules at each rising edge of clk

  function automatic void check_ports();
    bit any_ready;

    if (scan_phase) begin
      if (pwr_req !== 1'b1) fail("pwr_req not high during scan shift");
      return;
    end

    if (!core_alive) return;

    // Control outputs are never unknown
    if (!in_reset_window() && !in_reset_grace()) begin
      for (int stream = 0; stream < 4; stream++) begin
        if ($isunknown(ins_ready[stream])) fail($sformatf("ins%0d_ready unknown", stream));
        if ($isunknown(ext_valid[stream])) fail($sformatf("ext%0d_valid unknown", stream));
        if (ext_valid[stream] === 1'b1 && $isunknown(ext_data[stream])) fail($sformatf("ext%0d_data unknown", stream));
      end
      if ($isunknown(mem_req_valid)) fail("mem_req_valid unknown");
      if (mem_req_valid === 1'b1 && $isunknown(mem_req_data)) fail("mem_req_data unknown");
      if ($isunknown(mem_rsp_ready)) fail("mem_rsp_ready unknown");
    end
    if ($isunknown(pwr_req) && !in_reset_grace()) fail("pwr_req unknown");

    // Nothing is accepted or offered while the core is in reset
    if (in_reset_window()) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (ins_ready[stream] !== 1'b0) fail($sformatf("ins%0d_ready high in core reset", stream));
        if (ext_valid[stream] !== 1'b0) fail($sformatf("ext%0d_valid high in core reset", stream));
      end
      if (mem_req_valid !== 1'b0) fail("mem_req_valid high in core reset");
      if (mem_rsp_ready !== 1'b0) fail("mem_rsp_ready high in core reset");
    end

    any_ready = 0;
    for (int stream = 0; stream < 4; stream++) any_ready |= (ins_ready[stream] === 1'b1);

    // Inserts wait for a fresh acknowledge after a core reset
    if (any_ready && reset_low_edges == 0 && edges_since_release <= PWR_ACK_HOLDOFF)
      fail($sformatf("insert port ready %0d cycles after core reset", edges_since_release));

    // Inserts need powered tiles
    if (any_ready && test_mode !== 1'b1) begin
      if (!supply_on) fail("insert port ready while the tile supply is off");
      else if (cycle - supply_rise_cycle < 16) fail("insert port ready less than 16 cycles after the supply returned");
      if (pwr_req !== 1'b1) fail("insert port ready while pwr_req is low");
    end

    // Disabled block takes no inserts
    if (any_ready && !shadow_enable && cycle - enable_change_cycle > 8) fail("insert port ready while disabled");

    // test_mode holds pwr_req high
    if (test_mode === 1'b1 && cycle - test_mode_cycle > 2 && pwr_req !== 1'b1) fail("pwr_req low in test_mode");

    // Sleep only with nothing held
    if (previous_pwr_req && pwr_req === 1'b0 && test_mode !== 1'b1 && !in_reset_grace() && !in_reset_window()) begin
      if (held_count != 0) fail($sformatf("pwr_req fell with %0d entries held", held_count));
      if (total_depth() != 0) fail($sformatf("pwr_req fell with %0d entries in buckets", total_depth()));
      if (response_data.size() != 0) fail($sformatf("pwr_req fell with %0d reads in flight", response_data.size()));
    end
    previous_pwr_req = (pwr_req === 1'b1);

    // Valid stays up and data stays put until taken
    for (int stream = 0; stream < 4; stream++) begin
      if (previous_ext_stall[stream] && !in_reset_grace() && !in_reset_window()) begin
        if (ext_valid[stream] !== 1'b1) fail($sformatf("ext%0d_valid withdrawn before ready", stream));
        else if (ext_data[stream] !== previous_ext_data[stream]) fail($sformatf("ext%0d_data changed while stalled", stream));
      end
      previous_ext_stall[stream] = (ext_valid[stream] === 1'b1) && !ext_ready[stream];
      previous_ext_data[stream] = ext_data[stream];
    end
    if (previous_req_stall && !in_reset_grace() && !in_reset_window()) begin
      if (mem_req_valid !== 1'b1) fail("mem_req_valid withdrawn before ready");
      else if (mem_req_data !== previous_req_data) fail("mem_req_data changed while stalled");
    end
    previous_req_stall = (mem_req_valid === 1'b1) && !mem_req_ready;
    previous_req_data = mem_req_data;
  endfunction

  // Insert side

  function automatic void take_insert(input int stream);
    logic [17:0] vertex;
    int tile;
    vertex = ins_data[stream][17:0];
    tile = tile_of(vertex);
    if (vertex_state[vertex] != QUEUED) begin
      fail($sformatf("ins%0d accepted vertex %0d in state %0d", stream, vertex, vertex_state[vertex]));
      return;
    end
    queued_per_tile[tile]--;
    if (reset_low_edges > 0) begin
      vertex_state[vertex] = LOST;
    end else begin
      vertex_state[vertex] = HELD;
      held_count++;
      held_per_tile[tile]++;
    end
    inserts_accepted++;
    if (window_open) window_transfers++;
    if (watch_on) begin
      watch_inserts++;
      if (cycle - watch_accept[stream] > longest_accept_gap[stream]) longest_accept_gap[stream] = int'(cycle - watch_accept[stream]);
      watch_accept[stream] = cycle;
    end
    last_accept_cycle[stream] = cycle;
    accepted_tile[stream][1] = accepted_tile[stream][0];
    accepted_tile[stream][0] = tile;
    if (trace > 1) progress($sformatf("ins%0d vertex %0d key %0d tile %0d", stream, vertex, ins_data[stream][33:18], tile));
  endfunction

  function automatic bit spread_item(inout logic [7:0] used_tiles, output logic [33:0] item);
    int candidates [$];
    int tile;
    item = '0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (used_tiles[candidate] || fill_target[candidate] < 0) continue;
      if (fill_target[candidate] > 0 && held_per_tile[candidate] + queued_per_tile[candidate] >= fill_target[candidate]) continue;
      candidates.push_back(candidate);
    end
    if (candidates.size() == 0) return 1'b0;
    tile = candidates[$urandom_range(candidates.size() - 1)];
    used_tiles[tile] = 1'b1;
    item = new_item(tile);
    return 1'b1;
  endfunction

  // Draw a free vertex uniformly, so its tile follows the steering hash alone
  function automatic logic [33:0] random_vertex_item();
    logic [17:0] vertex;
    logic [15:0] key;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      vertex = 18'($urandom);
      if (vertex_state[vertex] != FREE) continue;
      vertex_state[vertex] = QUEUED;
      queued_per_tile[tile_of(vertex)]++;
      key = random_key();
      vertex_key[vertex] = key;
      return {key, vertex};
    end
    fail("no free vertex left");
    return '0;
  endfunction

  function automatic void drive_inserts();
    bit next_valid [4];
    logic [33:0] next_data [4];
    logic [7:0] used_tiles;
    int order [4];
    int swap_index;
    int swap_value;

    // Retire accepted items
    for (int stream = 0; stream < 4; stream++) begin
      next_valid[stream] = ins_valid[stream];
      next_data[stream] = ins_data[stream];
      if (ins_valid[stream] && ins_ready[stream] === 1'b1 && core_alive && !scan_phase) begin
        take_insert(stream);
        next_valid[stream] = 1'b0;
        if (offered_from_queue[stream]) void'(insert_queue[stream].pop_front());
        offered_from_queue[stream] = 1'b0;
      end
    end

    // Offer new items
    if (source_mode == SOURCE_SPREAD) begin
      used_tiles = '0;
      for (int stream = 0; stream < 4; stream++)
        if (next_valid[stream]) used_tiles[tile_of(next_data[stream][17:0])] = 1'b1;
      for (int stream = 0; stream < 4; stream++) order[stream] = stream;
      for (int stream = 3; stream > 0; stream--) begin
        swap_index = $urandom_range(stream);
        swap_value = order[stream];
        order[stream] = order[swap_index];
        order[swap_index] = swap_value;
      end
      for (int index = 0; index < 4; index++) begin
        if (next_valid[order[index]] || spread_budget <= 0) continue;
        if (spread_item(used_tiles, next_data[order[index]])) begin
          next_valid[order[index]] = 1'b1;
          spread_budget--;
        end
      end
    end else if (source_mode == SOURCE_RANDOM) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (next_valid[stream] || spread_budget <= 0) continue;
        next_valid[stream] = 1'b1;
        next_data[stream] = random_vertex_item();
        spread_budget--;
      end
    end else if (source_mode == SOURCE_HOT) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (next_valid[stream] || spread_budget <= 0) continue;
        next_valid[stream] = 1'b1;
        next_data[stream] = new_item(hot_tile);
        spread_budget--;
      end
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        if (next_valid[stream] || insert_queue[stream].size() == 0) continue;
        if ($urandom_range(99) < insert_gap_percent) continue;
        next_valid[stream] = 1'b1;
        next_data[stream] = insert_queue[stream][0];
        offered_from_queue[stream] = 1'b1;
      end
    end

    for (int stream = 0; stream < 4; stream++) begin
      drive_ins_valid[stream] = next_valid[stream];
      drive_ins_data[stream] = next_data[stream];
    end
  endfunction

  // Bank model

  // The intake rules of the Sapele-PQS Specification, section Intake and root selector, for a tile
  // that takes extracts alone. Each bank is held as its count of high keys and its other entries in
  // rising key order, so its root is the smallest of those or the high key.
  function automatic void model_start(input int tile);
    model_on[tile] = 1;
    model_tiles[tile] = 1;
    for (int bank = 0; bank < 2; bank++) begin
      model_high[tile][bank] = 63;
      model_low[tile][bank].delete();
      model_free[tile][bank] = 1;
    end
    model_older[tile] = 0;
    model_buffer[tile].delete();
    model_buffer_visible[tile].delete();
    model_result[tile].delete();
    model_cycle[tile] = cycle + 1;
    model_checked[tile] = 0;
    model_replaced[tile] = 0;
    model_passed_up[tile] = 0;
    model_refill_inserts[tile] = 0;
  endfunction

  function automatic int model_count(input int tile, input int bank);
    return model_high[tile][bank] + model_low[tile][bank].size();
  endfunction

  function automatic logic [15:0] model_root(input int tile, input int bank);
    return (model_low[tile][bank].size() != 0) ? model_low[tile][bank][0][31:16] : HIGH_KEY;
  endfunction

  function automatic void model_add(input int tile, input int bank, input logic [31:0] entry);
    int index;
    if (entry[31:16] == HIGH_KEY) begin
      model_high[tile][bank]++;
      return;
    end
    index = 0;
    while (index < model_low[tile][bank].size() && model_low[tile][bank][index][31:16] < entry[31:16]) index++;
    model_low[tile][bank].insert(index, entry);
  endfunction

  function automatic logic [31:0] model_take_root(input int tile, input int bank);
    if (model_low[tile][bank].size() != 0) return model_low[tile][bank].pop_front();
    model_high[tile][bank]--;
    return {HIGH_KEY, 16'h0};
  endfunction

  // Compare the entry that the tile gave for the extract accepted in a cycle with the model's
  function automatic void model_compare(input int tile, input longint accept, input logic [31:0] expected, input string source,
                                        input string state);
    logic [31:0] given;
    if (!model_result[tile].exists(accept)) begin
      fail($sformatf("bank model of tile %0d: no entry came out for the extract accepted in cycle %0d", tile, accept));
      model_on[tile] = 0;
      return;
    end
    given = model_result[tile][accept];
    model_result[tile].delete(accept);
    model_checked[tile]++;
    if (given[31:16] != expected[31:16] || (expected[31:16] != HIGH_KEY && given[15:0] != expected[15:0])) begin
      fail($sformatf("bank model of tile %0d: the extract accepted in cycle %0d gave key %04h handle %04h, where %s gives key %04h handle %04h (%s)",
                     tile, accept, given[31:16], given[15:0], source, expected[31:16], expected[15:0], state));
      model_on[tile] = 0;
    end
  endfunction

  // One cycle of the intake, from the extracts accepted and the refills that arrived before it
  function automatic void model_step(input int tile, input longint now);
    bit newer;
    bit older;
    bit buffer_valid;
    logic [31:0] buffer_entry;
    bit free [2];
    bit can_extract [2];
    bit can_insert [2];
    int count [2];
    bit any_extract;
    bit any_insert;
    bit extract_bank;
    bit insert_bank;
    bit lone_extract_ok;
    bit older_issue;
    bit newer_issue;
    bit buffer_insert;
    bit bank;
    bit issued [2];
    longint accept;
    logic [31:0] root_entry;
    string state;

    newer = model_result[tile].exists(now - 1);
    older = model_older[tile];
    buffer_valid = model_buffer[tile].size() != 0 && model_buffer_visible[tile][0] <= now;
    buffer_entry = buffer_valid ? model_buffer[tile][0] : '0;
    for (int index = 0; index < 2; index++) begin
      free[index] = model_free[tile][index];
      count[index] = model_count(tile, index);
      can_extract[index] = free[index] && count[index] != 0;
      can_insert[index] = free[index] && count[index] != 63;
      issued[index] = 0;
    end

    // A nearly empty bank can answer with rsp_none, which the ports never show
    if (count[0] < 4 || count[1] < 4) begin
      progress($sformatf("bank model of tile %0d stops with %0d and %0d entries in its banks", tile, count[0], count[1]));
      model_on[tile] = 0;
      return;
    end

    any_extract = can_extract[0] || can_extract[1];
    any_insert = can_insert[0] || can_insert[1];

    // Smaller root with both banks free, bank 0 on a tie, else the free bank
    extract_bank = (can_extract[0] && can_extract[1]) ? (model_root(tile, 1) < model_root(tile, 0)) : !can_extract[0];
    insert_bank = (can_insert[0] && can_insert[1]) ? (count[0] > count[1]) : !can_insert[0];

    // A lone free bank that holds fewer entries leaves a new extract waiting a cycle
    lone_extract_ok = (free[0] && free[1]) || (free[0] ? !(count[1] > count[0]) : !(count[0] > count[1]));

    older_issue = older && any_extract;
    newer_issue = newer && !older_issue && any_extract && lone_extract_ok;
    buffer_insert = !older && !newer && buffer_valid && any_insert;
    if (older && !older_issue) begin
      fail($sformatf("bank model of tile %0d: the extract accepted in cycle %0d finds no free bank", tile, model_older_accept[tile]));
      model_on[tile] = 0;
      return;
    end

    if (older_issue || newer_issue) begin
      accept = older_issue ? model_older_accept[tile] : now - 1;
      bank = extract_bank;
      state = $sformatf("banks %s and %s with %0d and %0d entries, roots %04h and %04h, refill buffer %s",
                        free[0] ? "free" : "busy", free[1] ? "free" : "busy", count[0], count[1],
                        model_root(tile, 0), model_root(tile, 1), buffer_valid ? $sformatf("%04h", buffer_entry[31:16]) : "empty");
      if (buffer_valid && buffer_entry[31:16] < model_root(tile, bank)) begin
        // Refill entry below the root is the result, and the bank is left alone
        void'(model_buffer[tile].pop_front());
        void'(model_buffer_visible[tile].pop_front());
        model_passed_up[tile]++;
        model_compare(tile, accept, buffer_entry, "the refill buffer", state);
      end else begin
        root_entry = model_take_root(tile, bank);
        if (buffer_valid) begin
          void'(model_buffer[tile].pop_front());
          void'(model_buffer_visible[tile].pop_front());
          model_add(tile, bank, buffer_entry);
          model_replaced[tile]++;
        end
        issued[bank] = 1;
        model_compare(tile, accept, root_entry, $sformatf("the root of bank %0d", bank), state);
      end
    end else if (buffer_insert) begin
      // Refill entry into a free bank with room, the emptier one when both are free
      void'(model_buffer[tile].pop_front());
      void'(model_buffer_visible[tile].pop_front());
      model_add(tile, insert_bank, buffer_entry);
      issued[insert_bank] = 1;
      model_refill_inserts[tile]++;
    end

    // Advance the window and the banks
    model_older[tile] = newer && !newer_issue;
    model_older_accept[tile] = now - 1;
    for (int index = 0; index < 2; index++) model_free[tile][index] = !issued[index];
  endfunction

  function automatic void model_advance();
    for (int tile = 0; tile < 8; tile++)
      while (model_on[tile] && model_cycle[tile] + MODEL_LAG <= cycle) begin
        model_step(tile, model_cycle[tile]);
        model_cycle[tile]++;
      end
  endfunction

  // Record each modelled entry by the cycle its extract reached the tile
  function automatic void model_delivery(input int stream, input int tile, input logic [31:0] entry);
    longint accept;
    if (model_stale[stream] > 0) begin
      model_stale[stream]--;
      if (model_tiles[tile]) fail($sformatf("ext%0d gave an entry of tile %0d from the bank model phase, so the model missed an extract", stream, tile));
    end
    if (!model_on[tile]) return;
    accept = cycle - RESPONSE_DELAY;
    if (stream != 0 || accept + 1 < model_cycle[tile] || model_result[tile].exists(accept)) begin
      fail($sformatf("bank model of tile %0d: ext%0d gave key %04h at a time the model cannot place", tile, stream, entry[31:16]));
      model_on[tile] = 0;
      return;
    end
    model_result[tile][accept] = entry;
  endfunction

  // Extract side

  function automatic void check_order(input int stream, input int tile, input logic [15:0] key);
    if (order_skip[stream] > 0) begin
      order_skip[stream]--;
      return;
    end
    order_checked++;
    if (int'(key) >= chain_high[stream][tile]) begin
      chain_high[stream][tile] = int'(key);
    end else if (int'(key) >= chain_low[stream][tile]) begin
      chain_low[stream][tile] = int'(key);
    end else begin
      fail($sformatf("tile %0d returned key %0d on ext%0d after keys %0d and %0d, so one bank gave keys out of order",
                     tile, key, stream, chain_low[stream][tile], chain_high[stream][tile]));
    end
  endfunction

  function automatic void take_extract(input int stream);
    logic [17:0] vertex;
    logic [15:0] key;
    int tile;
    vertex = ext_data[stream][17:0];
    key = ext_data[stream][33:18];
    tile = tile_of(vertex);
    case (vertex_state[vertex])
      HELD: begin
        if (key != vertex_key[vertex])
          fail($sformatf("ext%0d vertex %0d came out with key %0d, inserted with %0d", stream, vertex, key, vertex_key[vertex]));
        vertex_state[vertex] = FREE;
        held_count--;
        held_per_tile[tile]--;
        if (order_check) check_order(stream, tile, key);
      end
      LOST: begin
        if (in_reset_grace()) vertex_state[vertex] = RETIRED;
        else fail($sformatf("ext%0d returned vertex %0d from before a core reset", stream, vertex));
      end
      default: fail($sformatf("ext%0d returned vertex %0d key %0d in state %0d", stream, vertex, key, vertex_state[vertex]));
    endcase
    model_delivery(stream, tile, {key, vertex[17:2]});
    entries_delivered++;
    if (window_open) window_transfers++;
    if (watch_on) watch_extracts++;
    last_delivery_cycle = cycle;
    if (trace > 1) progress($sformatf("ext%0d vertex %0d key %0d tile %0d", stream, vertex, key, tile));
  endfunction

  function automatic void drive_sinks();
    bit next_ready;
    for (int stream = 0; stream < 4; stream++) begin
      if (ext_ready[stream] && ext_valid[stream] === 1'b1 && core_alive && !scan_phase) take_extract(stream);
      case (sink_mode[stream])
        SINK_OPEN: next_ready = 1'b1;
        SINK_RANDOM: next_ready = ($urandom_range(99) < sink_percent[stream]);
        SINK_BURSTS: begin
          if (burst_left[stream] <= 0) begin
            burst_high[stream] = ~burst_high[stream];
            burst_left[stream] = $urandom_range(burst_high[stream] ? 40 : 60, 1);
          end
          burst_left[stream]--;
          next_ready = burst_high[stream];
        end
        SINK_PACED: next_ready = (cycle % sink_period) == 0;
        default: next_ready = 1'b0;
      endcase
      if (scan_phase) next_ready = 1'b0;
      drive_ext_ready[stream] = next_ready;
    end
  endfunction

  // Memory model

  function automatic void memory_request(input logic [127:0] request);
    bit is_write;
    bit is_fence;
    logic [2:0] tag;
    logic [31:0] address;
    logic [63:0] word;
    logic [31:0] offset;
    int index;
    int tile;
    int bucket;
    int slot;
    logic [17:0] vertex;
    logic [15:0] key;
    int home;
    logic [2:0] folded;
    logic [2:0] tile_bits;

    is_write = request[100];
    is_fence = request[99];
    tag = request[98:96];
    address = request[95:64];
    word = request[63:0];
    memory_last_activity = cycle;
    if (trace > 1) progress($sformatf("mem request %h", request));

    if (request[127:101] != '0) fail($sformatf("mem request has reserved bits set: %h", request));

    // Fence read after a core reset
    if (is_fence) begin
      fences_seen++;
      if (is_write) fail("fence marker on a write");
      if (word != '0) fail("fence read carries data");
      if (!fence_required) fail("fence read without a core reset");
      if (address != shadow_spill_base && address != fence_alternative_base)
        fail($sformatf("fence read at %h, spill base is %h", address, shadow_spill_base));
      fence_required = 0;
      for (int reset_tile = 0; reset_tile < 8; reset_tile++)
        for (int reset_bucket = 0; reset_bucket < 16; reset_bucket++) bucket_depth[reset_tile][reset_bucket] = 0;
      response_data.push_back({60'h0, 1'b1, tag, memory_words.exists(address) ? memory_words[address] : 64'h0000_0000_ffff_0000});
      response_due.push_back(cycle + memory_latency);
      return;
    end

    if ((fence_required || !fence_returned) && !in_reset_grace()) fail("spill or refill sent before the fence read returned");

    // Address decode
    offset = address - shadow_spill_base;
    if (offset[2:0] != 3'b000 || offset >= 32'(8 * 16 * BUCKET_SLOTS * 8)) begin
      fail($sformatf("mem address %h outside the spill area at %h", address, shadow_spill_base));
      return;
    end
    index = int'(offset >> 3);
    slot = index % BUCKET_SLOTS;
    bucket = (index / BUCKET_SLOTS) % 16;
    tile = index / (16 * BUCKET_SLOTS);
    if (int'(tag) != tile) fail($sformatf("mem request tag %0d for an address of tile %0d", tag, tile));

    if (is_write) begin
      if (word[63:32] != '0) fail($sformatf("spill word has upper bits set: %h", word));
      key = word[31:16];
      folded = fold(word[15:0]);
      tile_bits = 3'(tile);
      if (folded[2] != tile_bits[2]) begin
        fail($sformatf("tile %0d spilled handle %h that does not belong to it", tile, word[15:0]));
        return;
      end
      vertex = vertex_of(word[15:0], tile);
      if (vertex_state[vertex] == LOST && in_reset_grace()) begin
        // spilled just before a core reset
      end else if (vertex_state[vertex] != HELD) begin
        fail($sformatf("tile %0d spilled vertex %0d that it does not hold (state %0d)", tile, vertex, vertex_state[vertex]));
      end else if (key != vertex_key[vertex]) begin
        fail($sformatf("tile %0d spilled vertex %0d with key %0d, inserted with %0d", tile, vertex, key, vertex_key[vertex]));
      end
      home = home_bucket(key);
      if (bucket_depth[tile][home] < BUCKET_SLOTS && bucket != home)
        fail($sformatf("tile %0d spilled key %0d to bucket %0d, its bucket %0d has room", tile, key, bucket, home));
      if (slot != bucket_depth[tile][bucket])
        fail($sformatf("tile %0d bucket %0d spill to slot %0d, depth is %0d", tile, bucket, slot, bucket_depth[tile][bucket]));
      if (bucket_depth[tile][bucket] < BUCKET_SLOTS) bucket_depth[tile][bucket]++;
      memory_words[address] = word;
      spill_writes++;
    end else begin
      if (word != '0) fail("refill read carries data");
      if (bucket_depth[tile][bucket] == 0) begin
        fail($sformatf("tile %0d reads empty bucket %0d", tile, bucket));
      end else begin
        if (slot != bucket_depth[tile][bucket] - 1)
          fail($sformatf("tile %0d bucket %0d read of slot %0d, top is %0d", tile, bucket, slot, bucket_depth[tile][bucket] - 1));
        for (int lower = 0; lower < bucket; lower++)
          if (bucket_depth[tile][lower] != 0) fail($sformatf("tile %0d refills bucket %0d while bucket %0d holds entries", tile, bucket, lower));
        bucket_depth[tile][bucket]--;
      end
      response_data.push_back({60'h0, 1'b0, tag, memory_words.exists(address) ? memory_words[address] : 64'hdead_beef_dead_beef});
      response_due.push_back(cycle + memory_latency);
      refill_reads++;
    end
  endfunction

  function automatic void drive_memory();
    bit next_ready;
    bit response_taken;

    // Request
    if (mem_req_ready && mem_req_valid === 1'b1 && core_alive && !scan_phase) memory_request(mem_req_data);

    // Response
    response_taken = 0;
    if (mem_rsp_valid && mem_rsp_ready === 1'b1 && core_alive && !scan_phase) begin
      if (mem_rsp_data[67] && !fence_required && reset_low_edges == 0) fence_returned = 1;
      if (!mem_rsp_data[67] && model_on[mem_rsp_data[66:64]]) begin
        model_buffer[mem_rsp_data[66:64]].push_back(mem_rsp_data[31:0]);
        model_buffer_visible[mem_rsp_data[66:64]].push_back(cycle + REFILL_DELAY);
      end
      void'(response_data.pop_front());
      void'(response_due.pop_front());
      response_taken = 1;
      memory_last_activity = cycle;
    end

    // Hold an offered response until it is taken
    if (!mem_rsp_valid || response_taken) begin
      if (response_data.size() != 0 && response_due[0] <= cycle && $urandom_range(99) >= response_gap_percent && !scan_phase) begin
        drive_mem_rsp_valid = 1'b1;
        drive_mem_rsp_data = response_data[0];
      end else begin
        drive_mem_rsp_valid = 1'b0;
      end
    end
    if (response_data.size() != 0) memory_last_activity = cycle;

    next_ready = ($urandom_range(99) < memory_ready_percent);
    if (memory_stall_left > 0) begin
      memory_stall_left--;
      next_ready = 1'b0;
    end
    if (scan_phase || !core_alive) next_ready = 1'b0;
    drive_mem_req_ready = next_ready;
  endfunction

  // Lost slots in the steady window

  function automatic int presented_tile(input int stream);
    return ins_valid[stream] ? tile_of(ins_data[stream][17:0]) : -1;
  endfunction

  // A stalled stream's skid buffer is full, so it holds its last two accepted inserts and the
  // older one waits. Another stream can share that tile if it presents an insert for it or holds
  // one among its own last two.
  function automatic bit stall_shared(input int stream);
    int waiting;
    waiting = accepted_tile[stream][1];
    if (waiting < 0) return 0;
    for (int other = 0; other < 4; other++) begin
      if (other == stream) continue;
      if (presented_tile(other) == waiting || accepted_tile[other][0] == waiting || accepted_tile[other][1] == waiting) return 1;
    end
    return 0;
  endfunction

  function automatic void count_window_slots();
    int tile;
    bit shared_cycle;

    // Insert stalls, and cycles in which two streams present inserts for one tile
    shared_cycle = 0;
    for (int stream = 0; stream < 4; stream++) begin
      tile = presented_tile(stream);
      for (int other = stream + 1; other < 4; other++)
        if (tile >= 0 && presented_tile(other) == tile) shared_cycle = 1;
      if (ins_valid[stream] && ins_ready[stream] !== 1'b1) begin
        window_insert_stalls++;
        if (stall_shared(stream)) window_stalls_shared++;
      end
      if (ext_ready[stream] && ext_valid[stream] !== 1'b1) window_extract_gaps++;
    end
    if (shared_cycle) window_shared_cycles++;

    // Memory link use
    if (mem_req_valid === 1'b1 && mem_req_ready) begin
      if (mem_req_data[100]) window_spill_cycles++;
      else window_refill_cycles++;
    end else if (mem_req_valid === 1'b1) begin
      window_request_waits++;
    end
    if (mem_rsp_valid && mem_rsp_ready === 1'b1) window_response_cycles++;

    // Entries each tile holds outside memory, inserts and extracts in flight included
    for (int index = 0; index < 8; index++)
      if (held_per_tile[index] - tile_depth(index) < window_fewest[index]) window_fewest[index] = held_per_tile[index] - tile_depth(index);
  endfunction

  // Runs of ready low and the watch around them

  function automatic void count_ready_runs();
    for (int stream = 0; stream < 4; stream++) begin
      if (ins_ready[stream] !== 1'b1) begin
        ready_low_run[stream]++;
        if (ready_low_run[stream] > longest_ready_low[stream]) longest_ready_low[stream] = ready_low_run[stream];
      end else begin
        ready_low_run[stream] = 0;
      end
    end
  endfunction

  function automatic void start_watch();
    watch_on = 1;
    watch_start = cycle;
    watch_inserts = 0;
    watch_extracts = 0;
    for (int stream = 0; stream < 4; stream++) begin
      ready_low_run[stream] = 0;
      longest_ready_low[stream] = 0;
      watch_accept[stream] = cycle;
      longest_accept_gap[stream] = 0;
    end
  endfunction

  // A stream still presenting an insert counts its wait up to the end of the watch
  function automatic longint stop_watch();
    watch_on = 0;
    for (int stream = 0; stream < 4; stream++)
      if (ins_valid[stream] && cycle - watch_accept[stream] > longest_accept_gap[stream])
        longest_accept_gap[stream] = int'(cycle - watch_accept[stream]);
    return cycle - watch_start;
  endfunction

  function automatic string four(input int values [4]);
    return $sformatf("%0d %0d %0d %0d", values[0], values[1], values[2], values[3]);
  endfunction

  // Core-domain bench step

  always @(posedge clk) begin
    // Every process draws from its own generator, so seed this one too
    if (cycle == 0) void'($urandom(seed + 1));
    cycle++;

    // Track rst_n as the block's synchronizer sees it
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      edges_since_release = 0;
      if (reset_low_edges == 1) core_reset_begins();
    end else if (reset_low_edges > 0) begin
      reset_low_edges = 0;
      edges_since_release = 1;
      core_reset_ends();
    end else begin
      edges_since_release++;
      if (edges_since_release == 4 && !core_alive) core_alive = 1;
    end

    check_ports();

    if (window_open) count_window_slots();
    if (watch_on) count_ready_runs();

    drive_inserts();
    drive_sinks();
    drive_memory();
    model_advance();

    if (scan_phase) drive_scan_in = 40'({$urandom, $urandom});

    // Sleep sweep probe on an idle stream
    if (watch_stream >= 0 && watch_low_cycle < 0 && ins_ready[watch_stream] !== 1'b1) watch_low_cycle = cycle;

    if (trace > 2 && cycle % 128 == 0)
      progress($sformatf("ports: ins_valid %b%b%b%b ready %b%b%b%b ext_valid %b%b%b%b ready %b%b%b%b mem %b%b/%b%b pwr %b%b held %0d queued %0d budget %0d",
                         ins_valid[0], ins_valid[1], ins_valid[2], ins_valid[3], ins_ready[0], ins_ready[1], ins_ready[2], ins_ready[3],
                         ext_valid[0], ext_valid[1], ext_valid[2], ext_valid[3], ext_ready[0], ext_ready[1], ext_ready[2], ext_ready[3],
                         mem_req_valid, mem_req_ready, mem_rsp_valid, mem_rsp_ready, pwr_req, pwr_ack, held_count, queued_inserts(), spread_budget));

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // Apply inputs a fifth of a period after the edge, so that no flop of the block on a derived clock sees them early
    #(period_ns * 0.2);
    for (int stream = 0; stream < 4; stream++) begin
      ins_valid[stream] = drive_ins_valid[stream];
      ins_data[stream] = drive_ins_data[stream];
      ext_ready[stream] = drive_ext_ready[stream];
    end
    mem_req_ready = drive_mem_req_ready;
    mem_rsp_valid = drive_mem_rsp_valid;
    mem_rsp_data = drive_mem_rsp_data;
    scan_in = drive_scan_in;
  end

  // Fabric-domain monitor

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (fabric_rst_n !== 1'b1) begin
      fabric_low_edges++;
    end else begin
      if (fabric_low_edges > 0 && !fabric_alive) fabric_alive = 1;
      fabric_low_edges = 0;
    end
    if (fabric_alive && fabric_low_edges == 0 && !scan_phase) begin
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout unknown");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp not OKAY");
    end
  end

  // Regulator model. Once the request falls, the regulator completes its off cycle before the supply returns
  initial begin
    wait (clocks_running);
    void'($urandom(seed + 2));
    forever begin
      wait (pwr_req === 1'b1);
      repeat (regulator_on_cycles) @(posedge clk);
      #(period_ns * $urandom_range(90, 10) / 100.0);
      pwr_ack = 1'b1;
      supply_on = 1;
      supply_rise_cycle = cycle;
      wait (pwr_req === 1'b0);
      repeat (regulator_off_cycles) @(posedge clk);
      #(period_ns * $urandom_range(90, 10) / 100.0);
      pwr_ack = 1'b0;
      supply_on = 0;
      supply_fall_cycle = cycle;
    end
  end

  // Clocks
  // A held clock ends its high phase and then stays low
  initial begin
    wait (clocks_running);
    forever begin
      #(period_ns / 2.0);
      if (clk || !clocks_held) clk = ~clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(fabric_offset_ns);
    forever begin
      #(fabric_period_ns / 2.0);
      if (fabric_clk || !clocks_held) fabric_clk = ~fabric_clk;
    end
  end

  // Scan enable and test mode
  // The layout flow gives paths from scan_en five core periods, and no mode times a change of
  // test_mode. Neither may change within five core periods before a rising edge of either clock.
  always @(scan_en)
    if (scan_en !== scan_en_last) begin
      scan_en_last = scan_en;
      scan_en_change_ns = $realtime;
    end

  always @(test_mode)
    if (test_mode !== test_mode_last) begin
      test_mode_last = test_mode;
      test_mode_change_ns = $realtime;
    end

  function automatic void check_quiet_edge(input string clock_name);
    real quiet_ns;
    quiet_ns = QUIET_PERIODS * period_ns;
    if ($realtime - scan_en_change_ns < quiet_ns)
      fail($sformatf("rising edge of %s at %0.3f ns, %0.3f ns after scan_en changed at %0.3f ns, within the %0.3f ns of %0d core periods",
                     clock_name, $realtime, $realtime - scan_en_change_ns, scan_en_change_ns, quiet_ns, QUIET_PERIODS));
    if ($realtime - test_mode_change_ns < quiet_ns)
      fail($sformatf("rising edge of %s at %0.3f ns, %0.3f ns after test_mode changed at %0.3f ns, within the %0.3f ns of %0d core periods",
                     clock_name, $realtime, $realtime - test_mode_change_ns, test_mode_change_ns, quiet_ns, QUIET_PERIODS));
  endfunction

  always @(posedge clk) check_quiet_edge("clk");
  always @(posedge fabric_clk) check_quiet_edge("fabric_clk");

  // Change scan_en or test_mode with both clocks stopped for five core periods and one more
  task automatic set_test_control(input bit scan, input logic value);
    clocks_held = 1;
    #(fabric_period_ns);
    if (scan) scan_en = value;
    else test_mode = value;
    #((QUIET_PERIODS + 1) * period_ns);
    clocks_held = 0;
  endtask

  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_fabric_cycles(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // Resets

  task automatic pulse_core_reset(input int edges);
    @(negedge clk);
    #(period_ns * $urandom_range(45, 0) / 100.0);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input int edges);
    @(negedge fabric_clk);
    #(fabric_period_ns * $urandom_range(45, 0) / 100.0);
    fabric_rst_n = 1'b0;
    repeat (edges) @(posedge fabric_clk);
    #(fabric_period_ns * $urandom_range(90, 10) / 100.0);
    fabric_rst_n = 1'b1;
  endtask

  // AHB-Lite master

  task automatic ahb_acquire();
    @(posedge fabric_clk);
    while (ahb_busy) @(posedge fabric_clk);
    ahb_busy = 1;
  endtask

  task automatic ahb_release();
    ahb_busy = 0;
  endtask

  // Called just after a rising edge of fabric_clk, like every drive of the master
  task automatic ahb_idle();
    #(fabric_hold_ns);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // A write cut off by a fabric reset no longer owns the bus data, so change it at once. The
  // slave takes the data with its request, before its synchronized reset acts, and must not pick
  // up the bus again while the core is still taking the write. Only the crossing sweep does this,
  // because there no earlier acknowledge can hold the request back into the changed data.
  task automatic scramble_write_data(input logic [31:0] write_data);
    if (!scramble_on_abort) return;
    #(fabric_hold_ns);
    ahb_hwdata = write_data ^ 32'h00ff_ff00;
  endtask

  // One transfer, started just after a rising edge of fabric_clk. done stays 0 when a fabric reset cuts it off
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = 'x;
    while (fabric_rst_n !== 1'b1) @(posedge fabric_clk);

    // Address phase
    #(fabric_hold_ns);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > ahb_limit) begin
        fail($sformatf("AHB address phase at %h held off for %0d cycles", address, waited));
        ahb_idle();
        return;
      end
    end

    // Data phase
    ahb_idle();
    ahb_hwdata = write ? write_data : $urandom;
    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        scramble_write_data(write_data);
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > ahb_limit) begin
        fail($sformatf("AHB %s at %h hangs for %0d cycles", write ? "write" : "read", address, waited));
        return;
      end
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB error response at %h", address));
    done = 1;
    if (trace > 0) progress($sformatf("AHB %s %h: %h", write ? "write" : "read", address, write ? write_data : read_data));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit done, input logic [2:0] size = 3'b010);
    logic [31:0] unused;
    ahb_acquire();
    ahb_transfer(1'b1, address, data, size, unused, done);
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    ahb_acquire();
    ahb_transfer(1'b0, address, '0, 3'b010, data, done);
    ahb_release();
  endtask

  // Transfers with no idle cycle between them. Each address phase is driven in the data
  // phase before it and is taken at that phase's last edge. The bench samples
  // ahb_hreadyout and ahb_hrdata at the falling edge, so each edge's outcome is known
  // before it. length gives the cycles from the edge that took each address phase to
  // the edge that completed its data phase.
  task automatic ahb_pipeline(input int count, input bit write [4], input logic [11:0] address [4],
                              input logic [31:0] write_data [4], output logic [31:0] read_data [4],
                              output int length [4]);
    int waited;
    logic ready;
    logic [31:0] data;
    ahb_acquire();
    for (int index = 0; index <= count; index++) begin
      // Drive the next address phase beside the current data phase
      #(fabric_hold_ns);
      if (index < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address[index];
        ahb_hwrite = write[index];
        ahb_hsize = 3'b010;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (index > 0) ahb_hwdata = write[index - 1] ? write_data[index - 1] : $urandom;

      waited = 0;
      forever begin
        @(negedge fabric_clk);
        ready = ahb_hreadyout;
        data = ahb_hrdata;
        @(posedge fabric_clk);
        if (ready === 1'b1) break;
        if (++waited > ahb_limit) begin
          fail($sformatf("AHB pipeline step %0d at %h hangs for %0d cycles", index, address[index > 0 ? index - 1 : 0], waited));
          ahb_idle();
          ahb_release();
          return;
        end
      end
      if (index > 0) begin
        read_data[index - 1] = data;
        length[index - 1] = waited + 1;
        if (ahb_hresp !== 1'b0) fail($sformatf("AHB error response at %h", address[index - 1]));
      end else if (waited > 0) begin
        fail($sformatf("idle bus held the first address phase off for %0d cycles", waited));
      end
    end
    ahb_release();
  endtask

  // Register access with shadows

  function automatic void update_shadow(input logic [11:0] address, input logic [31:0] data);
    case (address)
      REG_CTRL: begin
        if (shadow_enable != data[0]) enable_change_cycle = cycle;
        shadow_enable = data[0];
      end
      REG_BUCKET_SHIFT: shadow_shift = data[3:0];
      REG_REFILL_LOW: shadow_refill_low = data[6:0];
      REG_SPILL_BASE: shadow_spill_base = {data[31:3], 3'b000};
      default: ;
    endcase
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit done;
    // The core can act on an enable before the write completes on the bus
    if (address == REG_CTRL && data[0]) shadow_enable = 1;
    ahb_write(address, data, done);
    if (!done) fail($sformatf("write to %h did not complete", address));
    update_shadow(address, data);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    longint start;
    start = cycle;
    ahb_read(address, data, done);
    if (!done) fail($sformatf("read of %h did not complete", address));
    else if (address == REG_PWR) check_pwr_word(data, start);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
  endtask

  // Power-state register

  function automatic bit transition_legal(input int from, input int to);
    case (from)
      PWR_ON: return to inside {PWR_ON, PWR_DRAIN, PWR_CLAMP, PWR_STOP, PWR_OFF};
      PWR_DRAIN: return to inside {PWR_DRAIN, PWR_CLAMP, PWR_STOP, PWR_OFF, PWR_ON};
      PWR_CLAMP: return to inside {PWR_CLAMP, PWR_STOP, PWR_OFF};
      PWR_STOP: return to inside {PWR_STOP, PWR_OFF};
      PWR_OFF: return to inside {PWR_OFF, PWR_UP, PWR_RESET, PWR_RELEASE, PWR_ON};
      PWR_UP: return to inside {PWR_UP, PWR_RESET, PWR_RELEASE, PWR_ON};
      PWR_RESET: return to inside {PWR_RESET, PWR_RELEASE, PWR_ON};
      default: return to inside {PWR_RELEASE, PWR_ON};
    endcase
  endfunction

  function automatic void check_pwr_word(input logic [31:0] word, input longint start);
    int state;
    bit request;
    bit isolation_off;
    if ($isunknown(word) || word[31:6] != '0) begin
      fail($sformatf("PWR reads %h", word));
      return;
    end
    state = int'(word[2:0]);
    request = word[3];
    isolation_off = word[5];
    states_seen[state]++;

    if (test_mode === 1'b1) begin
      if (!request || !isolation_off) fail($sformatf("PWR %h in test_mode: pwr_req and iso_n must read 1", word));
    end else begin
      if (request != (state != PWR_OFF)) fail($sformatf("PWR %h: pwr_req does not match state %0d", word, state));
      if (isolation_off != (state inside {PWR_ON, PWR_DRAIN})) fail($sformatf("PWR %h: iso_n does not match state %0d", word, state));
      if (isolation_off && !supply_on && supply_fall_cycle <= start && supply_rise_cycle <= supply_fall_cycle)
        fail($sformatf("PWR %h: clamps open while the tile supply is off", word));
    end

    // Judge steps only between back-to-back reads
    if (previous_state >= 0 && previous_state_reset == core_reset_count && start - previous_state_cycle < 8
        && test_mode !== 1'b1 && !transition_legal(previous_state, state))
      fail($sformatf("power state went from %0d to %0d", previous_state, state));
    previous_state = state;
    previous_state_reset = core_reset_count;
    previous_state_cycle = cycle;
  endfunction

  task automatic read_power_state(output int state);
    logic [31:0] word;
    register_read(REG_PWR, word);
    state = int'(word[2:0]);
  endtask

  task automatic wait_power_state(input int target, input int limit, input string label);
    int state;
    longint start;
    start = cycle;
    forever begin
      read_power_state(state);
      if (state == target) return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: power state %0d after %0d cycles, waiting for %0d", label, state, cycle - start, target));
        return;
      end
    end
  endtask

  // Block set-up

  task automatic configure(input int shift, input int refill_low, input logic [31:0] spill_base);
    register_write(REG_BUCKET_SHIFT, 32'(shift));
    register_write(REG_REFILL_LOW, 32'(refill_low));
    register_write(REG_SPILL_BASE, spill_base);
    expect_register(REG_BUCKET_SHIFT, 32'(shift), "configure");
    expect_register(REG_REFILL_LOW, 32'(refill_low), "configure");
    expect_register(REG_SPILL_BASE, spill_base, "configure");
  endtask

  task automatic enable_block();
    register_write(REG_CTRL, CTRL_ENABLE);
    wait_power_state(PWR_ON, 6000, "power-up");
    progress("block on");
  endtask

  function automatic logic [31:0] random_spill_base();
    return (32'($urandom_range(32'hffe)) << 20) | (32'($urandom_range(1023)) << 3);
  endfunction

  function automatic void set_sinks(input int mode);
    for (int stream = 0; stream < 4; stream++) sink_mode[stream] = mode;
  endfunction

  function automatic void random_sinks();
    for (int stream = 0; stream < 4; stream++) begin
      sink_mode[stream] = $urandom_range(3);
      sink_percent[stream] = $urandom_range(95, 20);
    end
  endfunction

  // Release both resets, held from time 0 for the given number of edges of their own clocks
  task automatic start_block(input int edges);
    clocks_running = 1;
    fork
      begin
        repeat (edges) @(posedge clk);
        #(period_ns * $urandom_range(90, 10) / 100.0);
        rst_n = 1'b1;
      end
      begin
        repeat (edges) @(posedge fabric_clk);
        #(fabric_period_ns * $urandom_range(90, 10) / 100.0);
        fabric_rst_n = 1'b1;
      end
    join
    wait (core_alive && fabric_alive);
    wait_cycles(4);
  endtask

  // Traffic helpers

  task automatic wait_inserts_done(input int limit);
    longint start;
    start = cycle;
    while (queued_inserts() != 0 || (source_mode != SOURCE_QUEUE && spread_budget > 0)) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%0d inserts still waiting after %0d cycles", queued_inserts(), limit));
        return;
      end
    end
  endtask

  task automatic wait_memory_quiet(input int idle_cycles, input int limit);
    longint start;
    start = cycle;
    while (cycle - memory_last_activity < idle_cycles) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail("memory link never went quiet");
        return;
      end
    end
  endtask

  // Stop inserts and open every sink until every held entry is out
  task automatic drain_all(input int limit, input string label);
    longint start;
    source_mode = SOURCE_QUEUE;
    spread_budget = 0;
    wait_inserts_done(limit);
    set_sinks(SINK_OPEN);
    start = cycle;
    while (held_count != 0) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d entries never came out (tiles %0d %0d %0d %0d %0d %0d %0d %0d, buckets %0d)", label, held_count,
                       held_per_tile[0], held_per_tile[1], held_per_tile[2], held_per_tile[3],
                       held_per_tile[4], held_per_tile[5], held_per_tile[6], held_per_tile[7], total_depth()));
        // Later phases would only fail on the same entries
        check_tile_status(label);
        $display("BENCH FAIL");
        $finish;
      end
    end
    progress($sformatf("%s: drained in %0d cycles", label, cycle - start));
  endtask

  // Compare every tile's status with the scoreboard, with the block disabled so the extract FIFOs empty
  task automatic check_tile_status(input string label);
    logic [31:0] word;
    int expected;
    int saved_modes [4];
    longint start;
    for (int stream = 0; stream < 4; stream++) saved_modes[stream] = sink_mode[stream];
    register_write(REG_CTRL, 32'h0);
    set_sinks(SINK_OPEN);
    start = cycle;
    while (cycle - last_delivery_cycle < 64 || cycle - memory_last_activity < 64) begin
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: block never settled", label));
        break;
      end
    end
    for (int tile = 0; tile < 8; tile++) begin
      register_read(REG_TILE_STATUS + 12'(4 * tile), word);
      expected = held_per_tile[tile] - tile_depth(tile);
      if (word[31:10] != '0 || $isunknown(word)) fail($sformatf("%s: TILE_STATUS_%0d reads %h", label, tile, word));
      if (int'(word[7:0]) != expected)
        fail($sformatf("%s: tile %0d count %0d, expected %0d (%0d held, %0d in buckets)", label, tile, word[7:0], expected,
                       held_per_tile[tile], tile_depth(tile)));
      if (tile_depth(tile) != 0 && int'(word[7:0]) < refill_mark())
        fail($sformatf("%s: tile %0d holds %0d with %0d in buckets and the mark at %0d", label, tile, word[7:0], tile_depth(tile), refill_mark()));
      if (word[9] != (tile_depth(tile) == 0)) fail($sformatf("%s: tile %0d idle reads %0d with %0d in buckets", label, tile, word[9], tile_depth(tile)));
      if (word[8] != 1'b1) fail($sformatf("%s: tile %0d has ins_ok low at rest", label, tile));
    end
    register_write(REG_CTRL, CTRL_ENABLE);
    for (int stream = 0; stream < 4; stream++) sink_mode[stream] = saved_modes[stream];
    progress($sformatf("%s: tile status matches, %0d held, %0d in buckets", label, held_count, total_depth()));
  endtask

  task automatic check_counters(input string label);
    expect_register(REG_OP_COUNT, 32'(inserts_accepted + entries_delivered), {label, " OP_COUNT"});
    expect_register(REG_SPILL_COUNT, 32'(spill_writes), {label, " SPILL_COUNT"});
    expect_register(REG_REFILL_COUNT, 32'(refill_reads), {label, " REFILL_COUNT"});
  endtask

  // Drain, then hold every tile, bucket and counter against the scoreboard
  task automatic final_checks(input string label);
    drain_all(12000, label);
    wait_memory_quiet(64, 20000);
    if (total_depth() != 0) fail($sformatf("%s: %0d entries left in buckets", label, total_depth()));
    check_tile_status(label);
    check_counters(label);
    progress($sformatf("%s: %0d inserts, %0d delivered, %0d spills, %0d refills since reset",
                       label, inserts_accepted, entries_delivered, spill_writes, refill_reads));
  endtask

  // Fill every tile to the given count with the sinks closed
  task automatic prefill(input int per_tile, input string label);
    int targets [8];
    for (int tile = 0; tile < 8; tile++) targets[tile] = per_tile;
    prefill_each(targets, label);
  endtask

  // Fill each tile to its own count, where -1 leaves a tile out
  task automatic prefill_each(input int targets [8], input string label);
    set_sinks(SINK_CLOSED);
    spread_budget = 0;
    for (int tile = 0; tile < 8; tile++) begin
      fill_target[tile] = targets[tile];
      if (targets[tile] > 0) spread_budget += targets[tile];
    end
    source_mode = SOURCE_SPREAD;
    while (1) begin
      int missing;
      missing = 0;
      for (int tile = 0; tile < 8; tile++)
        if (held_per_tile[tile] + queued_per_tile[tile] < fill_target[tile]) missing++;
      if (missing <= 0 || cycle > watchdog_cycles) break;
      wait_cycles(16);
    end
    wait_cycles(8);
    source_mode = SOURCE_QUEUE;
    spread_budget = 0;
    for (int tile = 0; tile < 8; tile++) fill_target[tile] = 0;
    wait_inserts_done(20000);
    wait_memory_quiet(64, 40000);
    progress($sformatf("%s: %0d held, %0d in buckets", label, held_count, total_depth()));
  endtask

  task automatic wait_fence();
    longint start;
    start = cycle;
    while (fence_required && cycle - start < 200) wait_cycles(1);
    if (fence_required) fail("no fence read within 200 cycles of a core reset");
  endtask

  // Directed phases

  // Take every extract credit with entries of count tiles from first on, so that no extract is
  // dispatched while the sinks stay closed
  task automatic use_credits(input int first, input int count);
    set_sinks(SINK_CLOSED);
    for (int index = 0; index < 4 * EXTRACT_CREDITS + 8; index++) queue_inserts(1, (first + index % count) % 8);
    wait_inserts_done(2000);
    wait_cycles(300);
  endtask

  // Four streams press inserts on one tile at a time with every credit taken. The tile then
  // takes an insert every cycle, and round-robin writes give each stream one in every 4 cycles.
  task automatic arbiter_fairness(input int per_stream);
    longint start;
    progress($sformatf("insert fairness: %0d inserts from every stream to one tile at a time, sinks closed", per_stream));
    insert_gap_percent = 0;
    use_credits(0, 8);
    for (int tile = 0; tile < 8; tile++) begin
      for (int stream = 0; stream < 4; stream++) queue_inserts(per_stream, tile, stream);
      start_watch();
      start = cycle;
      while (queued_inserts() != 0 && cycle - start < 40 * per_stream) wait_cycles(1);
      void'(stop_watch());
      if (queued_inserts() != 0) fail($sformatf("tile %0d: %0d contending inserts never went in", tile, queued_inserts()));
      for (int stream = 0; stream < 4; stream++) begin
        if (longest_accept_gap[stream] > 4)
          fail($sformatf("tile %0d: ins%0d waited %0d cycles between inserts against three other streams", tile, stream, longest_accept_gap[stream]));
        if (longest_ready_low[stream] > 3)
          fail($sformatf("tile %0d: ins%0d_ready low for %0d cycles in a row", tile, stream, longest_ready_low[stream]));
      end
      progress($sformatf("tile %0d: longest gaps between inserts %s cycles, longest runs of ready low %s cycles",
                         tile, four(longest_accept_gap), four(longest_ready_low)));
    end
  endtask

  // A waiting insert on any one stream cancels a sleep in DRAIN and wakes the block from OFF
  task automatic wake_by_stream();
    longint start;
    progress("a single insert on each stream in DRAIN and in OFF");
    for (int stream = 0; stream < 4; stream++) begin
      set_sinks(SINK_CLOSED);
      if (held_count == 0) begin
        queue_inserts(8);
        wait_inserts_done(2000);
      end
      register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
      wait_power_state(PWR_DRAIN, 500, "stalled drain");
      queue_inserts(1, -1, stream);
      wait_inserts_done(1000);
      wait_power_state(PWR_ON, 500, $sformatf("insert on ins%0d in DRAIN", stream));
    end
    for (int stream = 0; stream < 4; stream++) begin
      drain_all(4000, "before sleep");
      register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
      wait_power_state(PWR_OFF, 3000, "sleep");
      start = cycle;
      queue_inserts(1, -1, stream);
      wait_inserts_done(4000);
      wait_power_state(PWR_ON, 500, $sformatf("insert on ins%0d in OFF", stream));
      progress($sformatf("ins%0d woke the block from OFF in %0d cycles", stream, cycle - start));
    end
  endtask

  // Every stream presses inserts on one tile, and enable falls while its queue is full. Every
  // insert taken before that must still reach the tile, where the tile's status shows it.
  task automatic queued_with_enable_off(input int tile);
    int pending;
    progress($sformatf("enable falls with inserts queued for tile %0d", tile));
    drain_all(4000, "before queued inserts");
    use_credits((tile + 1) % 8, 7);
    hot_tile = tile;
    source_mode = SOURCE_HOT;
    spread_budget = 100;
    wait_cycles(16);
    register_write(REG_CTRL, 32'h0);
    source_mode = SOURCE_QUEUE;
    spread_budget = 0;
    pending = 0;
    for (int stream = 0; stream < 4; stream++) pending += int'(ins_valid[stream]);
    need(pending > 0, "inserts still presented when enable fell");
    wait_cycles(100);
    expect_register(REG_TILE_STATUS + 12'(4 * tile), 32'h0000_0300 | 32'(held_per_tile[tile]), "queued inserts with enable at 0");
    progress($sformatf("enable at 0: tile %0d holds the %0d inserts taken, %0d wait at the ports", tile, held_per_tile[tile], pending));
    register_write(REG_CTRL, CTRL_ENABLE);
    drain_all(4000, "queued inserts with enable at 0");
  endtask

  // DRAIN must hold while one tile keeps entries, here with enable at 0 so that none can leave
  task automatic drain_holds(input int tile, input int count);
    longint start;
    int state;
    progress($sformatf("sleep with enable at 0 and %0d entries left in tile %0d", count, tile));
    drain_all(4000, "before the credit fill");
    set_sinks(SINK_CLOSED);

    // Every credit goes to entries of another tile, so the tile's own entries stay in it
    queue_inserts(4 * EXTRACT_CREDITS, (tile + 1) % 8);
    wait_inserts_done(2000);
    wait_cycles(300);
    queue_inserts(count, tile);
    wait_inserts_done(2000);
    wait_cycles(50);
    register_write(REG_CTRL, 32'h0);
    set_sinks(SINK_OPEN);
    start = cycle;
    while (held_count > count && cycle - start < 2000) wait_cycles(1);
    wait_cycles(64);
    need(held_count == count && held_per_tile[tile] == count, $sformatf("only the %0d entries of tile %0d held", count, tile));
    expect_register(REG_TILE_STATUS + 12'(4 * tile), 32'h0000_0300 | 32'(count), "tile status before the sleep");

    register_write(REG_CTRL, CTRL_SLEEP);
    wait_power_state(PWR_DRAIN, 500, "drain with enable at 0");
    for (int poll = 0; poll < 12; poll++) begin
      read_power_state(state);
      if (state != PWR_DRAIN) fail($sformatf("left DRAIN for state %0d with %0d entries in tile %0d", state, count, tile));
    end
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_WAKE);
    wait_power_state(PWR_ON, 500, "wake from a held drain");
    drain_all(4000, "held drain");
  endtask

  // Every bucket of one tile fills past 256 entries, and each must then refill through 256
  task automatic deep_buckets(input int tile);
    int latency;
    progress($sformatf("more than 256 spills into every bucket of tile %0d", tile));
    configure(12, 96, random_spill_base());
    register_write(REG_CTRL, CTRL_ENABLE);
    set_sinks(SINK_CLOSED);
    queue_inserts(126 + 4 * EXTRACT_CREDITS, tile);
    wait_inserts_done(4000);
    for (int bucket = 0; bucket < 16; bucket++) begin
      key_low = bucket << 12;
      key_high = key_low + 4095;
      queue_inserts(272, tile);
    end
    key_low = 0;
    key_high = 65535;
    wait_inserts_done(20000);
    wait_memory_quiet(64, 20000);
    for (int bucket = 0; bucket < 16; bucket++)
      need(bucket_depth[tile][bucket] > 256, $sformatf("more than 256 entries in bucket %0d of tile %0d", bucket, tile));
    progress($sformatf("deep buckets: %0d in the buckets of tile %0d", tile_depth(tile), tile));

    // One tile refills four entries at a time, so a short memory latency keeps the drain brief
    latency = memory_latency;
    memory_latency = 1;
    drain_all(30000, "deep buckets");
    memory_latency = latency;
    final_checks("deep buckets");
  endtask

  function automatic void need(input bit condition, input string what);
    if (!condition) fail({"not reached: ", what});
  endfunction

  // Tests

  // Prefill, then offer 4 inserts and 4 extracts every cycle and count the transfers over a steady window
  task automatic steady_workload(input int source, input string figure, input string label);
    longint window_start;
    longint window_cycles;
    real window_ns;
    real mops;
    configure(12, 96, random_spill_base());
    enable_block();
    memory_latency = 24;
    memory_ready_percent = 95;

    // Fill each tile well past its 126 heap entries
    // A tile's content drifts with the steering, and from 170 entries one tile fell to 6 with empty
    // buckets at some seeds, which leaves the window without full heaps and spill traffic.
    prefill(260, "prefill");
    check_tile_status("prefill");

    progress($sformatf("steady traffic: 4 inserts and 4 extracts offered every cycle, %s", label));
    set_sinks(SINK_OPEN);
    source_mode = source;
    spread_budget = 1 << 30;
    start_watch();
    wait_cycles(500);
    window_transfers = 0;
    window_insert_stalls = 0;
    window_stalls_shared = 0;
    window_shared_cycles = 0;
    window_extract_gaps = 0;
    window_spill_cycles = 0;
    window_refill_cycles = 0;
    window_response_cycles = 0;
    window_request_waits = 0;
    for (int tile = 0; tile < 8; tile++) window_fewest[tile] = 1 << 30;
    window_open = 1;
    window_start = cycle;
    if (source == SOURCE_SPREAD) $display("FIGURE steady_start_ns %0.1f", $realtime);
    wait_cycles(source == SOURCE_RANDOM ? RANDOM_WINDOW_CYCLES : 4000);
    window_open = 0;
    void'(stop_watch());
    window_cycles = cycle - window_start;
    window_ns = window_cycles * period_ns;
    if (source == SOURCE_SPREAD) $display("FIGURE steady_end_ns %0.1f", $realtime);
    mops = window_transfers * 1000.0 / window_ns;

    // Report where slots were lost
    progress($sformatf("steady window: %0d transfers in %0d cycles, %0d slots lost",
                       window_transfers, window_cycles, 8 * window_cycles - window_transfers));
    progress($sformatf("insert stalls: %0d that another stream can share the tile of, %0d that no other stream shares, %0d cycles with two streams presenting to one tile",
                       window_stalls_shared, window_insert_stalls - window_stalls_shared, window_shared_cycles));
    progress($sformatf("extract gaps: %0d cycles with a sink ready and no entry", window_extract_gaps));
    progress($sformatf("memory link: %0d spill writes, %0d refill reads, %0d refill responses, %0d cycles with a request held off",
                       window_spill_cycles, window_refill_cycles, window_response_cycles, window_request_waits));
    progress($sformatf("fewest entries outside memory by tile: %0d %0d %0d %0d %0d %0d %0d %0d",
                       window_fewest[0], window_fewest[1], window_fewest[2], window_fewest[3],
                       window_fewest[4], window_fewest[5], window_fewest[6], window_fewest[7]));
    progress($sformatf("longest runs of ready low by stream from the start of steady traffic: %s cycles", four(longest_ready_low)));
    $display("FIGURE %s %0.1f", figure, mops);

    // Queued inserts hold every stream's ready low for at most 7 cycles in a row
    for (int stream = 0; stream < 4; stream++)
      if (longest_ready_low[stream] > 7)
        fail($sformatf("%s: ins%0d_ready low for %0d cycles in a row", label, stream, longest_ready_low[stream]));
    if (source == SOURCE_RANDOM && mops < RANDOM_GOAL_MOPS)
      fail($sformatf("%s: %0.1f Mops, under the goal of %0.1f", label, mops, RANDOM_GOAL_MOPS));
    final_checks(label);
  endtask

  task automatic test_workload();
    steady_workload(SOURCE_SPREAD, "mops", "workload");
  endtask

  // Vertices drawn uniformly, as a traffic engine gives them, so streams can meet at one tile
  task automatic test_random_vertices();
    steady_workload(SOURCE_RANDOM, "mops_random", "random vertices");
    hot_tile_phase($urandom_range(7), 32, 80);
    hot_tile_four_phase(24, 112);
  endtask

  // Every stream sends to one tile with the sinks open while the other tiles hold full heaps.
  // Those tiles rank ahead of the hot tile and serve every extract stream, so the hot tile
  // never yields. The window ends before the hot tile's heaps fill, because spills would then
  // share the memory link.
  task automatic hot_tile_phase(input int tile, input int warm_up, input int window);
    int targets [8];
    longint cycles;
    progress($sformatf("hot tile: every stream sends to tile %0d, the other tiles hold full heaps", tile));
    configure(12, 96, random_spill_base());
    register_write(REG_CTRL, CTRL_ENABLE);
    memory_latency = 20;
    memory_ready_percent = 95;
    for (int index = 0; index < 8; index++) targets[index] = (index == tile) ? 20 : 126;
    prefill_each(targets, "hot tile prefill");

    hot_tile = tile;
    source_mode = SOURCE_HOT;
    spread_budget = 1 << 30;
    set_sinks(SINK_OPEN);
    wait_cycles(warm_up);
    start_watch();
    wait_cycles(window);
    cycles = stop_watch();
    source_mode = SOURCE_QUEUE;
    spread_budget = 0;
    progress($sformatf("hot tile: %0d inserts and %0d extracts in %0d cycles (%0.3f and %0.3f a cycle)",
                       watch_inserts, watch_extracts, cycles, real'(watch_inserts) / cycles, real'(watch_extracts) / cycles));
    progress($sformatf("hot tile: longest gaps between inserts %s cycles, longest runs of ready low %s cycles",
                       four(longest_accept_gap), four(longest_ready_low)));

    // One insert and four extracts a cycle, and each stream one insert in every 4 cycles
    if (watch_inserts < cycles - 2) fail($sformatf("hot tile: %0d inserts in %0d cycles, expected one a cycle", watch_inserts, cycles));
    if (watch_extracts < 4 * cycles - 4) fail($sformatf("hot tile: %0d extracts in %0d cycles, expected four a cycle", watch_extracts, cycles));
    for (int stream = 0; stream < 4; stream++)
      if (longest_accept_gap[stream] > 4)
        fail($sformatf("hot tile: ins%0d waited %0d cycles between inserts", stream, longest_accept_gap[stream]));
    final_checks("hot tile");
  endtask

  // Every stream sends to tile 0 with the sinks open, and only tiles 0 to 3 hold entries. Tiles
  // 1 to 3 serve three extract streams, and tile 0 at the mark yields to the fourth in every
  // second cycle. Refills from a fast memory keep tiles 1 to 3 above a few tens of entries to
  // the end of the window.
  task automatic hot_tile_four_phase(input int warm_up, input int window);
    int targets [8];
    longint cycles;
    progress("hot tile of four: every stream sends to tile 0, only tiles 0 to 3 hold entries");
    configure(12, 127, random_spill_base());
    register_write(REG_CTRL, CTRL_ENABLE);
    memory_latency = 2;
    memory_ready_percent = 100;
    targets = '{40, 200, 200, 200, -1, -1, -1, -1};
    prefill_each(targets, "hot tile of four prefill");

    hot_tile = 0;
    source_mode = SOURCE_HOT;
    spread_budget = 1 << 30;
    set_sinks(SINK_OPEN);
    wait_cycles(warm_up);
    start_watch();
    wait_cycles(window);
    cycles = stop_watch();
    source_mode = SOURCE_QUEUE;
    spread_budget = 0;
    progress($sformatf("hot tile of four: %0d inserts and %0d extracts in %0d cycles (%0.3f and %0.3f a cycle)",
                       watch_inserts, watch_extracts, cycles, real'(watch_inserts) / cycles, real'(watch_extracts) / cycles));
    progress($sformatf("hot tile of four: longest gaps between inserts %s cycles, longest runs of ready low %s cycles",
                       four(longest_accept_gap), four(longest_ready_low)));

    // Half an insert and three and a half extracts a cycle
    if (watch_inserts < cycles / 2 - 2 || watch_inserts > cycles / 2 + 2)
      fail($sformatf("hot tile of four: %0d inserts in %0d cycles, expected one in every two cycles", watch_inserts, cycles));
    if (watch_extracts < 7 * cycles / 2 - 4 || watch_extracts > 7 * cycles / 2 + 4)
      fail($sformatf("hot tile of four: %0d extracts in %0d cycles, expected seven in every two cycles", watch_extracts, cycles));
    for (int stream = 0; stream < 4; stream++) begin
      if (longest_accept_gap[stream] > 8)
        fail($sformatf("hot tile of four: ins%0d waited %0d cycles between inserts", stream, longest_accept_gap[stream]));
      if (longest_ready_low[stream] > 7)
        fail($sformatf("hot tile of four: ins%0d_ready low for %0d cycles in a row", stream, longest_ready_low[stream]));
    end
    memory_latency = 24;
    memory_ready_percent = 95;
    final_checks("hot tile of four");
  endtask

  task automatic register_checks();
    logic [31:0] data;
    bit done;
    logic [11:0] unused_offsets [5];
    unused_offsets = '{12'h040, 12'h044, 12'h100, 12'h7fc, 12'hffc};
    progress("registers: masks, read-only and unused offsets");

    // Writable fields and their masks
    register_write(REG_BUCKET_SHIFT, 32'hffff_fff5);
    expect_register(REG_BUCKET_SHIFT, 32'h0000_0005, "BUCKET_SHIFT mask");
    register_write(REG_REFILL_LOW, 32'hffff_ffd3);
    expect_register(REG_REFILL_LOW, 32'h0000_0053, "REFILL_LOW mask");
    register_write(REG_SPILL_BASE, 32'hffff_ffff);
    expect_register(REG_SPILL_BASE, 32'hffff_fff8, "SPILL_BASE mask");
    register_write(REG_SPILL_BASE, 32'h1234_5678);
    expect_register(REG_SPILL_BASE, 32'h1234_5678, "SPILL_BASE");
    register_write(REG_CTRL, 32'hffff_fff9);
    expect_register(REG_CTRL, 32'h0000_0001, "CTRL mask");

    // Byte and halfword sizes write the whole word
    ahb_write(REG_BUCKET_SHIFT, 32'h0000_0009, done, 3'b000);
    expect_register(REG_BUCKET_SHIFT, 32'h0000_0009, "byte-size write");
    ahb_write(REG_REFILL_LOW, 32'h0000_0041, done, 3'b001);
    expect_register(REG_REFILL_LOW, 32'h0000_0041, "halfword-size write");

    // Read-only registers ignore writes
    register_read(REG_OP_COUNT, data);
    register_write(REG_OP_COUNT, ~data);
    expect_register(REG_OP_COUNT, data, "OP_COUNT write");
    register_read(REG_SPILL_COUNT, data);
    register_write(REG_SPILL_COUNT, ~data);
    expect_register(REG_SPILL_COUNT, data, "SPILL_COUNT write");
    register_read(REG_REFILL_COUNT, data);
    register_write(REG_REFILL_COUNT, ~data);
    expect_register(REG_REFILL_COUNT, data, "REFILL_COUNT write");
    register_read(REG_TILE_STATUS + 12'h01C, data);
    register_write(REG_TILE_STATUS + 12'h01C, ~data);
    expect_register(REG_TILE_STATUS + 12'h01C, data, "TILE_STATUS_7 write");
    register_write(REG_PWR, 32'hffff_ffff);
    expect_register(REG_PWR, 32'h0000_0038, "PWR write");

    // Unused offsets
    foreach (unused_offsets[index]) begin
      register_write(unused_offsets[index], 32'hffff_ffff);
      expect_register(unused_offsets[index], 32'h0, "unused offset");
    end
    expect_register(REG_BUCKET_SHIFT, 32'h0000_0009, "after unused writes");

    // Idle and deselected cycles write nothing
    ahb_acquire();
    #(fabric_hold_ns);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_BUCKET_SHIFT;
    ahb_hwrite = 1'b1;
    @(posedge fabric_clk);
    #(fabric_hold_ns);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'h3;
    @(posedge fabric_clk);
    ahb_idle();
    ahb_hwdata = 32'h3;
    repeat (3) @(posedge fabric_clk);
    ahb_release();
    expect_register(REG_BUCKET_SHIFT, 32'h0000_0009, "idle and deselected cycles");
  endtask

  // Back-to-back transfers, so that each one reaches its data phase while the
  // previous acknowledge is still high. A write, a read of the same register, and
  // then writes of two registers followed by reads of both.
  task automatic back_to_back_registers();
    bit write [4];
    logic [11:0] address [4];
    logic [31:0] write_data [4];
    logic [31:0] read_data [4];
    logic [31:0] expected [4];
    int length [4];
    int single;
    longint start;
    logic [31:0] base;
    progress("registers: back-to-back transfers");

    // Undisturbed length of one write
    start = fabric_cycle;
    register_write(REG_BUCKET_SHIFT, 32'h0000_000c);
    single = int'(fabric_cycle - start);

    base = random_spill_base();
    write = '{1'b1, 1'b0, 1'b0, 1'b0};
    address = '{REG_SPILL_BASE, REG_SPILL_BASE, REG_CTRL, REG_CTRL};
    write_data = '{base | 32'h7, 32'h0, 32'h0, 32'h0};
    ahb_pipeline(2, write, address, write_data, read_data, length);
    update_shadow(REG_SPILL_BASE, base);
    if (read_data[1] !== base) fail($sformatf("back-to-back read of SPILL_BASE gives %h after a write of %h", read_data[1], base));
    check_pipeline_lengths(2, length, "write, read");

    write = '{1'b1, 1'b1, 1'b0, 1'b0};
    address = '{REG_BUCKET_SHIFT, REG_REFILL_LOW, REG_BUCKET_SHIFT, REG_REFILL_LOW};
    write_data = '{32'h0000_000b, 32'hffff_ff80, 32'h0, 32'h0};
    expected = '{32'h0, 32'h0, 32'h0000_000b, 32'h0000_0000};
    ahb_pipeline(4, write, address, write_data, read_data, length);
    update_shadow(REG_BUCKET_SHIFT, 32'h0000_000b);
    update_shadow(REG_REFILL_LOW, 32'h0000_0000);
    for (int index = 2; index < 4; index++) begin
      if (read_data[index] !== expected[index])
        fail($sformatf("back-to-back read of %h gives %h, expected %h", address[index], read_data[index], expected[index]));
    end
    check_pipeline_lengths(4, length, "write, write, read, read");
    progress($sformatf("back-to-back: one write alone takes %0d fabric cycles, a pipelined sequence %0d %0d %0d %0d",
                       single, length[0], length[1], length[2], length[3]));

    expect_register(REG_SPILL_BASE, base, "back-to-back");
    expect_register(REG_BUCKET_SHIFT, 32'h0000_000b, "back-to-back");
    expect_register(REG_REFILL_LOW, 32'h0000_0000, "back-to-back");
  endtask

  // Every access inserts wait states, and completes within 16 fabric cycles of its address phase
  function automatic void check_pipeline_lengths(input int count, input int length [4], input string label);
    for (int index = 0; index < count; index++) begin
      if (length[index] < 2 || length[index] > 16)
        fail($sformatf("%s: transfer %0d took %0d fabric cycles from its address phase", label, index, length[index]));
    end
  endfunction

  task automatic test_random();
    int epochs;
    epochs = 5;
    configure(12, 96, random_spill_base());
    enable_block();
    register_checks();
    configure(12, 96, random_spill_base());
    arbiter_fairness(24);
    final_checks("arbiters");

    for (int epoch = 0; epoch < epochs; epoch++) begin
      int shift;
      int refill_low;
      shift = $urandom_range(14, 6);
      refill_low = $urandom_range(127, 8);
      configure(shift, refill_low, random_spill_base());
      register_write(REG_CTRL, CTRL_ENABLE);
      memory_latency = $urandom_range(80, 1);
      memory_ready_percent = $urandom_range(100, 40);
      response_gap_percent = $urandom_range(30);
      insert_gap_percent = $urandom_range(60);
      key_low = (epoch % 2) ? 0 : int'($urandom_range(60000));
      key_high = key_low + ((epoch % 3 == 0) ? 63 : int'($urandom_range(65535 - key_low)));
      if (key_high > 65535) key_high = 65535;
      random_sinks();
      progress($sformatf("epoch %0d: shift %0d, refill low %0d, latency %0d, ready %0d%%, keys %0d..%0d",
                         epoch, shift, refill_low, memory_latency, memory_ready_percent, key_low, key_high));
      for (int burst = 0; burst < 6; burst++) begin
        queue_inserts($urandom_range(400, 50));
        wait_cycles($urandom_range(400, 50));
        if ($urandom_range(1)) random_sinks();
      end
      wait_inserts_done(40000);
      if (epoch == 1) check_tile_status("random traffic");
      final_checks($sformatf("epoch %0d", epoch));
    end
    key_low = 0;
    key_high = 65535;
    insert_gap_percent = 0;
    response_gap_percent = 0;

    // The sequence leaves REFILL_LOW at 0, which the tiles take as a mark of 1
    back_to_back_registers();
    memory_latency = 20;
    memory_ready_percent = 90;
    prefill(140, "refill low 0");
    final_checks("refill low 0");
  endtask

  // Keys from each tile on one stream form at most two rising runs, one for each bank
  task automatic order_phase(input int per_tile);
    progress($sformatf("ordering: %0d entries a tile, extracted on ext0 only", per_tile));
    configure(12, 96, shadow_spill_base);
    register_write(REG_CTRL, CTRL_ENABLE);
    for (int stream = 0; stream < 4; stream++)
      for (int tile = 0; tile < 8; tile++) begin
        chain_low[stream][tile] = -1;
        chain_high[stream][tile] = -1;
      end
    set_sinks(SINK_CLOSED);
    for (int tile = 0; tile < 8; tile++) queue_inserts(per_tile, tile);
    wait_inserts_done(20000);
    wait_cycles(200);
    if (total_depth() != 0) fail("ordering set spilled");
    ordered_extraction(8 * per_tile - 4 * EXTRACT_CREDITS - 16);
    final_checks("ordering");
  endtask

  // Extract on ext0 alone, the other sinks closed, and check each tile's keys
  task automatic ordered_extraction(input int least);
    longint start;
    for (int stream = 0; stream < 4; stream++)
      for (int tile = 0; tile < 8; tile++) begin
        chain_low[stream][tile] = -1;
        chain_high[stream][tile] = -1;
      end
    order_checked = 0;
    order_skip[0] = EXTRACT_CREDITS;
    order_check = 1;
    sink_mode[0] = SINK_OPEN;
    start = cycle;
    while (held_count > 3 * EXTRACT_CREDITS && cycle - start < 8000) wait_cycles(8);
    wait_cycles(100);
    order_check = 0;
    progress($sformatf("ordering: %0d keys checked", order_checked));
    if (order_checked < least) fail($sformatf("ordering checked only %0d keys", order_checked));
  endtask

  // Two tiles at a time take extracts fast enough that their refills ride them as
  // replacements. Once their buckets are empty, their heaps must still give their keys in order.
  task automatic replacement_order(input int first, input int spilled, input int percent, input int spill_low, input int spill_high);
    int tiles [2];
    longint start;
    int latency;
    int least;
    logic [31:0] word;
    tiles = '{first, first + 4};
    progress($sformatf("replacements in tiles %0d and %0d: %0d spills each of keys %04h..%04h, then extracts",
                       tiles[0], tiles[1], spilled, spill_low, spill_high));
    set_sinks(SINK_CLOSED);
    key_low = 16'h8000;
    key_high = 16'hffff;
    foreach (tiles[index]) queue_inserts(126 + 2 * EXTRACT_CREDITS, tiles[index]);
    wait_inserts_done(4000);
    wait_cycles(100);

    // Top the heaps up to 126, because the credits took their entries from either tile
    foreach (tiles[index]) begin
      register_read(REG_TILE_STATUS + 12'(4 * tiles[index]), word);
      if (int'(word[7:0]) < 126) queue_inserts(126 - int'(word[7:0]), tiles[index]);
    end
    wait_inserts_done(4000);
    wait_memory_quiet(64, 4000);
    key_low = spill_low;
    key_high = spill_high;
    foreach (tiles[index]) queue_inserts(spilled, tiles[index]);
    wait_inserts_done(4000);
    wait_memory_quiet(64, 4000);
    key_low = 0;
    key_high = 65535;
    foreach (tiles[index])
      need(tile_depth(tiles[index]) >= spilled, $sformatf("%0d entries in the buckets of tile %0d", spilled, tiles[index]));

    // Extract until the buckets are empty, with a fast memory so that the heaps stay well filled
    latency = memory_latency;
    memory_latency = 4;
    for (int stream = 0; stream < 2; stream++) begin
      sink_mode[stream] = SINK_RANDOM;
      sink_percent[stream] = percent;
    end
    start = cycle;
    while (tile_depth(tiles[0]) + tile_depth(tiles[1]) != 0 && cycle - start < 4000) wait_cycles(1);
    set_sinks(SINK_CLOSED);
    memory_latency = latency;
    wait_memory_quiet(64, 4000);
    wait_cycles(50);
    need(total_depth() == 0, "every bucket empty");
    least = held_count - 4 * EXTRACT_CREDITS - 16;
    progress($sformatf("replacements: %0d refills so far, %0d entries left in the two tiles", refill_reads, held_count - 4 * EXTRACT_CREDITS));

    // Only ext0 takes entries, one every four cycles, and the other sinks stay closed with full
    // FIFOs. Each extract then finds both banks of its tile free and must return the smallest
    // key that the tile holds.
    for (int stream = 0; stream < 4; stream++)
      for (int tile = 0; tile < 8; tile++) begin
        chain_low[stream][tile] = 65536;
        chain_high[stream][tile] = -1;
      end
    order_checked = 0;
    order_skip[0] = EXTRACT_CREDITS;
    order_check = 1;
    sink_period = 4;
    sink_mode[0] = SINK_PACED;
    start = cycle;
    while (order_checked < least && cycle - start < 8 * least + 400) wait_cycles(1);
    order_check = 0;
    progress($sformatf("replacements: %0d keys checked in order", order_checked));
    need(order_checked >= least, $sformatf("%0d keys checked in order", least));
    drain_all(4000, "replacements");
  endtask

  // Two tiles hold full heaps of the high key and take low keys back from their buckets, while ext0
  // alone extracts and every other stream holds its 16 credits' worth of entries from other tiles.
  // The bank model then gives the entry of each extract in turn.
  task automatic bank_order(input int first, input int spilled);
    int tiles [2];
    int others [$];
    int keys [$];
    int key;
    int latency;
    longint start;
    tiles = '{first, first + 4};
    progress($sformatf("bank model: tiles %0d and %0d with full heaps of %04h and %0d low keys each in their buckets",
                       tiles[0], tiles[1], HIGH_KEY, spilled));
    configure(12, 127, shadow_spill_base);
    register_write(REG_CTRL, CTRL_ENABLE);

    // Fill every stream from the other tiles
    set_sinks(SINK_CLOSED);
    for (int tile = 0; tile < 8; tile++)
      if (tile != tiles[0] && tile != tiles[1]) others.push_back(tile);
    for (int index = 0; index < 4 * EXTRACT_CREDITS; index++) queue_inserts(1, others[index % others.size()]);
    wait_inserts_done(2000);
    wait_cycles(200);
    foreach (others[index]) expect_register(REG_TILE_STATUS + 12'(4 * others[index]), 32'h0000_0300, "streams filled from other tiles");

    // Fill the heaps with the high key
    key_low = HIGH_KEY;
    key_high = HIGH_KEY;
    foreach (tiles[index]) queue_inserts(126, tiles[index]);
    wait_inserts_done(4000);
    wait_memory_quiet(64, 4000);
    foreach (tiles[index]) expect_register(REG_TILE_STATUS + 12'(4 * tiles[index]), 32'h0000_007e | (tile_depth(tiles[index]) == 0 ? 32'h300 : 32'h100), "full heaps");

    // Spill distinct low keys, highest first, so that each bucket gives its lowest key first
    foreach (tiles[index]) begin
      keys.delete();
      while (keys.size() < spilled) begin
        key = $urandom_range(16'hfeff, 16'h0100);
        if (!(key inside {keys})) keys.push_back(key);
      end
      keys.rsort();
      foreach (keys[order]) begin
        key_low = keys[order];
        key_high = keys[order];
        queue_inserts(1, tiles[index], 0);
      end
    end
    key_low = 0;
    key_high = 65535;
    wait_inserts_done(4000);
    wait_memory_quiet(64, 4000);
    foreach (tiles[index]) need(tile_depth(tiles[index]) >= spilled, $sformatf("%0d low keys in the buckets of tile %0d", spilled, tiles[index]));

    // Empty ext0 with dispatch stopped, so that from here each entry leaves exactly 8 cycles after its extract reaches the tile
    register_write(REG_CTRL, 32'h0);
    sink_mode[0] = SINK_OPEN;
    wait_cycles(64);
    for (int stream = 1; stream < 4; stream++) model_stale[stream] = EXTRACT_CREDITS;
    foreach (model_tiles[tile]) model_tiles[tile] = 0;
    foreach (tiles[index]) model_start(tiles[index]);

    // Extract with a short, uneven memory latency, so that refills meet extracts and idle cycles alike
    latency = memory_latency;
    memory_latency = 3;
    response_gap_percent = 30;
    register_write(REG_CTRL, CTRL_ENABLE);
    start = cycle;
    while ((model_on[tiles[0]] || model_on[tiles[1]]) && cycle - start < 6000) wait_cycles(1);
    foreach (tiles[index]) begin
      if (model_on[tiles[index]]) fail($sformatf("bank model of tile %0d still running after %0d cycles", tiles[index], cycle - start));
      model_on[tiles[index]] = 0;
      need(tile_depth(tiles[index]) == 0, $sformatf("every low key of tile %0d refilled", tiles[index]));
      progress($sformatf("bank model of tile %0d: %0d entries checked, %0d replacements carried down, %0d refills returned at once, %0d refills inserted",
                         tiles[index], model_checked[tiles[index]], model_replaced[tiles[index]], model_passed_up[tiles[index]],
                         model_refill_inserts[tiles[index]]));
      need(model_checked[tiles[index]] >= 126 + spilled / 2, $sformatf("%0d entries of tile %0d checked against the bank model", 126 + spilled / 2, tiles[index]));
      need(model_replaced[tiles[index]] > 0 && model_refill_inserts[tiles[index]] > 0, $sformatf("replacements and refill inserts in tile %0d", tiles[index]));
    end
    memory_latency = latency;
    response_gap_percent = 0;
    drain_all(4000, "bank model");
    for (int stream = 1; stream < 4; stream++)
      if (model_stale[stream] != 0) fail($sformatf("ext%0d gave %0d fewer entries of other tiles than its credits", stream, model_stale[stream]));
  endtask

  // The sleep write starts on a fixed fabric edge and the insert moves a core cycle at a time
  task automatic sleep_sweep_step(input int offset, input bit sink_open);
    int stream;
    longint accept_cycle;
    bit reached_off;
    bit done;
    logic [31:0] unused;
    longint start;
    logic [17:0] vertex;

    stream = (offset < 0) ? 0 : offset % 4;
    watch_stream = (stream + 1) % 4;
    watch_low_cycle = -1;
    set_sinks(sink_open ? SINK_OPEN : SINK_CLOSED);
    accept_cycle = -1;
    ahb_acquire();
    fork
      begin
        repeat (8) @(posedge fabric_clk);
        ahb_transfer(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_SLEEP, 3'b010, unused, done);
        ahb_release();
        if (!done) fail("sleep write cut off");
      end
      begin
        wait_cycles(offset);
        insert_queue[stream].push_back(new_item($urandom_range(7)));
        vertex = insert_queue[stream][0][17:0];
        start = cycle;
        while (vertex_state[vertex] == QUEUED && cycle - start < 3000) wait_cycles(1);
        if (vertex_state[vertex] != QUEUED) accept_cycle = last_accept_cycle[stream];
      end
    join

    // Wait for the sleep to finish or hold
    start = cycle;
    while (!(pwr_req === 1'b0 && pwr_ack === 1'b0) && cycle - start < 300) wait_cycles(1);
    reached_off = (pwr_req === 1'b0);
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_WAKE);
    wait_power_state(PWR_ON, 3000, "wake");
    set_sinks(SINK_OPEN);
    start = cycle;
    while (held_count != 0 && cycle - start < 2000) wait_cycles(1);
    if (held_count != 0) fail($sformatf("sleep offset %0d: vertex %0d never came out", offset, vertex));
    if (watch_low_cycle >= 0 && accept_cycle >= 0 && watch_low_cycle - accept_cycle >= 0 && watch_low_cycle - accept_cycle < 64)
    begin
      sleep_gaps_seen[watch_low_cycle - accept_cycle]++;
      sleep_offset_sum += offset + int'(watch_low_cycle - accept_cycle);
      sleep_offset_count++;
    end
    if (watch_low_cycle >= 0 && accept_cycle >= 0)
      progress($sformatf("sleep offset %0d, sinks %s: insert taken %0d cycles before the ports closed, %s",
                         offset, sink_open ? "open" : "closed", watch_low_cycle - accept_cycle,
                         reached_off ? "slept" : "sleep held off"));
    else
      progress($sformatf("sleep offset %0d, sinks %s: %s", offset, sink_open ? "open" : "closed",
                         reached_off ? "slept" : "sleep held off"));
    watch_stream = -1;
  endtask

  task automatic test_sleep();
    int state;
    configure(12, 96, random_spill_base());
    enable_block();
    memory_latency = 16;

    // The insert path from port to tile is a few cycles long, so cover every gap up to 10
    progress("sleep requested around an accepted insert");
    for (int offset = 8; offset <= 27; offset++) begin
      sleep_sweep_step(offset, 1'b1);
      sleep_sweep_step(offset, 1'b0);
    end

    // Retry gaps that clock drift skipped, at the offset the sweep predicts
    for (int attempt = 0; attempt < 6; attempt++)
      for (int gap = 1; gap <= 10; gap++)
        if (sleep_gaps_seen[gap] == 0 && sleep_offset_count > 0)
          sleep_sweep_step(sleep_offset_sum / sleep_offset_count - gap + attempt % 3 - 1, attempt % 2 == 0);
    begin
      string gaps;
      gaps = "";
      for (int gap = 0; gap < 64; gap++)
        if (sleep_gaps_seen[gap] != 0) gaps = {gaps, $sformatf(" %0d", gap)};
      progress({"ports closed these many cycles after an accepted insert:", gaps});
    end
    for (int gap = 1; gap <= 10; gap++)
      if (sleep_gaps_seen[gap] == 0) fail($sformatf("no sleep request landed %0d cycles after an accepted insert", gap));

    // Whole cycle with a slow regulator, the state read back over AHB
    progress("sleep and wake cycle read back through PWR");
    regulator_on_cycles = 150;
    regulator_off_cycles = 150;
    for (int round = 0; round < 4; round++) begin
      queue_inserts(200);
      set_sinks(SINK_CLOSED);
      wait_inserts_done(5000);
      register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
      wait_power_state(PWR_DRAIN, 500, "drain");
      for (int poll = 0; poll < 6; poll++) begin
        read_power_state(state);
        if (state != PWR_DRAIN) fail($sformatf("left DRAIN for state %0d with entries held", state));
      end
      set_sinks(SINK_OPEN);
      wait_power_state(PWR_OFF, 3000, "sleep");
      register_write(REG_CTRL, CTRL_ENABLE | CTRL_WAKE);
      wait_power_state(PWR_ON, 3000, "wake");
    end
    regulator_on_cycles = 20;
    regulator_off_cycles = 20;
    progress($sformatf("power states seen: ON %0d, DRAIN %0d, CLAMP %0d, STOP %0d, OFF %0d, UP %0d, RESET %0d, RELEASE %0d",
                       states_seen[0], states_seen[1], states_seen[2], states_seen[3],
                       states_seen[4], states_seen[5], states_seen[6], states_seen[7]));
    foreach (states_seen[state_index])
      if (states_seen[state_index] == 0 && state_index inside {PWR_ON, PWR_DRAIN, PWR_OFF, PWR_UP})
        fail($sformatf("power state %0d never read back", state_index));
    final_checks("sleep");
    sleep_with_queued_inserts($urandom_range(7));
  endtask

  // A tile with full heaps and a stalled memory link holds inserts in its queue while a sleep is
  // requested. The sleep must wait in DRAIN until they have entered the tile and come out.
  task automatic sleep_with_queued_inserts(input int tile);
    int state;
    longint start;
    progress($sformatf("sleep with inserts queued for tile %0d, whose spills wait for the memory link", tile));
    configure(12, 96, random_spill_base());
    register_write(REG_CTRL, CTRL_ENABLE);
    memory_latency = 16;
    use_credits((tile + 1) % 8, 7);
    queue_inserts(150, tile);
    wait_inserts_done(4000);
    wait_cycles(64);
    wait_memory_quiet(64, 4000);
    need(tile_depth(tile) == 150 - 126, $sformatf("%0d entries of tile %0d spilled", 150 - 126, tile));

    // Twenty inserts fit the spill queue, the tile's queue and the skid buffers
    memory_stall_left = 3000;
    for (int stream = 0; stream < 4; stream++) queue_inserts(5, tile, stream);
    wait_inserts_done(500);
    wait_cycles(20);
    need(held_per_tile[tile] - tile_depth(tile) > 126 + 8, $sformatf("inserts waiting for tile %0d", tile));
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
    wait_power_state(PWR_DRAIN, 500, "drain with queued inserts");
    for (int poll = 0; poll < 6; poll++) begin
      read_power_state(state);
      if (state != PWR_DRAIN) fail($sformatf("left DRAIN for state %0d with inserts queued for tile %0d", state, tile));
    end

    progress($sformatf("sleep with queued inserts: DRAIN holds with %0d entries of tile %0d outside memory", held_per_tile[tile] - tile_depth(tile), tile));

    // Release the link, and the queued inserts go on to the tile in DRAIN
    memory_stall_left = 0;
    set_sinks(SINK_OPEN);
    start = cycle;
    wait_power_state(PWR_OFF, 6000, "sleep after queued inserts");
    progress($sformatf("sleep with queued inserts: OFF %0d cycles after the link was released", cycle - start));
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_WAKE);
    wait_power_state(PWR_ON, 3000, "wake after queued inserts");
    final_checks("sleep with queued inserts");
  endtask

  // Core reset in OFF with pwr_ack still high
  task automatic stale_ack_case(input int off_cycles, input int on_cycles);
    longint start;
    longint reset_cycle;
    int state;
    progress($sformatf("core reset in OFF, regulator off after %0d and on after %0d cycles", off_cycles, on_cycles));
    regulator_off_cycles = off_cycles;
    regulator_on_cycles = on_cycles;
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
    start = cycle;
    while (pwr_req !== 1'b0 && cycle - start < 2000) wait_cycles(1);
    if (pwr_req !== 1'b0) fail("block never reached OFF");
    wait_cycles($urandom_range(40, 5));
    if (pwr_ack !== 1'b1) fail("regulator already acknowledged");
    pulse_core_reset($urandom_range(10, 4));
    reset_cycle = cycle;
    queue_inserts(4, -1, 0);
    register_write(REG_CTRL, CTRL_ENABLE);

    // Clamps stay shut until the fresh acknowledge
    while (cycle - reset_cycle < PWR_ACK_HOLDOFF + 100) begin
      read_power_state(state);
      if (state == PWR_ON) break;
    end
    wait_power_state(PWR_ON, 4000, "stale acknowledge");
    if (supply_rise_cycle < reset_cycle) fail("block came up on the acknowledge from before its reset");
    progress($sformatf("block on %0d cycles after the reset, %0d after the supply returned", cycle - reset_cycle, cycle - supply_rise_cycle));
    configure(12, 96, random_spill_base());
    regulator_off_cycles = 20;
    regulator_on_cycles = 20;
    drain_all(4000, "stale acknowledge");
  endtask

  task automatic test_power();
    int state;
    longint start;
    configure(12, 96, random_spill_base());
    enable_block();

    stale_ack_case(500, 300);
    stale_ack_case(200, 500);
    stale_ack_case(900, 400);

    // Sleep with the consumer stalled and inserts waiting
    progress("sleep with the sinks stalled and inserts waiting");
    set_sinks(SINK_CLOSED);
    queue_inserts(200);
    wait_cycles(20);
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
    wait_inserts_done(2000);
    wait_power_state(PWR_ON, 2000, "waiting insert");

    progress("sleep with the sinks stalled, then wake");
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
    wait_power_state(PWR_DRAIN, 500, "stalled drain");
    start = cycle;
    while (cycle - start < 200) begin
      for (int stream = 0; stream < 4; stream++)
        if (ins_ready[stream] === 1'b1) fail("insert port ready in DRAIN");
      wait_cycles(1);
    end
    read_power_state(state);
    if (state != PWR_DRAIN) fail($sformatf("stalled drain left DRAIN for %0d", state));
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_WAKE);
    wait_power_state(PWR_ON, 500, "wake from DRAIN");

    progress("sleep with the sinks stalled, then an insert");
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
    wait_power_state(PWR_DRAIN, 500, "stalled drain");
    queue_inserts(8);
    wait_inserts_done(1000);
    wait_power_state(PWR_ON, 500, "insert in DRAIN");

    wake_by_stream();
    queued_with_enable_off($urandom_range(7));
    drain_holds(0, 4);
    drain_holds(3, 1);
    drain_holds(6, 2);
    final_checks("power");
  endtask

  task automatic check_reset_values(input string label);
    logic [31:0] word;
    expect_register(REG_CTRL, 32'h0, label);
    expect_register(REG_BUCKET_SHIFT, 32'd12, label);
    expect_register(REG_REFILL_LOW, 32'd96, label);
    expect_register(REG_SPILL_BASE, 32'h0, label);
    expect_register(REG_OP_COUNT, 32'h0, label);
    expect_register(REG_SPILL_COUNT, 32'h0, label);
    expect_register(REG_REFILL_COUNT, 32'h0, label);
    register_read(REG_PWR, word);
    if (int'(word[2:0]) != PWR_UP) fail($sformatf("%s: power state %0d after core reset, expected UP", label, word[2:0]));
  endtask

  // Core reset in traffic, with an insert, an AHB read and stale responses waiting as it ends
  task automatic core_reset_in_traffic(input int edges, input string label);
    logic [31:0] word;
    bit done;
    int stale;
    stale = response_data.size();
    progress($sformatf("%s: rst_n for %0d cycles, %0d responses outstanding", label, edges, stale));
    fork
      pulse_core_reset(edges);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        ahb_read(REG_BUCKET_SHIFT, word, done);
        if (!done || word !== 32'd12) fail($sformatf("%s: first read after reset gives %h", label, word));
      end
    join
    queue_inserts(4);
  endtask

  task automatic test_fence();
    configure(11, 126, random_spill_base());
    enable_block();
    memory_latency = 64;
    memory_ready_percent = 90;

    // Reads outstanding with a long memory
    prefill(160, "fence prefill");
    set_sinks(SINK_OPEN);
    source_mode = SOURCE_SPREAD;
    spread_budget = 1 << 30;
    while (response_data.size() < 6 && cycle < watchdog_cycles) wait_cycles(1);
    core_reset_in_traffic($urandom_range(12, 4), "reset with reads outstanding");
    check_reset_values("after core reset");
    configure(11, 126, random_spill_base());
    enable_block();
    prefill(150, "refill after reset");
    set_sinks(SINK_OPEN);
    source_mode = SOURCE_SPREAD;
    spread_budget = 1 << 30;

    // Reset again, and once more while that reset's fence read is outstanding
    memory_latency = 100;
    while (response_data.size() < 4 && cycle < watchdog_cycles) wait_cycles(1);
    core_reset_in_traffic(5, "second reset in traffic");
    wait_fence();
    wait_cycles(10);
    if (response_data.size() == 0) fail("fence read already answered");
    core_reset_in_traffic(4, "reset with the fence read outstanding");
    configure(11, 126, random_spill_base());
    enable_block();
    memory_latency = 64;
    prefill(150, "refill after the last reset");
    set_sinks(SINK_RANDOM);
    source_mode = SOURCE_SPREAD;
    spread_budget = 3000;
    wait_inserts_done(8000);
    final_checks("fence");
    reset_with_full_queues($urandom_range(7));
  endtask

  // Every stream presses inserts on one tile, so its queue and the skid buffers are full when
  // rst_n falls. The queued inserts are lost with the reset, and the inserts still presented
  // afterwards, which target the same tile, must be taken and come out.
  task automatic reset_with_full_queues(input int tile);
    logic [17:0] presented [4];
    bit presenting [4];
    longint start;
    bit waiting;
    progress($sformatf("core reset with every stream pressing inserts on tile %0d", tile));
    set_sinks(SINK_RANDOM);
    hot_tile = tile;
    source_mode = SOURCE_HOT;
    spread_budget = 1 << 30;
    wait_cycles(40);
    fork
      pulse_core_reset($urandom_range(8, 4));
      begin
        wait (rst_n === 1'b0);
        source_mode = SOURCE_QUEUE;
        spread_budget = 0;
      end
    join
    check_reset_values("after reset with full queues");
    configure(12, 96, random_spill_base());
    for (int stream = 0; stream < 4; stream++) begin
      presenting[stream] = ins_valid[stream];
      presented[stream] = ins_data[stream][17:0];
    end
    need(presenting[0] || presenting[1] || presenting[2] || presenting[3], "an insert presented across the reset");
    enable_block();

    // The first insert of each stream after the reset is taken
    start = cycle;
    do begin
      wait_cycles(1);
      waiting = 0;
      for (int stream = 0; stream < 4; stream++) waiting |= presenting[stream] && vertex_state[presented[stream]] == QUEUED;
    end while (waiting && cycle - start < 100);
    for (int stream = 0; stream < 4; stream++)
      if (presenting[stream] && vertex_state[presented[stream]] == QUEUED)
        fail($sformatf("ins%0d: vertex %0d for tile %0d not taken after the reset", stream, presented[stream], tile));
    progress($sformatf("reset with full queues: the inserts presented across the reset on %0d streams were taken",
                       int'(presenting[0]) + int'(presenting[1]) + int'(presenting[2]) + int'(presenting[3])));
    final_checks("reset with full queues");
  endtask

  task automatic test_mode_run();
    int state;
    logic [31:0] word;
    configure(12, 96, random_spill_base());
    enable_block();
    queue_inserts(300);
    set_sinks(SINK_RANDOM);
    wait_cycles(400);
    drain_all(5000, "before sleep");
    register_write(REG_CTRL, CTRL_ENABLE | CTRL_SLEEP);
    wait_power_state(PWR_OFF, 3000, "sleep");
    wait_cycles(60);

    // test_mode over a sleeping block
    progress("test_mode from OFF");
    test_mode_cycle = cycle;
    set_test_control(0, 1'b1);
    wait_cycles(4);
    register_read(REG_PWR, word);
    if (int'(word[2:0]) != PWR_OFF) fail($sformatf("test_mode moved the power state to %0d", word[2:0]));
    for (int tile = 0; tile < 8; tile++)
      expect_register(REG_TILE_STATUS + 12'(4 * tile), 32'h0000_0300, "unclamped tile in test_mode");

    // Shift with random scan data
    progress("scan shift with random data");
    scan_phase = 1;
    set_test_control(1, 1'b1);
    fork
      begin
        @(negedge pwr_req);
        if (scan_phase) fail("pwr_req fell during scan shift");
      end
      wait_cycles(3000);
    join_any
    set_test_control(1, 1'b0);
    wait_cycles(2);

    // Both resets with test_mode still high
    // Judge the ports and open the sinks and memory only after rst_n has ended, because every flop
    // of a netlist holds scan data until the core reset acts.
    fork
      pulse_core_reset(4);
      pulse_fabric_reset(4);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        @(posedge clk);
        scan_phase = 0;
      end
    join
    wait_cycles(8);
    register_read(REG_PWR, word);
    progress($sformatf("PWR after reset in test_mode: %h", word));

    progress("test_mode off");
    set_test_control(0, 1'b0);
    wait_cycles(2);

    // Reset again with test_mode low
    // test_mode holds the tile resets released, and the reset above leaves scan data in the tiles.
    // Leave scan as a system must, with test_mode low and then both resets.
    progress("both resets after test_mode");
    fork
      pulse_core_reset(4);
      pulse_fabric_reset(4);
    join
    wait_cycles(8);
    check_reset_values("reset after test_mode");
    configure(12, 96, random_spill_base());
    enable_block();

    // Check every tile and extract stream is empty before new traffic
    set_sinks(SINK_OPEN);
    wait_cycles(64);
    for (int tile = 0; tile < 8; tile++)
      expect_register(REG_TILE_STATUS + 12'(4 * tile), 32'h0000_0300, "empty tile after reset");
    expect_register(REG_OP_COUNT, 32'h0, "nothing delivered after reset");
    progress("every tile empty after reset");
    queue_inserts(300);
    set_sinks(SINK_BURSTS);
    wait_cycles(600);
    final_checks("test_mode");
  endtask

  task automatic test_drain();
    configure(12, 4, random_spill_base());
    enable_block();
    memory_latency = 40;

    // Heaps run dry while buckets still hold entries
    progress("drain with a refill mark of 4");
    prefill(200, "low mark prefill");
    check_tile_status("low mark");
    drain_all(40000, "low mark");
    final_checks("low mark");

    // Mark at its ceiling with the heaps near full
    progress("refill mark 127 near full");
    configure(12, 127, random_spill_base());
    register_write(REG_CTRL, CTRL_ENABLE);
    prefill(156, "high mark prefill");
    check_tile_status("high mark");

    // Take entries from the spilled tiles, so that refills have to come back with no extract to carry them
    set_sinks(SINK_OPEN);
    wait_cycles(30);
    set_sinks(SINK_CLOSED);
    wait_cycles(300);
    check_tile_status("high mark, refilled at rest");
    for (int stream = 0; stream < 4; stream++) begin
      sink_mode[stream] = SINK_RANDOM;
      sink_percent[stream] = 30;
    end
    source_mode = SOURCE_SPREAD;
    spread_budget = 2000;
    wait_inserts_done(20000);
    check_tile_status("high mark traffic");
    final_checks("high mark");

    order_phase(50);
    configure(12, 127, shadow_spill_base);
    register_write(REG_CTRL, CTRL_ENABLE);
    for (int first = 0; first < 4; first++) replacement_order(first, 64, 42, 16'h4000, 16'h9fff);
    for (int first = 0; first < 4; first++) replacement_order(first, 64, 42, 16'h8000, 16'hffff);
    for (int first = 0; first < 4; first++) replacement_order(first, 64, 50, 16'h8000, 16'hffff);
    for (int first = 0; first < 4; first++) replacement_order(first, 64, 50, 16'h4000, 16'h9fff);
    final_checks("replacements");
    for (int first = 0; first < 4; first++) bank_order(first, 96);
    final_checks("bank model");
  endtask

  task automatic test_mem_stall();
    configure(12, 96, random_spill_base());
    enable_block();
    memory_latency = 30;
    memory_ready_percent = 95;
    prefill(170, "stall prefill");
    set_sinks(SINK_OPEN);
    source_mode = SOURCE_SPREAD;
    spread_budget = 1 << 30;
    for (int stall = 0; stall < 6; stall++) begin
      wait_cycles($urandom_range(400, 200));
      progress("mem_req_ready low for 100 cycles");
      memory_stall_left = 100;
      if (stall == 3) random_sinks();
    end
    wait_cycles(300);
    final_checks("memory stall");
    stalled_tile($urandom_range(7));
    queue_behind_held_tile($urandom_range(7));
    // One tile stands for all eight, because every bucket of every tile would take too long
    deep_buckets(3);
  endtask

  // One tile's heaps are full and the memory link stalls, so its spills hold its sts_ins_ok low.
  // Uniform vertices then fill its queue, and only a stream whose oldest insert targets it may
  // wait for longer than 7 cycles. Once every stream waits, each skid buffer holds its stream's
  // last two inserts, and the inserts for the tile beyond them must fill the tile's spill queue
  // to 8 and its insert queue to 8.
  task automatic stalled_tile(input int tile);
    int tile_inserts;
    int past_skids;
    int held_off [4];
    int passed_in_run [4];
    int passed;
    int accepted;
    bit all_held;
    progress($sformatf("stalled tile: tile %0d with full heaps, memory link stalled, uniform vertices", tile));
    configure(12, 96, random_spill_base());
    register_write(REG_CTRL, CTRL_ENABLE);
    memory_latency = 20;
    memory_ready_percent = 95;
    use_credits((tile + 1) % 8, 7);
    queue_inserts(150, tile);
    wait_inserts_done(4000);
    wait_cycles(64);
    wait_memory_quiet(64, 4000);
    need(tile_depth(tile) == 150 - 126, $sformatf("%0d entries of tile %0d spilled", 150 - 126, tile));

    memory_stall_left = 500;
    tile_inserts = 0;
    past_skids = -1;
    passed = 0;
    for (int stream = 0; stream < 4; stream++) begin
      held_off[stream] = 0;
      passed_in_run[stream] = 0;
    end
    start_watch();
    source_mode = SOURCE_RANDOM;
    spread_budget = 400;
    while (memory_stall_left > 50) begin
      wait_cycles(1);
      accepted = 0;
      all_held = 1;
      for (int stream = 0; stream < 4; stream++) begin
        accepted += int'(last_accept_cycle[stream] == cycle);
        if (last_accept_cycle[stream] == cycle && accepted_tile[stream][0] == tile) tile_inserts++;
      end

      // A stream that waits holds its last two inserts, and the older one is its oldest. Count
      // the inserts that other streams take during each wait.
      for (int stream = 0; stream < 4; stream++) begin
        all_held &= ready_low_run[stream] > 7;
        if (ready_low_run[stream] == 1) passed_in_run[stream] = 0;
        passed_in_run[stream] += accepted;
        if (ready_low_run[stream] <= 7) continue;
        if (accepted_tile[stream][1] != tile) begin
          fail($sformatf("stalled tile: ins%0d held off %0d cycles with its oldest insert for tile %0d", stream,
                         ready_low_run[stream], accepted_tile[stream][1]));
          ready_low_run[stream] = 0;
        end else if (ready_low_run[stream] == 8) begin
          held_off[stream]++;
          passed += passed_in_run[stream];
        end else begin
          passed += accepted;
        end
      end

      // Count once every stream waits
      if (all_held && past_skids < 0) begin
        past_skids = tile_inserts;
        for (int stream = 0; stream < 4; stream++)
          past_skids -= int'(accepted_tile[stream][0] == tile) + int'(accepted_tile[stream][1] == tile);
        if (past_skids < 16)
          fail($sformatf("stalled tile: every stream waits with only %0d inserts for tile %0d beyond the skid buffers", past_skids, tile));
      end
    end
    void'(stop_watch());
    progress($sformatf("stalled tile: streams held off %s times, %0d inserts for tile %0d beyond the skid buffers once all waited, %0d taken on other streams during waits",
                       four(held_off), past_skids, tile, passed));
    need(past_skids >= 0, $sformatf("every stream held off by tile %0d", tile));
    need(passed > 0, "inserts taken on other streams while one waits for the stalled tile");
    memory_stall_left = 0;
    wait_inserts_done(8000);
    final_checks("stalled tile");
  endtask

  // With a stalled memory link, single inserts fill a full tile's spill queue until TILE_STATUS
  // shows its sts_ins_ok low. From then on the tile takes no insert, and one stream pressing
  // more inserts for it has exactly 10 taken, 8 into the tile's queue and 2 into its skid buffer.
  task automatic queue_behind_held_tile(input int tile);
    logic [31:0] word;
    int singles;
    int earlier;
    int taken;
    progress($sformatf("queue behind a held tile: tile %0d with full heaps and a stalled memory link", tile));
    configure(12, 96, random_spill_base());
    register_write(REG_CTRL, CTRL_ENABLE);
    use_credits((tile + 1) % 8, 7);
    queue_inserts(140, tile);
    wait_inserts_done(4000);
    wait_cycles(64);
    wait_memory_quiet(64, 4000);
    need(tile_depth(tile) == 140 - 126, $sformatf("%0d entries of tile %0d spilled", 140 - 126, tile));

    memory_stall_left = 3000;
    word = 32'h100;
    for (singles = 0; singles < 40 && word[8]; singles++) begin
      queue_inserts(1, tile, 0);
      wait_inserts_done(200);
      wait_cycles(12);
      register_read(REG_TILE_STATUS + 12'(4 * tile), word);
    end
    need(!word[8], $sformatf("sts_ins_ok of tile %0d low with the memory link stalled", tile));

    earlier = int'(inserts_accepted);
    queue_inserts(16, tile, 0);
    wait_cycles(60);
    taken = int'(inserts_accepted) - earlier;
    progress($sformatf("queue behind a held tile: sts_ins_ok low after %0d single inserts, then %0d of 16 inserts taken", singles, taken));
    if (taken != 10) fail($sformatf("queue behind a held tile: %0d inserts taken with sts_ins_ok low at tile %0d, expected 8 queued and 2 in the skid buffer", taken, tile));
    if (ins_ready[0] !== 1'b0) fail("queue behind a held tile: ins0_ready high with the queue full");

    memory_stall_left = 0;
    wait_inserts_done(4000);
    final_checks("queue behind a held tile");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] word;
    logic [31:0] spill_base;
    bit done;
    configure(10, 100, random_spill_base());
    enable_block();
    memory_latency = 20;
    prefill(150, "fabric prefill");
    random_sinks();
    source_mode = SOURCE_SPREAD;
    spread_budget = 1 << 30;
    spill_base = shadow_spill_base;

    for (int round = 0; round < 4; round++) begin
      int edges;
      int core_resets;
      edges = (round == 0) ? 4 : int'($urandom_range(12, 4));
      core_resets = core_reset_count;
      progress($sformatf("fabric_rst_n for %0d cycles during register reads", edges));
      fork
        begin
          for (int poll = 0; poll < 40; poll++) begin
            ahb_read(REG_TILE_STATUS + 12'(4 * (poll % 8)), word, done);
            if (!done) break;
          end
        end
        begin
          wait_fabric_cycles($urandom_range(60, 5));
          pulse_fabric_reset(edges);
        end
      join

      // Access in the first cycle after the reset
      ahb_write(REG_REFILL_LOW, 32'd90 + 32'(round), done);
      if (!done) fail("first write after fabric reset cut off");
      else shadow_refill_low = 7'd90 + 7'(round);
      expect_register(REG_REFILL_LOW, 32'd90 + 32'(round), "first write after fabric reset");
      expect_register(REG_BUCKET_SHIFT, 32'd10, "core register after fabric reset");
      expect_register(REG_SPILL_BASE, spill_base, "core register after fabric reset");
      if (core_reset_count != core_resets) fail("fabric reset reached the core");
      wait_cycles($urandom_range(600, 200));
    end
    final_checks("fabric reset");
  endtask

  task automatic traffic_burst(input int cycles);
    queue_inserts(cycles);
    random_sinks();
    wait_cycles(cycles);
  endtask

  task automatic test_min_reset();
    logic [31:0] word;
    bit done;
    memory_latency = 20;

    check_reset_values("after both resets");
    configure(13, 96, random_spill_base());
    enable_block();
    traffic_burst(600);
    final_checks("both at minimum");

    progress("rst_n alone at minimum length in traffic");
    prefill(140, "core reset prefill");
    random_sinks();
    source_mode = SOURCE_SPREAD;
    spread_budget = 1 << 30;
    wait_cycles(200);
    core_reset_in_traffic(4, "minimum core reset");
    check_reset_values("after minimum core reset");
    configure(13, 96, random_spill_base());
    enable_block();
    wait_cycles(600);
    final_checks("minimum core reset");

    progress("fabric_rst_n alone at minimum length during a read");
    fork
      ahb_read(REG_TILE_STATUS, word, done);
      begin
        wait_fabric_cycles(2);
        pulse_fabric_reset(4);
      end
    join
    expect_register(REG_CTRL, 32'h1, "after minimum fabric reset");
    traffic_burst(400);

    progress("both resets at minimum length in traffic");
    source_mode = SOURCE_SPREAD;
    spread_budget = 1 << 30;
    wait_cycles(300);
    fork
      pulse_core_reset(4);
      begin
        #(period_ns * $urandom_range(400) / 100.0);
        pulse_fabric_reset(4);
      end
    join
    check_reset_values("after both resets in traffic");
    configure(12, 96, random_spill_base());
    enable_block();
    wait_cycles(400);
    final_checks("both in traffic");
  endtask

  // Reset one domain at each cycle of a SPILL_BASE write
  task automatic test_crossing();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] word;
    logic [31:0] second;
    bit done;
    longint start_fabric;
    longint start_core;
    int fabric_length;
    int core_length;
    configure(12, 96, 32'h0010_0000);
    enable_block();
    old_value = 32'h5a5a_5a58;
    new_value = 32'ha5a5_a5a0;

    // Undisturbed length of one write
    register_write(REG_SPILL_BASE, old_value);
    start_fabric = fabric_cycle;
    start_core = cycle;
    register_write(REG_SPILL_BASE, new_value);
    fabric_length = int'(fabric_cycle - start_fabric);
    core_length = int'(cycle - start_core);
    progress($sformatf("one register write takes %0d fabric cycles, %0d core cycles", fabric_length, core_length));

    // Fabric reset at each fabric cycle of the write. The write before it ends on a fabric edge
    // that the core's acknowledge sets, so repeat the first cycles with the write started one to
    // seven fabric cycles later. Each fabric cycle moves the core clock's phase by 0.148 ns, and
    // where the core takes a late request depends on that phase.
    ahb_limit = 200;
    scramble_on_abort = 1;
    for (int phase = 0; phase < 8; phase++)
    for (int offset = 0; offset <= ((phase == 0) ? fabric_length + 1 : 4); offset++) begin
      register_write(REG_SPILL_BASE, old_value);
      fork
        begin
          wait_fabric_cycles(phase);
          ahb_write(REG_SPILL_BASE, new_value, done);
        end
        begin
          wait_fabric_cycles(phase + offset);
          pulse_fabric_reset(4);
        end
      join
      register_read(REG_SPILL_BASE, word);
      register_read(REG_SPILL_BASE, second);
      if (word !== old_value && word !== new_value)
        fail($sformatf("fabric reset at %0d after %0d: SPILL_BASE reads %h, part of a write", offset, phase, word));
      if (second !== word)
        fail($sformatf("fabric reset at %0d after %0d: SPILL_BASE changed from %h to %h after the write", offset, phase, word, second));
      if (word === new_value && !done) progress($sformatf("fabric reset at %0d after %0d: write landed after the bus gave it up", offset, phase));
      else progress($sformatf("fabric reset at %0d after %0d: write %s", offset, phase, word === new_value ? "completed" : "lost"));
      shadow_spill_base = word;
    end
    scramble_on_abort = 0;

    // Core reset at each core cycle of the write
    fence_alternative_base = new_value;
    for (int offset = 0; offset <= core_length + 2; offset++) begin
      register_write(REG_SPILL_BASE, old_value);
      fork
        begin
          ahb_write(REG_SPILL_BASE, new_value, done);
          if (!done) fail($sformatf("core reset at %0d: write cut off", offset));
        end
        begin
          wait_cycles(offset);
          pulse_core_reset(4);
        end
      join
      wait_fence();
      register_read(REG_SPILL_BASE, word);
      if (word !== 32'h0 && word !== new_value) fail($sformatf("core reset at %0d: SPILL_BASE reads %h", offset, word));
      progress($sformatf("core reset at %0d: write %s", offset, word === new_value ? "completed" : "lost"));
      shadow_spill_base = word;
    end
    fence_alternative_base = '0;
    ahb_limit = 2000;
    configure(12, 96, random_spill_base());
    enable_block();
    traffic_burst(500);
    final_checks("crossing");
  endtask

  // Main sequence
  initial begin
    for (int vertex = 0; vertex < VERTICES; vertex++) vertex_state[vertex] = FREE;
    for (int tile = 0; tile < 8; tile++)
      for (int bucket = 0; bucket < 16; bucket++) bucket_depth[tile][bucket] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    fabric_offset_ns = $urandom_range(2400) / 1000.0;
    $display("pqs_top_tb: test %s, seed %0d, clk period %0.3f ns, fabric_clk period %0.3f ns", test_name, seed, period_ns, fabric_period_ns);

    // The minimum-length run starts from whatever state the simulator gives the flops
    if (test_name == "min_reset") begin
      progress("both resets at minimum length from the power-up state");
      start_block(4);
    end else begin
      start_block(8);
    end

    case (test_name)
      "workload": test_workload();
      "random_vertices": test_random_vertices();
      "random": test_random();
      "sleep": test_sleep();
      "power": test_power();
      "fence": test_fence();
      "test_mode": test_mode_run();
      "drain": test_drain();
      "mem_stall": test_mem_stall();
      "fabric_reset": test_fabric_reset();
      "min_reset": test_min_reset();
      "crossing": test_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    progress($sformatf("%s done: %0d errors, %0d cycles, %0d core resets", test_name, error_count, cycle, core_reset_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
