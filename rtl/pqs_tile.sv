// Heap tile

module pqs_tile #(
  parameter int BANKS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic        op_extract,
  input  logic [15:0] op_key,
  input  logic [15:0] op_handle,
  input  logic [1:0]  op_tag,
  output logic        op_ready,

  output logic        rsp_valid,
  output logic        rsp_none,
  output logic [15:0] rsp_key,
  output logic [15:0] rsp_handle,
  output logic [1:0]  rsp_tag,

  output logic        spl_valid,
  output logic [63:0] spl_data,
  input  logic        spl_ready,

  input  logic        rfl_valid,
  input  logic [63:0] rfl_data,
  output logic        rfl_ready,

  output logic [7:0]  sts_count,
  output logic        sts_ins_ok,
  output logic        sts_idle,

  input  logic [3:0]  cfg_bucket_shift,
  input  logic [6:0]  cfg_refill_low,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Bank interface
  logic [1:0]       bank_free;
  logic [1:0]       bank_root_valid;
  logic [1:0][5:0]  bank_count;
  logic [1:0][15:0] bank_root_key;
  logic [1:0][15:0] bank_root_handle;
  logic [1:0]       bank_busy;
  logic [1:0]       bank_issue;
  logic [1:0]       issue_op;
  logic [15:0]      issue_key;
  logic [15:0]      issue_handle;

  pqs_heap_bank u_bank_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (bank_issue[0]),
    .issue_op     (issue_op),
    .issue_key    (issue_key),
    .issue_handle (issue_handle),
    .free         (bank_free[0]),
    .root_valid   (bank_root_valid[0]),
    .root_key     (bank_root_key[0]),
    .root_handle  (bank_root_handle[0]),
    .count        (bank_count[0]),
    .busy         (bank_busy[0])
  );

  if (BANKS == 2) begin : g_bank_1
    pqs_heap_bank u_bank_1 (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue        (bank_issue[1]),
      .issue_op     (issue_op),
      .issue_key    (issue_key),
      .issue_handle (issue_handle),
      .free         (bank_free[1]),
      .root_valid   (bank_root_valid[1]),
      .root_key     (bank_root_key[1]),
      .root_handle  (bank_root_handle[1]),
      .count        (bank_count[1]),
      .busy         (bank_busy[1])
    );
  end else begin : g_no_bank_1
    assign bank_free[1] = 1'b0;
    assign bank_root_valid[1] = 1'b0;
    assign bank_root_key[1] = '0;
    assign bank_root_handle[1] = '0;
    assign bank_count[1] = '0;
    assign bank_busy[1] = 1'b0;
  end

  // Heap entries of the tile
  logic [6:0] heap_count;

  assign heap_count = 7'(bank_count[0]) + 7'(bank_count[1]);

  // Intake and root selector
  logic        buffer_valid;
  logic [15:0] buffer_key;
  logic [15:0] buffer_handle;
  logic        buffer_pop;
  logic        spill_valid;
  logic [15:0] spill_key;
  logic [15:0] spill_handle;
  logic        queue_room;
  logic        insert_accepted;
  logic        insert_issued;
  logic        intake_idle;

  pqs_intake #(
    .BANKS (BANKS)
  ) u_intake (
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
    .bank_free        (bank_free),
    .bank_root_valid  (bank_root_valid),
    .bank_count       (bank_count),
    .bank_root_key    (bank_root_key),
    .bank_root_handle (bank_root_handle),
    .bank_issue       (bank_issue),
    .issue_op         (issue_op),
    .issue_key        (issue_key),
    .issue_handle     (issue_handle),
    .buffer_valid     (buffer_valid),
    .buffer_key       (buffer_key),
    .buffer_handle    (buffer_handle),
    .buffer_pop       (buffer_pop),
    .spill_valid      (spill_valid),
    .spill_key        (spill_key),
    .spill_handle     (spill_handle),
    .queue_room       (queue_room),
    .insert_accepted  (insert_accepted),
    .insert_issued    (insert_issued),
    .intake_idle      (intake_idle)
  );

  // Spill and refill
  pqs_spill_unit u_spill (
    .clk              (clk),
    .rst_n            (rst_n),
    .spill_valid      (spill_valid),
    .spill_key        (spill_key),
    .spill_handle     (spill_handle),
    .queue_room       (queue_room),
    .insert_accepted  (insert_accepted),
    .insert_issued    (insert_issued),
    .op_ready         (op_ready),
    .spl_valid        (spl_valid),
    .spl_data         (spl_data),
    .spl_ready        (spl_ready),
    .rfl_valid        (rfl_valid),
    .rfl_entry        (rfl_data[31:0]),
    .rfl_ready        (rfl_ready),
    .buffer_valid     (buffer_valid),
    .buffer_key       (buffer_key),
    .buffer_handle    (buffer_handle),
    .buffer_pop       (buffer_pop),
    .heap_count       (heap_count),
    .heap_busy        (|bank_busy),
    .intake_idle      (intake_idle),
    .cfg_bucket_shift (cfg_bucket_shift),
    .cfg_refill_low   (cfg_refill_low),
    .sts_count        (sts_count),
    .sts_ins_ok       (sts_ins_ok),
    .sts_idle         (sts_idle)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
