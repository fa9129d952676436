// Tile op intake

module pqs_intake #(
  parameter int BANKS = 2
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            op_valid,
  input  logic            op_extract,
  input  logic [15:0]     op_key,
  input  logic [15:0]     op_handle,
  input  logic [1:0]      op_tag,
  input  logic            op_ready,

  output logic            rsp_valid,
  output logic            rsp_none,
  output logic [15:0]     rsp_key,
  output logic [15:0]     rsp_handle,
  output logic [1:0]      rsp_tag,

  input  logic [1:0]      bank_free,
  input  logic [1:0]      bank_root_valid,
  input  logic [1:0][5:0] bank_count,
  input  logic [1:0][15:0] bank_root_key,
  input  logic [1:0][15:0] bank_root_handle,
  output logic [1:0]      bank_issue,
  output logic [1:0]      issue_op,
  output logic [15:0]     issue_key,
  output logic [15:0]     issue_handle,

  input  logic            buffer_valid,
  input  logic [15:0]     buffer_key,
  input  logic [15:0]     buffer_handle,
  output logic            buffer_pop,

  output logic            spill_valid,
  output logic [15:0]     spill_key,
  output logic [15:0]     spill_handle,
  input  logic            queue_room,

  output logic            insert_accepted,
  output logic            insert_issued,

  output logic            intake_idle
);

  localparam logic [5:0] BANK_FULL = 6'd63;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_EXTRACT = 2'd1;
  localparam logic [1:0] OP_REPLACE = 2'd2;

  // Window slots
  logic        older_valid;
  logic        older_extract;
  logic        older_late;
  logic [15:0] older_key;
  logic [15:0] older_handle;
  logic [1:0]  older_tag;

  logic        newer_valid;
  logic        newer_extract;
  logic [15:0] newer_key;
  logic [15:0] newer_handle;
  logic [1:0]  newer_tag;

  // Bank eligibility
  logic [1:0] can_insert;
  logic [1:0] can_extract;
  logic       any_insert;
  logic       any_extract;
  logic       both_free;
  logic       tile_empty;

  for (genvar bank = 0; bank < 2; bank++) begin : g_eligible
    assign can_insert[bank] = bank_free[bank] & (bank_count[bank] != BANK_FULL);
    assign can_extract[bank] = bank_free[bank] & bank_root_valid[bank];
  end

  assign any_insert = |can_insert;
  assign any_extract = |can_extract;
  assign both_free = &bank_free;
  assign tile_empty = ~|bank_root_valid;

  // Count and root comparisons
  logic       count_0_higher;
  logic       count_1_higher;
  logic       root_1_lower;
  logic [1:0] buffer_lower;

  if (BANKS == 2) begin : g_two_banks
    logic signed [6:0] count_difference;
    logic signed [6:0] count_change;
    logic              root_1_lower_q;

    // Track bank 0 minus bank 1 from the issued ops, so that the comparison
    // starts at a flop rather than at the banks' count adders.
    always_comb begin
      count_change = '0;
      if (bank_issue[0] && issue_op == OP_INSERT) begin
        count_change = 7'sd1;
      end else if (bank_issue[0] && issue_op == OP_EXTRACT) begin
        count_change = -7'sd1;
      end else if (bank_issue[1] && issue_op == OP_INSERT) begin
        count_change = -7'sd1;
      end else if (bank_issue[1] && issue_op == OP_EXTRACT) begin
        count_change = 7'sd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_difference <= '0;
      end else begin
        count_difference <= count_difference + count_change;
      end
    end

    assign count_0_higher = ~count_difference[6] & (|count_difference[5:0]);
    assign count_1_higher = count_difference[6];

    // Compare the roots a cycle early. The result is only used while both banks
    // are free, and a free bank took no token in the previous cycle, so its root
    // has not changed since.
    always_ff @(posedge clk) begin
      root_1_lower_q <= bank_root_key[1] < bank_root_key[0];
    end

    assign root_1_lower = root_1_lower_q;
  end else begin : g_one_bank
    assign count_0_higher = 1'b0;
    assign count_1_higher = 1'b0;
    assign root_1_lower = 1'b0;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_buffer_compare
    assign buffer_lower[bank] = buffer_key < bank_root_key[bank];
  end

  // Root selector and insert target
  logic extract_bank;
  logic insert_bank;

  assign extract_bank = (can_extract[0] & can_extract[1]) ? root_1_lower : ~can_extract[0];
  assign insert_bank = (can_insert[0] & can_insert[1]) ? count_0_higher : ~can_insert[0];

  // Type preference of a lone free bank
  logic free_bank_fuller;
  logic free_bank_emptier;
  logic lone_extract_ok;
  logic lone_insert_ok;

  assign free_bank_fuller = bank_free[0] ? count_0_higher : count_1_higher;
  assign free_bank_emptier = bank_free[0] ? count_1_higher : count_0_higher;
  assign lone_extract_ok = both_free | ~free_bank_emptier;
  assign lone_insert_ok = both_free | ~free_bank_fuller;

  // Classify the window
  logic older_extract_due;
  logic older_insert_late;
  logic older_insert_early;
  logic newer_is_extract;
  logic newer_is_insert;

  assign older_extract_due = older_valid & older_extract;
  assign older_insert_late = older_valid & ~older_extract & older_late;
  assign older_insert_early = older_valid & ~older_extract & ~older_late;
  assign newer_is_extract = newer_valid & newer_extract;
  assign newer_is_insert = newer_valid & ~newer_extract;

  // Settle the older op
  logic older_from_bank;
  logic older_from_buffer;
  logic older_none;
  logic older_late_issue;
  logic older_late_spill;
  logic older_early_issue;
  logic newer_first;

  assign older_from_bank = older_extract_due & ~tile_empty & any_extract;
  assign older_from_buffer = older_extract_due & tile_empty & buffer_valid;
  assign older_none = older_extract_due & (tile_empty ? ~buffer_valid : ~any_extract);

  assign older_late_issue = older_insert_late & any_insert;

  // A late insert that finds the spill queue full stays in the window. That
  // takes more inserts than sts_ins_ok allows, and op_ready is already low, so no
  // op follows it into the window.
  assign older_late_spill = older_insert_late & ~any_insert & queue_room;

  // A fuller lone free bank serves the newer extract first, and the older insert
  // then takes the emptier bank in the next cycle.
  assign newer_first = newer_is_extract & ~tile_empty & ~both_free & free_bank_fuller;
  assign older_early_issue = older_insert_early & any_insert & ~newer_first & (newer_valid | lone_insert_ok);

  // With one bank, neither op of a full window may find a free bank. The insert
  // spills, so that the extract can still be served in its second cycle. Two
  // banks never issue together, so one of them is always free.
  logic older_early_spill;

  if (BANKS == 1) begin : g_one_bank_spill
    assign older_early_spill = older_insert_early & newer_is_extract & ~tile_empty & ~bank_free[0];
  end else begin : g_two_bank_spill
    assign older_early_spill = 1'b0;
  end

  // Settle the newer op
  logic slot_used;
  logic newer_extract_issue;
  logic newer_insert_issue;
  logic newer_from_buffer;
  logic newer_none;
  logic newer_spill;

  assign slot_used = older_from_bank | older_late_issue | older_early_issue;

  // The newer extract must issue when an early older insert stays behind, because
  // the window holds two ops.
  assign newer_extract_issue = newer_is_extract & ~tile_empty & ~slot_used & any_extract & (older_insert_early | lone_extract_ok);
  assign newer_insert_issue = newer_is_insert & ~slot_used & any_insert & lone_insert_ok & ~older_insert_early;
  assign newer_from_buffer = newer_is_extract & tile_empty & buffer_valid & ~older_from_buffer;
  assign newer_none = newer_is_extract & tile_empty & ~buffer_valid;
  assign newer_spill = newer_is_insert & older_insert_early & ~any_insert;

  // Refill entry into an idle bank
  logic buffer_insert;

  assign buffer_insert = ~older_valid & ~newer_valid & buffer_valid & any_insert;

  // Issue to the banks
  logic issue_any;
  logic issue_extract;
  logic issue_older;
  logic issue_bank;
  logic replacement_lower;

  assign issue_extract = older_from_bank | newer_extract_issue;
  assign issue_older = older_late_issue | older_early_issue;
  assign issue_any = issue_extract | issue_older | newer_insert_issue | buffer_insert;
  assign issue_bank = issue_extract ? extract_bank : insert_bank;
  assign replacement_lower = issue_extract & buffer_valid & buffer_lower[issue_bank];

  // A refill entry below the root is itself the result, and the bank is left alone.
  assign bank_issue[0] = issue_any & ~issue_bank & ~replacement_lower;
  assign bank_issue[1] = issue_any & issue_bank & ~replacement_lower;

  always_comb begin
    issue_op = OP_INSERT;
    if (issue_extract) begin
      issue_op = buffer_valid ? OP_REPLACE : OP_EXTRACT;
    end
  end

  always_comb begin
    issue_key = buffer_key;
    issue_handle = buffer_handle;
    if (issue_older) begin
      issue_key = older_key;
      issue_handle = older_handle;
    end else if (newer_insert_issue) begin
      issue_key = newer_key;
      issue_handle = newer_handle;
    end
  end

  assign buffer_pop = (issue_extract & buffer_valid) | older_from_buffer | newer_from_buffer | buffer_insert;

  // Inserts entering and leaving the window
  assign insert_accepted = op_valid & op_ready & ~op_extract;
  assign insert_issued = issue_older | newer_insert_issue;

  // Spill an insert that found no room
  logic older_spill;

  assign older_spill = older_late_spill | older_early_spill;
  assign spill_valid = older_spill | newer_spill;
  assign spill_key = older_spill ? older_key : newer_key;
  assign spill_handle = older_spill ? older_handle : newer_handle;

  // Extract result
  logic [15:0] served_key;
  logic [15:0] served_handle;

  always_comb begin
    served_key = bank_root_key[issue_bank];
    served_handle = bank_root_handle[issue_bank];
    if (replacement_lower | ~issue_extract) begin
      served_key = buffer_key;
      served_handle = buffer_handle;
    end
  end

  // Advance the window
  logic older_leaves;
  logic newer_leaves;
  logic older_stays;
  logic newer_stays;

  assign older_leaves = older_from_bank | older_from_buffer | older_none | older_late_issue | older_spill | older_early_issue;
  assign newer_leaves = newer_extract_issue | newer_insert_issue | newer_from_buffer | newer_none | newer_spill;
  assign older_stays = older_valid & ~older_leaves;
  assign newer_stays = newer_valid & ~newer_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
      newer_valid <= 1'b0;
    end else begin
      older_valid <= older_stays | newer_stays;
      newer_valid <= op_valid & op_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (newer_stays) begin
      older_extract <= newer_extract;
      older_late <= 1'b0;
      older_key <= newer_key;
      older_handle <= newer_handle;
      older_tag <= newer_tag;
    end else begin
      older_late <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    newer_extract <= op_extract;
    newer_key <= op_key;
    newer_handle <= op_handle;
    newer_tag <= op_tag;
  end

  // Response after the first window cycle
  logic        early_valid;
  logic        early_none;
  logic [15:0] early_key;
  logic [15:0] early_handle;
  logic [1:0]  early_tag;
  logic        newer_answered;

  assign newer_answered = newer_extract_issue | newer_from_buffer | newer_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= newer_answered;
    end
  end

  always_ff @(posedge clk) begin
    early_none <= newer_none;
    early_key <= served_key;
    early_handle <= served_handle;
    early_tag <= newer_tag;
  end

  // Response after the second window cycle
  logic        late_valid;
  logic        late_none;
  logic [15:0] late_key;
  logic [15:0] late_handle;
  logic [1:0]  late_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= older_extract_due | early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (older_extract_due) begin
      late_none <= older_none;
      late_key <= served_key;
      late_handle <= served_handle;
      late_tag <= older_tag;
    end else begin
      late_none <= early_none;
      late_key <= early_key;
      late_handle <= early_handle;
      late_tag <= early_tag;
    end
  end

  // Response port
  logic late_entry;

  assign late_entry = late_valid & ~late_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_none <= 1'b0;
      rsp_key <= '0;
      rsp_handle <= '0;
      rsp_tag <= '0;
    end else begin
      rsp_valid <= late_valid;
      rsp_none <= late_valid & late_none;
      rsp_key <= late_entry ? late_key : '0;
      rsp_handle <= late_entry ? late_handle : '0;
      rsp_tag <= late_valid ? late_tag : '0;
    end
  end

  assign intake_idle = ~older_valid & ~newer_valid & ~early_valid & ~late_valid;

endmodule
