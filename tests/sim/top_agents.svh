// Top clocks, ports and agents

  localparam real PERIOD_NS = 1.176;
  localparam real FABRIC_PERIOD_NS = 2.5;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_PWR = 12'h004;
  localparam logic [11:0] REG_BUCKET_SHIFT = 12'h008;
  localparam logic [11:0] REG_SPILL_BASE = 12'h010;
  localparam logic [11:0] REG_OP_COUNT = 12'h014;
  localparam logic [11:0] REG_SPILL_COUNT = 12'h018;
  localparam logic [11:0] REG_REFILL_COUNT = 12'h01C;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_SLEEP = 32'h2;
  localparam logic [31:0] CTRL_WAKE = 32'h4;

  // Power states
  localparam int PWR_ON = 0;
  localparam int PWR_DRAIN = 1;
  localparam int PWR_OFF = 4;

  // Extract sinks
  localparam int SINK_CLOSED = 0;
  localparam int SINK_OPEN = 1;
  localparam int SINK_RANDOM = 2;

  localparam int ERROR_LIMIT = 20;

  // Ports
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [3:0] ins_valid = '0;
  logic [33:0] ins_data [4] = '{default: '0};
  wire [3:0] ins_ready;
  wire [3:0] ext_valid;
  wire [33:0] ext_data [4];
  logic [3:0] ext_ready = '0;
  wire mem_req_valid;
  wire [127:0] mem_req_data;
  logic mem_req_ready = 1'b0;
  logic mem_rsp_valid = 1'b0;
  logic [127:0] mem_rsp_data = '0;
  wire mem_rsp_ready;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire pwr_req;
  logic pwr_ack = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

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
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  longint cycle = 0;
  longint fabric_cycle = 0;
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $error("FAIL cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("%s FAIL", BENCH_NAME);
      $finish;
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Steering hash, to spread the vertices over the tiles
  function automatic int tile_of(input logic [17:0] vertex);
    logic [15:0] handle;
    logic [2:0] folded;
    handle = vertex[17:2];
    folded = handle[2:0] ^ handle[5:3] ^ handle[8:6] ^ handle[11:9] ^ handle[14:12] ^ {2'b00, handle[15]};
    return int'({folded[2], folded[1:0] ^ vertex[1:0]});
  endfunction

  // Scoreboard of the vertices held by the block
  logic [15:0] held_key [int];
  bit queued_vertex [int];
  logic [33:0] insert_queue [4][$];
  longint inserts_accepted = 0;
  longint entries_delivered = 0;
  int key_low = 0;
  int key_high = 65535;

  function automatic void queue_inserts(input int count);
    int vertex;
    int stream;
    logic [15:0] key;
    for (int index = 0; index < count; index++) begin
      do vertex = int'($urandom_range((1 << 18) - 1)); while (held_key.exists(vertex) || queued_vertex.exists(vertex));
      queued_vertex[vertex] = 1'b1;
      key = 16'($urandom_range(key_high, key_low));
      stream = int'($urandom_range(3));
      insert_queue[stream].push_back({key, 18'(vertex)});
    end
  endfunction

  function automatic int queued_inserts();
    int total = 0;
    for (int stream = 0; stream < 4; stream++) total += insert_queue[stream].size() + int'(ins_valid[stream]);
    return total;
  endfunction

  function automatic void take_insert(input int stream);
    int vertex;
    vertex = int'(ins_data[stream][17:0]);
    queued_vertex.delete(vertex);
    held_key[vertex] = ins_data[stream][33:18];
    inserts_accepted++;
  endfunction

  function automatic void take_extract(input int stream, input logic [33:0] item);
    int vertex;
    vertex = int'(item[17:0]);
    if ($isunknown(item)) begin
      fail($sformatf("ext%0d delivered unknown data %h", stream, item));
    end else if (!held_key.exists(vertex)) begin
      fail($sformatf("ext%0d delivered vertex %0d, which the block does not hold", stream, vertex));
    end else if (held_key[vertex] !== item[33:18]) begin
      fail($sformatf("ext%0d delivered vertex %0d with key %0d, inserted with %0d", stream, vertex, item[33:18],
                     held_key[vertex]));
    end else begin
      held_key.delete(vertex);
    end
    entries_delivered++;
  endfunction

  // Extract sinks
  int sink_mode = SINK_CLOSED;

  // Memory model, responses in request order
  logic [63:0] memory_words [logic [31:0]];
  logic [127:0] response_data [$];
  longint response_due [$];
  int memory_latency = 24;
  longint spill_writes = 0;
  longint refill_reads = 0;
  longint fence_reads = 0;

  function automatic void take_memory_request(input logic [127:0] request);
    logic [31:0] address;
    if ($isunknown(request)) begin
      fail($sformatf("mem_req_data unknown: %h", request));
      return;
    end
    address = request[95:64];
    if (request[100]) begin
      memory_words[address] = request[63:0];
      spill_writes++;
    end else begin
      response_data.push_back({60'd0, request[99], request[98:96],
                               memory_words.exists(address) ? memory_words[address] : 64'd0});
      response_due.push_back(cycle + memory_latency);
      if (request[99]) fence_reads++;
      else refill_reads++;
    end
  endfunction

  // Regulator model, whose pwr_ack follows pwr_req once the supply has settled
  int regulator_on_cycles = 40;
  int regulator_off_cycles = 40;
  int regulator_count = 0;
  bit supply_on = 1'b0;
  longint supply_change_cycle = 0;

  function automatic void regulate();
    bit wanted;
    if ($isunknown(pwr_req)) return;
    wanted = pwr_req;
    if (wanted == supply_on) begin
      regulator_count = 0;
      return;
    end
    regulator_count++;
    if (regulator_count >= (wanted ? regulator_on_cycles : regulator_off_cycles)) begin
      supply_on = wanted;
      pwr_ack = wanted;
      regulator_count = 0;
      supply_change_cycle = cycle;
      supply_changed(wanted);
    end
  endfunction

  // AHB-Lite master, one access at a time
  typedef enum {BUS_IDLE, BUS_ADDRESS, BUS_DATA} bus_state_t;
  bus_state_t bus_state = BUS_IDLE;
  bit bus_pending = 0;
  bit bus_write = 0;
  logic [11:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic [31:0] bus_read_data = '0;
  bit bus_done = 0;
  int bus_wait = 0;

  function automatic void fabric_sample_bus();
    case (bus_state)
      BUS_ADDRESS: if (ahb_hreadyout === 1'b1) bus_state = BUS_DATA;
      BUS_DATA: begin
        if (ahb_hreadyout === 1'b1) begin
          bus_read_data = ahb_hrdata;
          if (ahb_hresp !== 1'b0) fail($sformatf("AHB error response at %h", bus_address));
          bus_state = BUS_IDLE;
          bus_pending = 0;
          bus_done = 1;
        end else if (++bus_wait > 2000) begin
          fail($sformatf("AHB access at %h hangs", bus_address));
          bus_state = BUS_IDLE;
          bus_pending = 0;
          bus_done = 1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void fabric_drive_bus();
    case (bus_state)
      BUS_IDLE: begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        if (bus_pending && fabric_rst_n) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = bus_address;
          ahb_hwrite = bus_write;
          bus_wait = 0;
          bus_state = BUS_ADDRESS;
        end
      end
      BUS_DATA: begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = bus_write ? bus_write_data : 32'h0;
      end
      default: ;
    endcase
  endfunction

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    wait (!bus_pending);
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    bus_done = 0;
    bus_pending = 1;
    wait (bus_done);
    read_data = bus_read_data;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  // Poll PWR until it shows the state
  logic [2:0] power_state_read = '0;

  task automatic wait_power_state(input int state, input int limit_cycles);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      register_read(REG_PWR, data);
      power_state_read = data[2:0];
      if (data[2:0] === 3'(state)) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("PWR reads %0d after %0d cycles, waiting for %0d", data[2:0], cycle - start, state));
        break;
      end
      repeat (8) @(posedge clk);
    end
    progress($sformatf("PWR reads %0d (pwr_req %b, pwr_ack %b)", data[2:0], pwr_req, pwr_ack));
  endtask

  // Run until every queued insert is taken and every held entry delivered
  task automatic drain(input int limit_cycles, input string label);
    longint start;
    start = cycle;
    while (queued_inserts() != 0 || held_key.num() != 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d inserts queued and %0d entries held after %0d cycles", label, queued_inserts(),
                       held_key.num(), limit_cycles));
        break;
      end
    end
    progress($sformatf("%s: every entry returned in %0d cycles (%0d inserts, %0d delivered in all)", label,
                       cycle - start, inserts_accepted, entries_delivered));
  endtask

  // Transfers of the coming edge, sampled just before it
  bit [3:0] insert_fire;
  bit [3:0] extract_fire;
  logic [33:0] extract_item [4];
  bit request_fire;
  logic [127:0] request_item;
  bit response_fire;

  function automatic void core_sample();
    cycle++;
    for (int stream = 0; stream < 4; stream++) begin
      insert_fire[stream] = ins_valid[stream] && ins_ready[stream] === 1'b1;
      extract_fire[stream] = ext_valid[stream] === 1'b1 && ext_ready[stream];
      extract_item[stream] = ext_data[stream];
    end
    request_fire = mem_req_valid === 1'b1 && mem_req_ready;
    request_item = mem_req_data;
    response_fire = mem_rsp_valid && mem_rsp_ready === 1'b1;
    bench_core_sample();
  endfunction

  function automatic void core_drive();
    for (int stream = 0; stream < 4; stream++) begin
      if (insert_fire[stream]) begin
        take_insert(stream);
        ins_valid[stream] = 1'b0;
      end
      if (extract_fire[stream]) take_extract(stream, extract_item[stream]);
      if (!ins_valid[stream] && insert_queue[stream].size() != 0) begin
        ins_valid[stream] = 1'b1;
        ins_data[stream] = insert_queue[stream].pop_front();
      end
      case (sink_mode)
        SINK_OPEN: ext_ready[stream] = 1'b1;
        SINK_RANDOM: ext_ready[stream] = 1'($urandom_range(99) < 60);
        default: ext_ready[stream] = 1'b0;
      endcase
    end

    if (request_fire) take_memory_request(request_item);
    mem_req_ready = 1'($urandom_range(99) < 80);
    if (response_fire) begin
      void'(response_data.pop_front());
      void'(response_due.pop_front());
    end
    mem_rsp_valid = response_data.size() != 0 && response_due[0] <= cycle;
    mem_rsp_data = mem_rsp_valid ? response_data[0] : 128'd0;

    regulate();
    bench_core_drive();
  endfunction

  function automatic void fabric_sample();
    fabric_cycle++;
    fabric_sample_bus();
    bench_fabric_sample();
  endfunction

  // Sample every port just before a rising edge, then drive just after the falling edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_sample();
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      core_drive();
    end
  end

  initial begin
    #(FABRIC_PERIOD_NS / 4.0);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_sample();
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      fabric_drive_bus();
    end
  end

  // Reset both domains for the given number of their own cycles
  task automatic reset_block(input int core_cycles, input int fabric_cycles);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (fabric_cycles) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // Configure and enable after power-up
  task automatic start_block();
    register_write(REG_BUCKET_SHIFT, 32'd12);
    register_write(REG_SPILL_BASE, 32'h0010_0000);
    register_write(REG_CTRL, CTRL_ENABLE);
  endtask
