// Pipelined heap bank

module pqs_heap_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [1:0]  issue_op,
  input  logic [15:0] issue_key,
  input  logic [15:0] issue_handle,
  output logic        free,
  output logic        root_valid,
  output logic [15:0] root_key,
  output logic [15:0] root_handle,
  output logic [5:0]  count,
  output logic        busy
);

  localparam int LEVELS = 6;
  localparam int ENTRIES = 63;
  localparam int COUNTED = 31;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_EXTRACT = 2'd1;
  localparam logic [1:0] OP_REPLACE = 2'd2;

  // Entries by heap index, root at 1 and children of n at 2n and 2n+1
  logic        entry_valid  [1:ENTRIES];
  logic [15:0] entry_key    [1:ENTRIES];
  logic [15:0] entry_handle [1:ENTRIES];
  logic [5:0]  entry_count  [1:COUNTED];

  // Token held by each stage
  logic        token_valid    [0:LEVELS-1];
  logic [1:0]  token_op       [0:LEVELS-1];
  logic [15:0] token_key      [0:LEVELS-1];
  logic [15:0] token_handle   [0:LEVELS-1];
  logic [31:0] token_position [0:LEVELS-1];

  // Token handed to the next stage
  logic        pass_valid    [0:LEVELS-2];
  logic [15:0] pass_key      [0:LEVELS-2];
  logic [15:0] pass_handle   [0:LEVELS-2];
  logic [31:0] pass_position [0:LEVELS-2];

  // Subtree count each stage writes
  logic [5:0] next_count [0:LEVELS-2];

  // Stage 0 works on the issue inputs
  assign token_valid[0] = issue;
  assign token_op[0] = issue_op;
  assign token_key[0] = issue_key;
  assign token_handle[0] = issue_handle;
  assign token_position[0] = 32'd1;

  // Stage registers
  for (genvar stage = 1; stage < LEVELS; stage++) begin : g_stage
    localparam int NODES = 1 << stage;

    logic             stage_clk;
    logic             valid_q;
    logic [1:0]       op_q;
    logic [15:0]      key_q;
    logic [15:0]      handle_q;
    logic [NODES-1:0] position_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pass_valid[stage-1];
      end
    end

    // Enable from the token's valid flop rather than the late pass decision, so tokens that end there load too
    pqs_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (token_valid[stage-1]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      op_q <= token_op[stage-1];
      key_q <= pass_key[stage-1];
      handle_q <= pass_handle[stage-1];
      position_q <= pass_position[stage-1][NODES-1:0];
    end

    assign token_valid[stage] = valid_q;
    assign token_op[stage] = op_q;
    assign token_key[stage] = key_q;
    assign token_handle[stage] = handle_q;
    assign token_position[stage] = 32'(position_q);
  end

  // Levels and their stages
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int NODES = 1 << level;
    localparam int COUNT_BITS = LEVELS - level;

    logic        write_valid;
    logic [15:0] write_key;
    logic [15:0] write_handle;

    // Entries of this level
    for (genvar node = 0; node < NODES; node++) begin : g_node
      localparam int INDEX = NODES + node;

      logic        entry_enable;
      logic        entry_clk;
      logic        valid_q;
      logic [15:0] key_q;
      logic [15:0] handle_q;

      // Clock an entry only when its stage writes it, and in reset to clear it
      assign entry_enable = !rst_n || (token_valid[level] && token_position[level][node]);

      pqs_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (entry_enable),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        valid_q <= rst_n && write_valid;
        key_q <= write_key;
        handle_q <= write_handle;
      end

      assign entry_valid[INDEX] = valid_q;
      assign entry_key[INDEX] = key_q;
      assign entry_handle[INDEX] = handle_q;

      if (level < LEVELS - 1) begin : g_count
        logic [COUNT_BITS-1:0] count_q;

        always_ff @(posedge entry_clk) begin
          if (!rst_n) begin
            count_q <= '0;
          end else begin
            count_q <= next_count[level][COUNT_BITS-1:0];
          end
        end

        assign entry_count[INDEX] = 6'(count_q);
      end
    end

    if (level < LEVELS - 1) begin : g_inner
      localparam int CHILD_BITS = COUNT_BITS - 1;

      logic                  node_valid;
      logic [15:0]           node_key;
      logic [15:0]           node_handle;
      logic [COUNT_BITS-1:0] node_count;
      logic                  left_valid;
      logic [15:0]           left_key;
      logic [15:0]           left_handle;
      logic [CHILD_BITS-1:0] left_size;
      logic                  right_valid;
      logic [15:0]           right_key;
      logic [15:0]           right_handle;
      logic [CHILD_BITS-1:0] right_size;

      // Read the node and its child pair
      always_comb begin
        node_valid = 1'b0;
        node_key = '0;
        node_handle = '0;
        node_count = '0;
        left_valid = 1'b0;
        left_key = '0;
        left_handle = '0;
        right_valid = 1'b0;
        right_key = '0;
        right_handle = '0;
        for (int node = 0; node < NODES; node++) begin
          node_valid = node_valid | (token_position[level][node] & entry_valid[NODES + node]);
          node_key = node_key | ({16{token_position[level][node]}} & entry_key[NODES + node]);
          node_handle = node_handle | ({16{token_position[level][node]}} & entry_handle[NODES + node]);
          node_count = node_count | ({COUNT_BITS{token_position[level][node]}} & entry_count[NODES + node][COUNT_BITS-1:0]);
          left_valid = left_valid | (token_position[level][node] & entry_valid[2 * NODES + 2 * node]);
          left_key = left_key | ({16{token_position[level][node]}} & entry_key[2 * NODES + 2 * node]);
          left_handle = left_handle | ({16{token_position[level][node]}} & entry_handle[2 * NODES + 2 * node]);
          right_valid = right_valid | (token_position[level][node] & entry_valid[2 * NODES + 2 * node + 1]);
          right_key = right_key | ({16{token_position[level][node]}} & entry_key[2 * NODES + 2 * node + 1]);
          right_handle = right_handle | ({16{token_position[level][node]}} & entry_handle[2 * NODES + 2 * node + 1]);
        end
      end

      // Child subtree sizes, which are the leaf valid bits under level 4
      if (level < LEVELS - 2) begin : g_child_count
        always_comb begin
          left_size = '0;
          right_size = '0;
          for (int node = 0; node < NODES; node++) begin
            left_size = left_size | ({CHILD_BITS{token_position[level][node]}} & entry_count[2 * NODES + 2 * node][CHILD_BITS-1:0]);
            right_size = right_size | ({CHILD_BITS{token_position[level][node]}} & entry_count[2 * NODES + 2 * node + 1][CHILD_BITS-1:0]);
          end
        end
      end else begin : g_child_valid
        assign left_size = left_valid;
        assign right_size = right_valid;
      end

      logic is_insert;
      logic is_extract;
      logic is_replace;
      logic left_below_right;
      logic carried_below_left;
      logic carried_below_right;
      logic carried_below_node;
      logic take_right;
      logic child_valid;
      logic carried_fits;
      logic keep_node;
      logic go_right;
      logic write_child;
      logic write_node;

      assign is_insert = token_op[level] == OP_INSERT;
      assign is_extract = token_op[level] == OP_EXTRACT;
      assign is_replace = token_op[level] == OP_REPLACE;

      // Compare in parallel
      assign left_below_right = left_key < right_key;
      assign carried_below_left = token_key[level] < left_key;
      assign carried_below_right = token_key[level] < right_key;
      assign carried_below_node = token_key[level] < node_key;

      // Pick the smaller valid child, the right one on a tie
      assign take_right = right_valid && (!left_valid || !left_below_right);
      assign child_valid = left_valid || right_valid;
      assign carried_fits = (!left_valid || carried_below_left) && (!right_valid || carried_below_right);
      assign keep_node = node_valid && !carried_below_node;

      // Insert goes towards the emptier subtree, the left one on a tie
      assign go_right = is_insert ? (right_size < left_size) : take_right;

      // Select what the node takes
      assign write_child = is_extract || (is_replace && !carried_fits);
      assign write_node = is_insert && keep_node;

      always_comb begin
        if (write_child) begin
          write_key = take_right ? right_key : left_key;
          write_handle = take_right ? right_handle : left_handle;
        end else if (write_node) begin
          write_key = node_key;
          write_handle = node_handle;
        end else begin
          write_key = token_key[level];
          write_handle = token_handle[level];
        end
      end

      assign write_valid = is_extract ? child_valid : 1'b1;

      logic [COUNT_BITS-1:0] write_count;

      always_comb begin
        case (token_op[level])
          OP_INSERT: write_count = node_count + 1'b1;
          OP_EXTRACT: write_count = node_count - 1'b1;
          default: write_count = node_count;
        endcase
      end

      assign next_count[level] = 6'(write_count);

      // Hand the token down
      always_comb begin
        case (token_op[level])
          OP_INSERT: pass_valid[level] = token_valid[level] && node_valid;
          OP_EXTRACT: pass_valid[level] = token_valid[level] && child_valid;
          default: pass_valid[level] = token_valid[level] && !carried_fits;
        endcase
      end

      assign pass_key[level] = (is_insert && !keep_node) ? node_key : token_key[level];
      assign pass_handle[level] = (is_insert && !keep_node) ? node_handle : token_handle[level];

      always_comb begin
        pass_position[level] = '0;
        for (int node = 0; node < NODES; node++) begin
          pass_position[level][2 * node] = token_position[level][node] && !go_right;
          pass_position[level][2 * node + 1] = token_position[level][node] && go_right;
        end
      end
    end else begin : g_leaf
      // An insert always finds its leaf empty, because it follows the emptier subtree, so the leaf has no compare
      assign write_valid = token_op[level] != OP_EXTRACT;
      assign write_key = token_key[level];
      assign write_handle = token_handle[level];
    end
  end

  // Root and status
  assign root_valid = entry_valid[1];
  assign root_key = entry_key[1];
  assign root_handle = entry_handle[1];
  assign count = entry_count[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 1'b1;
      busy <= 1'b0;
    end else begin
      free <= !issue;
      busy <= pass_valid[0] || pass_valid[1] || pass_valid[2] || pass_valid[3] || pass_valid[4];
    end
  end

endmodule
