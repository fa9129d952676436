// Core register block

module pqs_reg_block (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             enable,
  output logic [3:0]       bucket_shift,
  output logic [6:0]       refill_low,
  output logic [31:3]      spill_base,
  output logic             sleep_request,
  output logic             wake_request,
  input  logic [2:0]       power_state,
  input  logic             pwr_req,
  input  logic             pwr_ack,
  input  logic             iso_n,
  input  logic [7:0][11:0] tile_status,
  input  logic [3:0]       insert_fire,
  input  logic [3:0]       extract_fire,
  input  logic             spill_sent,
  input  logic             refill_sent
);

  // Word offsets
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] PWR = 10'h001;
  localparam logic [9:0] BUCKET_SHIFT = 10'h002;
  localparam logic [9:0] REFILL_LOW = 10'h003;
  localparam logic [9:0] SPILL_BASE = 10'h004;
  localparam logic [9:0] OP_COUNT = 10'h005;
  localparam logic [9:0] SPILL_COUNT = 10'h006;
  localparam logic [9:0] REFILL_COUNT = 10'h007;
  localparam logic [9:0] TILE_STATUS = 10'h008;

  logic        request_sync;
  logic [3:0]  settle_count;
  logic        settled;
  logic        access;
  logic        write_access;
  logic [31:0] register_value;
  logic [7:0]  op_fire;
  logic        spill_fire;
  logic        refill_fire;
  logic [3:0]  op_increment;
  logic [31:0] op_count;
  logic [31:0] spill_count;
  logic [31:0] refill_count;

  pqs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Wait 16 cycles after a core reset before taking a request
  // When both resets end together, the fabric's request flop clears and crosses the
  // synchronizer up to about 5 core cycles after the core leaves reset, so until then the
  // synchronized request can still hold a value from before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;

  // Serve a request once, including one still raised when a reset ends
  assign access = settled & request_sync & !acknowledge;
  assign write_access = access & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (settled && !request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bucket_shift <= 4'd12;
      refill_low <= 7'd96;
      spill_base <= '0;
      sleep_request <= 1'b0;
      wake_request <= 1'b0;
    end else begin
      sleep_request <= write_access && request_address == CTRL && request_data[1] && !request_data[2];
      wake_request <= write_access && request_address == CTRL && request_data[2];
      if (write_access) begin
        case (request_address)
          CTRL: enable <= request_data[0];
          BUCKET_SHIFT: bucket_shift <= request_data[3:0];
          REFILL_LOW: refill_low <= request_data[6:0];
          SPILL_BASE: spill_base <= request_data[31:3];
          default: ;
        endcase
      end
    end
  end

  // Read
  always_comb begin
    register_value = '0;
    case (request_address)
      CTRL: register_value[0] = enable;
      PWR: register_value[5:0] = {iso_n, pwr_ack, pwr_req, power_state};
      BUCKET_SHIFT: register_value[3:0] = bucket_shift;
      REFILL_LOW: register_value[6:0] = refill_low;
      SPILL_BASE: register_value[31:3] = spill_base;
      OP_COUNT: register_value = op_count;
      SPILL_COUNT: register_value = spill_count;
      REFILL_COUNT: register_value = refill_count;
      default: begin
        if (request_address[9:3] == TILE_STATUS[9:3]) begin
          register_value[9:0] = tile_status[request_address[2:0]][9:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= register_value;
    end
  end

  // Counters, one cycle behind the transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_fire <= '0;
      spill_fire <= 1'b0;
      refill_fire <= 1'b0;
    end else begin
      op_fire <= {extract_fire, insert_fire};
      spill_fire <= spill_sent;
      refill_fire <= refill_sent;
    end
  end

  always_comb begin
    op_increment = '0;
    for (int index = 0; index < 8; index++) begin
      op_increment = op_increment + 4'(op_fire[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_count <= '0;
      spill_count <= '0;
      refill_count <= '0;
    end else begin
      op_count <= op_count + 32'(op_increment);
      spill_count <= spill_count + 32'(spill_fire);
      refill_count <= refill_count + 32'(refill_fire);
    end
  end

endmodule
