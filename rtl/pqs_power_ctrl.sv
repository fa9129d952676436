// Power-state control

module pqs_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       sleep_request,
  input  logic       wake_request,
  input  logic       insert_waiting,
  input  logic       block_idle,
  input  logic       pwr_ack,
  output logic       pwr_req,
  output logic       pwr_ack_sync,
  output logic       iso_n,
  output logic [2:0] state,
  output logic       insert_open,
  output logic       extract_open,
  output logic       tile_clock,
  output logic       tile_reset,
  output logic       tile_iso_n
);

  localparam logic [2:0] ON = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] CLAMP = 3'd2;
  localparam logic [2:0] STOP = 3'd3;
  localparam logic [2:0] OFF = 3'd4;
  localparam logic [2:0] UP = 3'd5;
  localparam logic [2:0] RESET = 3'd6;
  localparam logic [2:0] RELEASE = 3'd7;

  // Timers count down to zero, so each holds its length less one
  // Ignore pwr_ack for 1,024 cycles after a core reset, longer than the regulator's 1 us off-then-on answer
  localparam logic [9:0] ACK_IGNORE = 10'd1023;
  localparam logic [9:0] RESET_HOLD = 10'd15;
  // Hold RELEASE for 2 cycles. The notch delays iso_n and the tile reset alike, so the clamps open
  // two cycles after the tile's reset ends.
  localparam logic [9:0] RELEASE_HOLD = 10'd1;
  // Settle for 8 cycles, longer than the 3 registers from a tile's status port to block_idle_q
  localparam logic [9:0] SETTLE = 10'd7;

  logic [2:0] state_next;
  logic [9:0] timer;
  logic [9:0] timer_next;
  logic       timer_done;
  logic       sleep_pending;
  logic       wake_pending;
  logic       waiting_q;
  logic       block_idle_q;
  logic       pwr_req_q;
  logic       iso_q;

  pqs_sync u_ack_sync (
    .clk (clk),
    .d   (pwr_ack),
    .q   (pwr_ack_sync)
  );

  assign timer_done = timer == 10'd0;

  // Next state
  always_comb begin
    state_next = state;
    timer_next = timer_done ? timer : timer - 10'd1;
    case (state)
      ON: begin
        if (sleep_pending) begin
          state_next = DRAIN;
          timer_next = SETTLE;
        end
      end
      DRAIN: begin
        if (wake_pending || waiting_q) begin
          state_next = ON;
        end else if (!block_idle_q) begin
          timer_next = SETTLE;
        end else if (timer_done) begin
          state_next = CLAMP;
        end
      end
      CLAMP: begin
        state_next = STOP;
      end
      STOP: begin
        state_next = OFF;
      end
      OFF: begin
        if (!pwr_ack_sync && (wake_pending || waiting_q)) begin
          state_next = UP;
        end
      end
      UP: begin
        if (timer_done && pwr_ack_sync) begin
          state_next = RESET;
          timer_next = RESET_HOLD;
        end
      end
      RESET: begin
        if (timer_done) begin
          state_next = RELEASE;
          timer_next = RELEASE_HOLD;
        end
      end
      default: begin
        if (timer_done) begin
          state_next = ON;
        end
      end
    endcase
  end

  // State and outputs, registered from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UP;
      timer <= ACK_IGNORE;
      pwr_req_q <= 1'b1;
      iso_q <= 1'b0;
      tile_clock <= 1'b0;
      tile_reset <= 1'b1;
    end else begin
      state <= state_next;
      timer <= timer_next;
      pwr_req_q <= state_next != OFF;
      iso_q <= state_next == ON || state_next == DRAIN;
      tile_clock <= state_next == ON || state_next == DRAIN || state_next == CLAMP || state_next == RESET || state_next == RELEASE;
      tile_reset <= state_next == STOP || state_next == OFF || state_next == UP || state_next == RESET;
    end
  end

  // Requests and conditions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_pending <= 1'b0;
      wake_pending <= 1'b0;
      waiting_q <= 1'b0;
      block_idle_q <= 1'b0;
    end else begin
      sleep_pending <= (sleep_request | sleep_pending) & !wake_request & (state == ON || state == UP || state == RESET || state == RELEASE);
      wake_pending <= (wake_request | wake_pending) & (state == DRAIN || state == CLAMP || state == STOP || state == OFF);
      waiting_q <= insert_waiting;
      block_idle_q <= block_idle;
    end
  end

  assign insert_open = state_next == ON;
  assign extract_open = iso_q;
  assign tile_iso_n = iso_q;

  // Test mode keeps the tiles powered and unclamped while these flops shift
  assign pwr_req = pwr_req_q | test_mode;
  assign iso_n = iso_q | test_mode;

endmodule
