// Memory arbiter

module pqs_mem_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:3]      spill_base,
  input  logic [5:0]       link_valid,
  input  logic [5:0][47:0] link_data,
  output logic [5:0]       link_ready,
  output logic             mem_req_valid,
  output logic [127:0]     mem_req_data,
  input  logic             mem_req_ready,
  input  logic             mem_rsp_valid,
  input  logic [127:0]     mem_rsp_data,
  output logic             mem_rsp_ready,
  input  logic             refill_ready,
  output logic [5:0]       refill_valid,
  output logic             refill_select,
  output logic [31:0]      refill_data,
  output logic             spill_sent,
  output logic             refill_sent,
  output logic             idle
);

  // Links 0 and 3 are the west and east hubs, whose select bit adds 4 to the tile
  localparam logic [5:0][2:0] LINK_TILE = {3'd6, 3'd5, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam logic [5:0]      LINK_MERGED = 6'b001001;

  typedef enum logic [1:0] {
    FENCE_ISSUE,
    FENCE_WAIT,
    FENCE_DONE
  } fence_state_t;

  fence_state_t fence_state;
  logic [2:0]   last;
  logic [2:0]   winner;
  logic [5:0]   grant;
  logic         found;
  logic         choice_ready;
  logic         choice_valid;
  logic [49:0]  choice;
  logic         choice_take;
  logic         choice_empty;
  logic         stage_ready;
  logic         stage_valid;
  logic [65:0]  stage_in;
  logic [65:0]  stage_out;
  logic         stage_empty;
  logic         grant_allowed;
  logic [47:0]  chosen;
  logic [2:0]   chosen_tile;
  logic [31:3]  address;
  logic         request_taken;
  logic         request_write;
  logic         request_fence;
  logic         response_taken;
  logic         marker;
  logic [2:0]   response_tag;
  logic         refill_taken;
  logic [5:0]   route;
  logic [5:0]   reads_in_flight;

  // Serve the links in turn, after the fence and while the choice stage has room
  assign grant_allowed = choice_ready && fence_state == FENCE_DONE;

  always_comb begin
    grant = '0;
    winner = last;
    found = 1'b0;
    for (int link = 0; link < 6; link++) begin
      if (link > int'(last) && link_valid[link] && grant_allowed && !found) begin
        grant[link] = 1'b1;
        winner = 3'(link);
        found = 1'b1;
      end
    end
    for (int link = 0; link < 6; link++) begin
      if (link <= int'(last) && link_valid[link] && grant_allowed && !found) begin
        grant[link] = 1'b1;
        winner = 3'(link);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd5;
    end else if (found) begin
      last <= winner;
    end
  end

  assign link_ready = grant;

  // Form the request of the chosen link
  always_comb begin
    chosen = '0;
    chosen_tile = '0;
    for (int link = 0; link < 6; link++) begin
      if (grant[link]) begin
        chosen = chosen | link_data[link];
        chosen_tile = chosen_tile | LINK_TILE[link] | {link_data[link][47] & LINK_MERGED[link], 2'b00};
      end
    end
  end

  // Hold the choice, so that the address sum starts from a register
  pqs_skid #(
    .WIDTH (50)
  ) u_choice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (found),
    .in_data   ({chosen_tile, chosen[46:0]}),
    .in_ready  (choice_ready),
    .out_valid (choice_valid),
    .out_data  (choice),
    .out_ready (choice_take),
    .empty     (choice_empty)
  );

  assign address = spill_base + {12'd0, choice[49:47], choice[45:42], choice[41:32]};

  // Send the fence read first after reset
  always_comb begin
    if (fence_state == FENCE_ISSUE) begin
      stage_valid = 1'b1;
      stage_in = {1'b0, 1'b1, 3'd0, spill_base, 32'd0};
    end else begin
      stage_valid = choice_valid;
      stage_in = {!choice[46], 1'b0, choice[49:47], address, choice[31:0]};
    end
  end

  assign choice_take = stage_ready && fence_state != FENCE_ISSUE;

  pqs_skid #(
    .WIDTH (66)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (stage_valid),
    .in_data   (stage_in),
    .in_ready  (stage_ready),
    .out_valid (mem_req_valid),
    .out_data  (stage_out),
    .out_ready (mem_req_ready),
    .empty     (stage_empty)
  );

  assign request_write = stage_out[65];
  assign request_fence = stage_out[64];
  assign mem_req_data = {27'd0, request_write, request_fence, stage_out[63:61], stage_out[60:32], 3'd0, 32'd0, stage_out[31:0]};

  assign request_taken = mem_req_valid & mem_req_ready;
  assign spill_sent = request_taken & request_write;
  assign refill_sent = request_taken & !request_write & !request_fence;

  // Drop every response until the fence marker returns
  assign response_taken = mem_rsp_valid & mem_rsp_ready;
  assign marker = mem_rsp_data[67];
  assign response_tag = mem_rsp_data[66:64];
  assign refill_taken = response_taken && !marker && fence_state == FENCE_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_state <= FENCE_ISSUE;
    end else begin
      case (fence_state)
        FENCE_ISSUE: begin
          if (stage_ready) begin
            fence_state <= FENCE_WAIT;
          end
        end
        FENCE_WAIT: begin
          if (response_taken && marker) begin
            fence_state <= FENCE_DONE;
          end
        end
        default: begin
          fence_state <= FENCE_DONE;
        end
      endcase
    end
  end

  // Hold responses back while a tile's refill link is not ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= fence_state != FENCE_DONE || refill_ready;
    end
  end

  // Route refill data to its tile's link by tag
  always_comb begin
    for (int link = 0; link < 6; link++) begin
      route[link] = response_tag == LINK_TILE[link] || (LINK_MERGED[link] && response_tag == (LINK_TILE[link] | 3'd4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= '0;
    end else begin
      refill_valid <= {6{refill_taken}} & route;
    end
  end

  // Share one data register among the links, since one response arrives a cycle
  always_ff @(posedge clk) begin
    refill_select <= response_tag[2];
    refill_data <= mem_rsp_data[31:0];
  end

  // Count reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_in_flight <= '0;
    end else begin
      reads_in_flight <= reads_in_flight + 6'(refill_sent) - 6'(refill_taken);
    end
  end

  assign idle = choice_empty && stage_empty && reads_in_flight == 6'd0 && refill_valid == 6'd0 && fence_state == FENCE_DONE;

endmodule
