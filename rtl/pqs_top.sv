// Sapele-PQS top

module pqs_top (
  input  logic         clk,
  input  logic         fabric_clk,
  input  logic         rst_n,
  input  logic         fabric_rst_n,
  input  logic         ins0_valid,
  input  logic [33:0]  ins0_data,
  output logic         ins0_ready,
  input  logic         ins1_valid,
  input  logic [33:0]  ins1_data,
  output logic         ins1_ready,
  input  logic         ins2_valid,
  input  logic [33:0]  ins2_data,
  output logic         ins2_ready,
  input  logic         ins3_valid,
  input  logic [33:0]  ins3_data,
  output logic         ins3_ready,
  output logic         ext0_valid,
  output logic [33:0]  ext0_data,
  input  logic         ext0_ready,
  output logic         ext1_valid,
  output logic [33:0]  ext1_data,
  input  logic         ext1_ready,
  output logic         ext2_valid,
  output logic [33:0]  ext2_data,
  input  logic         ext2_ready,
  output logic         ext3_valid,
  output logic [33:0]  ext3_data,
  input  logic         ext3_ready,
  output logic         mem_req_valid,
  output logic [127:0] mem_req_data,
  input  logic         mem_req_ready,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,
  output logic         mem_rsp_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         pwr_req,
  input  logic         pwr_ack,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Bundles per tile:
  // op      [34] extract, [33:32] tag, [31:16] key, [15:0] handle
  // rsp     [34] none, [33:32] tag, [31:16] key, [15:0] handle
  // status  [11] rfl_ready, [10] op_ready, [9] sts_idle, [8] sts_ins_ok, [7:0] sts_count
  // spill   [46] read, [45:42] bucket, [41:32] slot, [31:16] key, [15:0] handle
  // refill  [31:16] key, [15:0] handle
  // clamp   [116:113] scan_out, [112:101] status, [100] spl_valid, [99:36] spl_data,
  //         [35] rsp_valid, [34:0] rsp
  // spl_data[62:46] is zero by its format, so its clamps drive nothing

  logic              core_rst_n;
  logic              fabric_sync_rst_n;
  logic [3:0]        ins_valid;
  logic [3:0][33:0]  ins_data;
  logic [3:0]        ins_ready;
  logic [3:0]        ext_valid;
  logic [3:0][33:0]  ext_data;
  logic [3:0]        ext_ready;
  logic [3:0]        head_valid;
  logic [3:0][2:0]   head_tile;
  logic [3:0][31:0]  head_entry;
  logic [3:0]        head_write;
  logic [3:0]        insert_empty;
  logic [3:0]        insert_fire;
  logic [3:0]        insert_waiting;
  logic [3:0]        has_credit;
  logic [3:0]        dispatch;
  logic [3:0]        fifo_write;
  logic [3:0][33:0]  fifo_write_data;
  logic [3:0]        none_return;
  logic [3:0]        fifo_idle;
  logic [3:0]        extract_fire;
  logic [7:0]        queue_take;
  logic [7:0][31:0]  queue_oldest;
  logic [7:0]        queue_holding;
  logic [7:0]        queue_at_mark;
  logic              queues_empty;
  logic              dispatcher_idle;
  logic [7:0]        centre_op_valid;
  logic [7:0][34:0]  centre_op;
  logic [7:0]        relay_op_valid;
  logic [7:0][34:0]  relay_op;
  logic [7:0]        port_op_valid;
  logic [7:0][34:0]  port_op;
  logic [7:0]        tile_clk;
  logic [7:0]        tile_rst_n;
  logic [7:0]        clamp_iso_n;
  logic [7:0][3:0]   tile_bucket_shift;
  logic [7:0][6:0]   tile_refill_low;
  logic [7:0]        tile_op_ready;
  logic [7:0]        tile_rsp_valid;
  logic [7:0]        tile_rsp_none;
  logic [7:0][15:0]  tile_rsp_key;
  logic [7:0][15:0]  tile_rsp_handle;
  logic [7:0][1:0]   tile_rsp_tag;
  logic [7:0]        tile_spl_valid;
  logic [7:0][63:0]  tile_spl_data;
  logic [7:0]        tile_rfl_ready;
  logic [7:0][7:0]   tile_sts_count;
  logic [7:0]        tile_sts_ins_ok;
  logic [7:0]        tile_sts_idle;
  logic [7:0][3:0]   tile_scan_out;
  logic [7:0][116:0] tile_out;
  logic [7:0][116:0] clamped;
  logic [7:0]        notch_rsp_valid;
  logic [7:0][34:0]  notch_rsp;
  logic [7:0][11:0]  notch_status;
  logic [7:0]        notch_spill_in_ready;
  logic [7:0]        notch_spill_valid;
  logic [7:0][46:0]  notch_spill;
  logic [7:0]        notch_spill_ready;
  logic [7:0]        relay_refill_valid;
  logic [7:0][31:0]  relay_refill;
  logic [7:0]        port_refill_valid;
  logic [7:0][31:0]  port_refill;
  logic [7:0]        notch_empty;
  logic [7:0]        view_rsp_valid;
  logic [7:0][34:0]  view_rsp;
  logic [7:0][11:0]  view_status;
  logic [7:0]        tile_done;
  logic [5:0]        link_valid;
  logic [5:0][47:0]  link_data;
  logic [5:0]        link_ready;
  logic [5:0]        refill_valid;
  logic              refill_select;
  logic [31:0]       refill_data;
  logic [3:0]        centre_relay_empty;
  logic              west_empty;
  logic              east_empty;
  logic              memory_idle;
  logic              spill_sent;
  logic              refill_sent;
  logic              refill_ready;
  logic              request;
  logic              request_write;
  logic [9:0]        request_address;
  logic [31:0]       request_data;
  logic              acknowledge;
  logic [31:0]       read_data;
  logic              enable;
  logic [3:0]        bucket_shift;
  logic [6:0]        refill_low;
  logic [31:3]       spill_base;
  logic              sleep_request;
  logic              wake_request;
  logic [2:0]        power_state;
  logic              pwr_ack_sync;
  logic              iso_n;
  logic              insert_open;
  logic              extract_open;
  logic              tile_clock;
  logic              tile_reset;
  logic              tile_iso_n;
  logic              test_enable;
  logic              block_idle;

  // Synchronize the resets, each in its own domain
  pqs_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  pqs_sync u_fabric_reset_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_sync_rst_n)
  );

  // Gather the streams
  assign ins_valid = {ins3_valid, ins2_valid, ins1_valid, ins0_valid};
  assign ins_data = {ins3_data, ins2_data, ins1_data, ins0_data};
  assign {ins3_ready, ins2_ready, ins1_ready, ins0_ready} = ins_ready;
  assign {ext3_valid, ext2_valid, ext1_valid, ext0_valid} = ext_valid;
  assign {ext3_data, ext2_data, ext1_data, ext0_data} = ext_data;
  assign ext_ready = {ext3_ready, ext2_ready, ext1_ready, ext0_ready};

  // Insert streams
  for (genvar stream = 0; stream < 4; stream++) begin : g_insert
    pqs_insert_port u_insert (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .accept      (enable & insert_open),
      .ins_valid   (ins_valid[stream]),
      .ins_data    (ins_data[stream]),
      .ins_ready   (ins_ready[stream]),
      .head_valid  (head_valid[stream]),
      .head_tile   (head_tile[stream]),
      .head_key    (head_entry[stream][31:16]),
      .head_handle (head_entry[stream][15:0]),
      .pop         (head_write[stream]),
      .empty       (insert_empty[stream]),
      .fire        (insert_fire[stream]),
      .waiting     (insert_waiting[stream])
    );
  end

  // Insert queues
  // Neither the queue writes nor the inserts that leave the queues depend on the enable or the
  // power state, so queued inserts still reach their tiles in DRAIN and with enable at 0.
  pqs_insert_queues u_insert_queues (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_tile  (head_tile),
    .head_entry (head_entry),
    .head_write (head_write),
    .take       (queue_take),
    .oldest     (queue_oldest),
    .holding    (queue_holding),
    .at_mark    (queue_at_mark),
    .empty      (queues_empty)
  );

  // Dispatch
  pqs_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .extract_open  (enable & extract_open),
    .holding       (queue_holding),
    .at_mark       (queue_at_mark),
    .oldest        (queue_oldest),
    .take          (queue_take),
    .has_credit    (has_credit),
    .dispatch      (dispatch),
    .status        (view_status),
    .response_seen (view_rsp_valid),
    .op_valid      (centre_op_valid),
    .op            (centre_op),
    .idle          (dispatcher_idle)
  );

  // Check the queue pops and the ops at the tile ports
  for (genvar tile = 0; tile < 8; tile++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) !(queue_take[tile] && !queue_holding[tile]));
    assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) !(port_op_valid[tile] && !tile_op_ready[tile]));
  end

  // Extract streams
  pqs_extract_merge u_extract_merge (
    .rsp_valid   (view_rsp_valid),
    .rsp         (view_rsp),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .none_return (none_return)
  );

  // Equal register depth to every tile keeps a stream to one response a cycle
  for (genvar stream = 0; stream < 4; stream++) begin : g_response_check
    logic [7:0] stream_hit;

    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
      assign stream_hit[tile] = view_rsp_valid[tile] && view_rsp[tile][33:32] == 2'(stream);
    end

    assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) (stream_hit & (stream_hit - 8'd1)) == 8'd0);
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_extract
    pqs_extract_fifo u_fifo (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .write       (fifo_write[stream]),
      .write_data  (fifo_write_data[stream]),
      .none_return (none_return[stream]),
      .dispatch    (dispatch[stream]),
      .has_credit  (has_credit[stream]),
      .idle        (fifo_idle[stream]),
      .ext_valid   (ext_valid[stream]),
      .ext_data    (ext_data[stream]),
      .ext_ready   (ext_ready[stream]),
      .fire        (extract_fire[stream])
    );
  end

  // Centre relays
  pqs_tile_stage u_relay_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .op_in_valid      (centre_op_valid[1]),
    .op_in            (centre_op[1]),
    .op_out_valid     (relay_op_valid[1]),
    .op_out           (relay_op[1]),
    .rsp_in_valid     (notch_rsp_valid[1]),
    .rsp_in           (notch_rsp[1]),
    .rsp_out_valid    (view_rsp_valid[1]),
    .rsp_out          (view_rsp[1]),
    .status_in        (notch_status[1]),
    .status_out       (view_status[1]),
    .spill_in_valid   (notch_spill_valid[1]),
    .spill_in         (notch_spill[1]),
    .spill_in_ready   (notch_spill_ready[1]),
    .spill_out_valid  (link_valid[1]),
    .spill_out        (link_data[1][46:0]),
    .spill_out_ready  (link_ready[1]),
    .refill_in_valid  (refill_valid[1]),
    .refill_in        (refill_data),
    .refill_out_valid (relay_refill_valid[1]),
    .refill_out       (relay_refill[1]),
    .empty            (centre_relay_empty[0])
  );

  assign link_data[1][47] = 1'b0;

  pqs_tile_stage u_relay_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .op_in_valid      (centre_op_valid[2]),
    .op_in            (centre_op[2]),
    .op_out_valid     (relay_op_valid[2]),
    .op_out           (relay_op[2]),
    .rsp_in_valid     (notch_rsp_valid[2]),
    .rsp_in           (notch_rsp[2]),
    .rsp_out_valid    (view_rsp_valid[2]),
    .rsp_out          (view_rsp[2]),
    .status_in        (notch_status[2]),
    .status_out       (view_status[2]),
    .spill_in_valid   (notch_spill_valid[2]),
    .spill_in         (notch_spill[2]),
    .spill_in_ready   (notch_spill_ready[2]),
    .spill_out_valid  (link_valid[2]),
    .spill_out        (link_data[2][46:0]),
    .spill_out_ready  (link_ready[2]),
    .refill_in_valid  (refill_valid[2]),
    .refill_in        (refill_data),
    .refill_out_valid (relay_refill_valid[2]),
    .refill_out       (relay_refill[2]),
    .empty            (centre_relay_empty[1])
  );

  assign link_data[2][47] = 1'b0;

  pqs_tile_stage u_relay_5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .op_in_valid      (centre_op_valid[5]),
    .op_in            (centre_op[5]),
    .op_out_valid     (relay_op_valid[5]),
    .op_out           (relay_op[5]),
    .rsp_in_valid     (notch_rsp_valid[5]),
    .rsp_in           (notch_rsp[5]),
    .rsp_out_valid    (view_rsp_valid[5]),
    .rsp_out          (view_rsp[5]),
    .status_in        (notch_status[5]),
    .status_out       (view_status[5]),
    .spill_in_valid   (notch_spill_valid[5]),
    .spill_in         (notch_spill[5]),
    .spill_in_ready   (notch_spill_ready[5]),
    .spill_out_valid  (link_valid[4]),
    .spill_out        (link_data[4][46:0]),
    .spill_out_ready  (link_ready[4]),
    .refill_in_valid  (refill_valid[4]),
    .refill_in        (refill_data),
    .refill_out_valid (relay_refill_valid[5]),
    .refill_out       (relay_refill[5]),
    .empty            (centre_relay_empty[2])
  );

  assign link_data[4][47] = 1'b0;

  pqs_tile_stage u_relay_6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .op_in_valid      (centre_op_valid[6]),
    .op_in            (centre_op[6]),
    .op_out_valid     (relay_op_valid[6]),
    .op_out           (relay_op[6]),
    .rsp_in_valid     (notch_rsp_valid[6]),
    .rsp_in           (notch_rsp[6]),
    .rsp_out_valid    (view_rsp_valid[6]),
    .rsp_out          (view_rsp[6]),
    .status_in        (notch_status[6]),
    .status_out       (view_status[6]),
    .spill_in_valid   (notch_spill_valid[6]),
    .spill_in         (notch_spill[6]),
    .spill_in_ready   (notch_spill_ready[6]),
    .spill_out_valid  (link_valid[5]),
    .spill_out        (link_data[5][46:0]),
    .spill_out_ready  (link_ready[5]),
    .refill_in_valid  (refill_valid[5]),
    .refill_in        (refill_data),
    .refill_out_valid (relay_refill_valid[6]),
    .refill_out       (relay_refill[6]),
    .empty            (centre_relay_empty[3])
  );

  assign link_data[5][47] = 1'b0;

  // Outer hubs
  pqs_hub u_hub_west (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .op_in_valid      ({centre_op_valid[4], centre_op_valid[0]}),
    .op_in            ({centre_op[4], centre_op[0]}),
    .op_out_valid     ({relay_op_valid[4], relay_op_valid[0]}),
    .op_out           ({relay_op[4], relay_op[0]}),
    .rsp_in_valid     ({notch_rsp_valid[4], notch_rsp_valid[0]}),
    .rsp_in           ({notch_rsp[4], notch_rsp[0]}),
    .rsp_out_valid    ({view_rsp_valid[4], view_rsp_valid[0]}),
    .rsp_out          ({view_rsp[4], view_rsp[0]}),
    .status_in        ({notch_status[4], notch_status[0]}),
    .status_out       ({view_status[4], view_status[0]}),
    .spill_in_valid   ({notch_spill_valid[4], notch_spill_valid[0]}),
    .spill_in         ({notch_spill[4], notch_spill[0]}),
    .spill_in_ready   ({notch_spill_ready[4], notch_spill_ready[0]}),
    .link_valid       (link_valid[0]),
    .link_data        (link_data[0]),
    .link_ready       (link_ready[0]),
    .refill_valid     (refill_valid[0]),
    .refill_select    (refill_select),
    .refill_data      (refill_data),
    .refill_out_valid ({relay_refill_valid[4], relay_refill_valid[0]}),
    .refill_out       ({relay_refill[4], relay_refill[0]}),
    .empty            (west_empty)
  );

  pqs_hub u_hub_east (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .op_in_valid      ({centre_op_valid[7], centre_op_valid[3]}),
    .op_in            ({centre_op[7], centre_op[3]}),
    .op_out_valid     ({relay_op_valid[7], relay_op_valid[3]}),
    .op_out           ({relay_op[7], relay_op[3]}),
    .rsp_in_valid     ({notch_rsp_valid[7], notch_rsp_valid[3]}),
    .rsp_in           ({notch_rsp[7], notch_rsp[3]}),
    .rsp_out_valid    ({view_rsp_valid[7], view_rsp_valid[3]}),
    .rsp_out          ({view_rsp[7], view_rsp[3]}),
    .status_in        ({notch_status[7], notch_status[3]}),
    .status_out       ({view_status[7], view_status[3]}),
    .spill_in_valid   ({notch_spill_valid[7], notch_spill_valid[3]}),
    .spill_in         ({notch_spill[7], notch_spill[3]}),
    .spill_in_ready   ({notch_spill_ready[7], notch_spill_ready[3]}),
    .link_valid       (link_valid[3]),
    .link_data        (link_data[3]),
    .link_ready       (link_ready[3]),
    .refill_valid     (refill_valid[3]),
    .refill_select    (refill_select),
    .refill_data      (refill_data),
    .refill_out_valid ({relay_refill_valid[7], relay_refill_valid[3]}),
    .refill_out       ({relay_refill[7], relay_refill[3]}),
    .empty            (east_empty)
  );

  // Tile clocks take scan_en in shift and stay on throughout test mode
  assign test_enable = scan_en | test_mode;

  // Tile 0
  pqs_notch u_notch_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[0]),
    .tile_rst_n       (tile_rst_n[0]),
    .clamp_iso_n      (clamp_iso_n[0]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[0]),
    .tile_refill_low  (tile_refill_low[0]),
    .op_in_valid      (relay_op_valid[0]),
    .op_in            (relay_op[0]),
    .op_out_valid     (port_op_valid[0]),
    .op_out           (port_op[0]),
    .rsp_in_valid     (clamped[0][35]),
    .rsp_in           (clamped[0][34:0]),
    .rsp_out_valid    (notch_rsp_valid[0]),
    .rsp_out          (notch_rsp[0]),
    .status_in        (clamped[0][112:101]),
    .status_out       (notch_status[0]),
    .spill_in_valid   (clamped[0][100]),
    .spill_in         ({clamped[0][99], clamped[0][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[0]),
    .spill_out_valid  (notch_spill_valid[0]),
    .spill_out        (notch_spill[0]),
    .spill_out_ready  (notch_spill_ready[0]),
    .refill_in_valid  (relay_refill_valid[0]),
    .refill_in        (relay_refill[0]),
    .refill_out_valid (port_refill_valid[0]),
    .refill_out       (port_refill[0]),
    .empty            (notch_empty[0])
  );

  pqs_tile u_tile_0 (
    .clk              (tile_clk[0]),
    .rst_n            (tile_rst_n[0]),
    .op_valid         (port_op_valid[0]),
    .op_extract       (port_op[0][34]),
    .op_key           (port_op[0][31:16]),
    .op_handle        (port_op[0][15:0]),
    .op_tag           (port_op[0][33:32]),
    .op_ready         (tile_op_ready[0]),
    .rsp_valid        (tile_rsp_valid[0]),
    .rsp_none         (tile_rsp_none[0]),
    .rsp_key          (tile_rsp_key[0]),
    .rsp_handle       (tile_rsp_handle[0]),
    .rsp_tag          (tile_rsp_tag[0]),
    .spl_valid        (tile_spl_valid[0]),
    .spl_data         (tile_spl_data[0]),
    .spl_ready        (notch_spill_in_ready[0]),
    .rfl_valid        (port_refill_valid[0]),
    .rfl_data         ({32'd0, port_refill[0]}),
    .rfl_ready        (tile_rfl_ready[0]),
    .sts_count        (tile_sts_count[0]),
    .sts_ins_ok       (tile_sts_ins_ok[0]),
    .sts_idle         (tile_sts_idle[0]),
    .cfg_bucket_shift (tile_bucket_shift[0]),
    .cfg_refill_low   (tile_refill_low[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (tile_scan_out[0])
  );

  assign tile_out[0] = {tile_scan_out[0], tile_rfl_ready[0], tile_op_ready[0], tile_sts_idle[0], tile_sts_ins_ok[0], tile_sts_count[0], tile_spl_valid[0], tile_spl_data[0], tile_rsp_valid[0], tile_rsp_none[0], tile_rsp_tag[0], tile_rsp_key[0], tile_rsp_handle[0]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_0 (
    .iso_n (clamp_iso_n[0]),
    .d     (tile_out[0]),
    .q     (clamped[0])
  );

  assign scan_out[3:0] = clamped[0][116:113];

  // Tile 1
  pqs_notch u_notch_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[1]),
    .tile_rst_n       (tile_rst_n[1]),
    .clamp_iso_n      (clamp_iso_n[1]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[1]),
    .tile_refill_low  (tile_refill_low[1]),
    .op_in_valid      (relay_op_valid[1]),
    .op_in            (relay_op[1]),
    .op_out_valid     (port_op_valid[1]),
    .op_out           (port_op[1]),
    .rsp_in_valid     (clamped[1][35]),
    .rsp_in           (clamped[1][34:0]),
    .rsp_out_valid    (notch_rsp_valid[1]),
    .rsp_out          (notch_rsp[1]),
    .status_in        (clamped[1][112:101]),
    .status_out       (notch_status[1]),
    .spill_in_valid   (clamped[1][100]),
    .spill_in         ({clamped[1][99], clamped[1][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[1]),
    .spill_out_valid  (notch_spill_valid[1]),
    .spill_out        (notch_spill[1]),
    .spill_out_ready  (notch_spill_ready[1]),
    .refill_in_valid  (relay_refill_valid[1]),
    .refill_in        (relay_refill[1]),
    .refill_out_valid (port_refill_valid[1]),
    .refill_out       (port_refill[1]),
    .empty            (notch_empty[1])
  );

  pqs_tile u_tile_1 (
    .clk              (tile_clk[1]),
    .rst_n            (tile_rst_n[1]),
    .op_valid         (port_op_valid[1]),
    .op_extract       (port_op[1][34]),
    .op_key           (port_op[1][31:16]),
    .op_handle        (port_op[1][15:0]),
    .op_tag           (port_op[1][33:32]),
    .op_ready         (tile_op_ready[1]),
    .rsp_valid        (tile_rsp_valid[1]),
    .rsp_none         (tile_rsp_none[1]),
    .rsp_key          (tile_rsp_key[1]),
    .rsp_handle       (tile_rsp_handle[1]),
    .rsp_tag          (tile_rsp_tag[1]),
    .spl_valid        (tile_spl_valid[1]),
    .spl_data         (tile_spl_data[1]),
    .spl_ready        (notch_spill_in_ready[1]),
    .rfl_valid        (port_refill_valid[1]),
    .rfl_data         ({32'd0, port_refill[1]}),
    .rfl_ready        (tile_rfl_ready[1]),
    .sts_count        (tile_sts_count[1]),
    .sts_ins_ok       (tile_sts_ins_ok[1]),
    .sts_idle         (tile_sts_idle[1]),
    .cfg_bucket_shift (tile_bucket_shift[1]),
    .cfg_refill_low   (tile_refill_low[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (tile_scan_out[1])
  );

  assign tile_out[1] = {tile_scan_out[1], tile_rfl_ready[1], tile_op_ready[1], tile_sts_idle[1], tile_sts_ins_ok[1], tile_sts_count[1], tile_spl_valid[1], tile_spl_data[1], tile_rsp_valid[1], tile_rsp_none[1], tile_rsp_tag[1], tile_rsp_key[1], tile_rsp_handle[1]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_1 (
    .iso_n (clamp_iso_n[1]),
    .d     (tile_out[1]),
    .q     (clamped[1])
  );

  assign scan_out[7:4] = clamped[1][116:113];

  // Tile 2
  pqs_notch u_notch_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[2]),
    .tile_rst_n       (tile_rst_n[2]),
    .clamp_iso_n      (clamp_iso_n[2]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[2]),
    .tile_refill_low  (tile_refill_low[2]),
    .op_in_valid      (relay_op_valid[2]),
    .op_in            (relay_op[2]),
    .op_out_valid     (port_op_valid[2]),
    .op_out           (port_op[2]),
    .rsp_in_valid     (clamped[2][35]),
    .rsp_in           (clamped[2][34:0]),
    .rsp_out_valid    (notch_rsp_valid[2]),
    .rsp_out          (notch_rsp[2]),
    .status_in        (clamped[2][112:101]),
    .status_out       (notch_status[2]),
    .spill_in_valid   (clamped[2][100]),
    .spill_in         ({clamped[2][99], clamped[2][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[2]),
    .spill_out_valid  (notch_spill_valid[2]),
    .spill_out        (notch_spill[2]),
    .spill_out_ready  (notch_spill_ready[2]),
    .refill_in_valid  (relay_refill_valid[2]),
    .refill_in        (relay_refill[2]),
    .refill_out_valid (port_refill_valid[2]),
    .refill_out       (port_refill[2]),
    .empty            (notch_empty[2])
  );

  pqs_tile u_tile_2 (
    .clk              (tile_clk[2]),
    .rst_n            (tile_rst_n[2]),
    .op_valid         (port_op_valid[2]),
    .op_extract       (port_op[2][34]),
    .op_key           (port_op[2][31:16]),
    .op_handle        (port_op[2][15:0]),
    .op_tag           (port_op[2][33:32]),
    .op_ready         (tile_op_ready[2]),
    .rsp_valid        (tile_rsp_valid[2]),
    .rsp_none         (tile_rsp_none[2]),
    .rsp_key          (tile_rsp_key[2]),
    .rsp_handle       (tile_rsp_handle[2]),
    .rsp_tag          (tile_rsp_tag[2]),
    .spl_valid        (tile_spl_valid[2]),
    .spl_data         (tile_spl_data[2]),
    .spl_ready        (notch_spill_in_ready[2]),
    .rfl_valid        (port_refill_valid[2]),
    .rfl_data         ({32'd0, port_refill[2]}),
    .rfl_ready        (tile_rfl_ready[2]),
    .sts_count        (tile_sts_count[2]),
    .sts_ins_ok       (tile_sts_ins_ok[2]),
    .sts_idle         (tile_sts_idle[2]),
    .cfg_bucket_shift (tile_bucket_shift[2]),
    .cfg_refill_low   (tile_refill_low[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (tile_scan_out[2])
  );

  assign tile_out[2] = {tile_scan_out[2], tile_rfl_ready[2], tile_op_ready[2], tile_sts_idle[2], tile_sts_ins_ok[2], tile_sts_count[2], tile_spl_valid[2], tile_spl_data[2], tile_rsp_valid[2], tile_rsp_none[2], tile_rsp_tag[2], tile_rsp_key[2], tile_rsp_handle[2]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_2 (
    .iso_n (clamp_iso_n[2]),
    .d     (tile_out[2]),
    .q     (clamped[2])
  );

  assign scan_out[11:8] = clamped[2][116:113];

  // Tile 3
  pqs_notch u_notch_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[3]),
    .tile_rst_n       (tile_rst_n[3]),
    .clamp_iso_n      (clamp_iso_n[3]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[3]),
    .tile_refill_low  (tile_refill_low[3]),
    .op_in_valid      (relay_op_valid[3]),
    .op_in            (relay_op[3]),
    .op_out_valid     (port_op_valid[3]),
    .op_out           (port_op[3]),
    .rsp_in_valid     (clamped[3][35]),
    .rsp_in           (clamped[3][34:0]),
    .rsp_out_valid    (notch_rsp_valid[3]),
    .rsp_out          (notch_rsp[3]),
    .status_in        (clamped[3][112:101]),
    .status_out       (notch_status[3]),
    .spill_in_valid   (clamped[3][100]),
    .spill_in         ({clamped[3][99], clamped[3][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[3]),
    .spill_out_valid  (notch_spill_valid[3]),
    .spill_out        (notch_spill[3]),
    .spill_out_ready  (notch_spill_ready[3]),
    .refill_in_valid  (relay_refill_valid[3]),
    .refill_in        (relay_refill[3]),
    .refill_out_valid (port_refill_valid[3]),
    .refill_out       (port_refill[3]),
    .empty            (notch_empty[3])
  );

  pqs_tile u_tile_3 (
    .clk              (tile_clk[3]),
    .rst_n            (tile_rst_n[3]),
    .op_valid         (port_op_valid[3]),
    .op_extract       (port_op[3][34]),
    .op_key           (port_op[3][31:16]),
    .op_handle        (port_op[3][15:0]),
    .op_tag           (port_op[3][33:32]),
    .op_ready         (tile_op_ready[3]),
    .rsp_valid        (tile_rsp_valid[3]),
    .rsp_none         (tile_rsp_none[3]),
    .rsp_key          (tile_rsp_key[3]),
    .rsp_handle       (tile_rsp_handle[3]),
    .rsp_tag          (tile_rsp_tag[3]),
    .spl_valid        (tile_spl_valid[3]),
    .spl_data         (tile_spl_data[3]),
    .spl_ready        (notch_spill_in_ready[3]),
    .rfl_valid        (port_refill_valid[3]),
    .rfl_data         ({32'd0, port_refill[3]}),
    .rfl_ready        (tile_rfl_ready[3]),
    .sts_count        (tile_sts_count[3]),
    .sts_ins_ok       (tile_sts_ins_ok[3]),
    .sts_idle         (tile_sts_idle[3]),
    .cfg_bucket_shift (tile_bucket_shift[3]),
    .cfg_refill_low   (tile_refill_low[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (tile_scan_out[3])
  );

  assign tile_out[3] = {tile_scan_out[3], tile_rfl_ready[3], tile_op_ready[3], tile_sts_idle[3], tile_sts_ins_ok[3], tile_sts_count[3], tile_spl_valid[3], tile_spl_data[3], tile_rsp_valid[3], tile_rsp_none[3], tile_rsp_tag[3], tile_rsp_key[3], tile_rsp_handle[3]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_3 (
    .iso_n (clamp_iso_n[3]),
    .d     (tile_out[3]),
    .q     (clamped[3])
  );

  assign scan_out[15:12] = clamped[3][116:113];

  // Tile 4
  pqs_notch u_notch_4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[4]),
    .tile_rst_n       (tile_rst_n[4]),
    .clamp_iso_n      (clamp_iso_n[4]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[4]),
    .tile_refill_low  (tile_refill_low[4]),
    .op_in_valid      (relay_op_valid[4]),
    .op_in            (relay_op[4]),
    .op_out_valid     (port_op_valid[4]),
    .op_out           (port_op[4]),
    .rsp_in_valid     (clamped[4][35]),
    .rsp_in           (clamped[4][34:0]),
    .rsp_out_valid    (notch_rsp_valid[4]),
    .rsp_out          (notch_rsp[4]),
    .status_in        (clamped[4][112:101]),
    .status_out       (notch_status[4]),
    .spill_in_valid   (clamped[4][100]),
    .spill_in         ({clamped[4][99], clamped[4][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[4]),
    .spill_out_valid  (notch_spill_valid[4]),
    .spill_out        (notch_spill[4]),
    .spill_out_ready  (notch_spill_ready[4]),
    .refill_in_valid  (relay_refill_valid[4]),
    .refill_in        (relay_refill[4]),
    .refill_out_valid (port_refill_valid[4]),
    .refill_out       (port_refill[4]),
    .empty            (notch_empty[4])
  );

  pqs_tile u_tile_4 (
    .clk              (tile_clk[4]),
    .rst_n            (tile_rst_n[4]),
    .op_valid         (port_op_valid[4]),
    .op_extract       (port_op[4][34]),
    .op_key           (port_op[4][31:16]),
    .op_handle        (port_op[4][15:0]),
    .op_tag           (port_op[4][33:32]),
    .op_ready         (tile_op_ready[4]),
    .rsp_valid        (tile_rsp_valid[4]),
    .rsp_none         (tile_rsp_none[4]),
    .rsp_key          (tile_rsp_key[4]),
    .rsp_handle       (tile_rsp_handle[4]),
    .rsp_tag          (tile_rsp_tag[4]),
    .spl_valid        (tile_spl_valid[4]),
    .spl_data         (tile_spl_data[4]),
    .spl_ready        (notch_spill_in_ready[4]),
    .rfl_valid        (port_refill_valid[4]),
    .rfl_data         ({32'd0, port_refill[4]}),
    .rfl_ready        (tile_rfl_ready[4]),
    .sts_count        (tile_sts_count[4]),
    .sts_ins_ok       (tile_sts_ins_ok[4]),
    .sts_idle         (tile_sts_idle[4]),
    .cfg_bucket_shift (tile_bucket_shift[4]),
    .cfg_refill_low   (tile_refill_low[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (tile_scan_out[4])
  );

  assign tile_out[4] = {tile_scan_out[4], tile_rfl_ready[4], tile_op_ready[4], tile_sts_idle[4], tile_sts_ins_ok[4], tile_sts_count[4], tile_spl_valid[4], tile_spl_data[4], tile_rsp_valid[4], tile_rsp_none[4], tile_rsp_tag[4], tile_rsp_key[4], tile_rsp_handle[4]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_4 (
    .iso_n (clamp_iso_n[4]),
    .d     (tile_out[4]),
    .q     (clamped[4])
  );

  assign scan_out[19:16] = clamped[4][116:113];

  // Tile 5
  pqs_notch u_notch_5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[5]),
    .tile_rst_n       (tile_rst_n[5]),
    .clamp_iso_n      (clamp_iso_n[5]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[5]),
    .tile_refill_low  (tile_refill_low[5]),
    .op_in_valid      (relay_op_valid[5]),
    .op_in            (relay_op[5]),
    .op_out_valid     (port_op_valid[5]),
    .op_out           (port_op[5]),
    .rsp_in_valid     (clamped[5][35]),
    .rsp_in           (clamped[5][34:0]),
    .rsp_out_valid    (notch_rsp_valid[5]),
    .rsp_out          (notch_rsp[5]),
    .status_in        (clamped[5][112:101]),
    .status_out       (notch_status[5]),
    .spill_in_valid   (clamped[5][100]),
    .spill_in         ({clamped[5][99], clamped[5][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[5]),
    .spill_out_valid  (notch_spill_valid[5]),
    .spill_out        (notch_spill[5]),
    .spill_out_ready  (notch_spill_ready[5]),
    .refill_in_valid  (relay_refill_valid[5]),
    .refill_in        (relay_refill[5]),
    .refill_out_valid (port_refill_valid[5]),
    .refill_out       (port_refill[5]),
    .empty            (notch_empty[5])
  );

  pqs_tile u_tile_5 (
    .clk              (tile_clk[5]),
    .rst_n            (tile_rst_n[5]),
    .op_valid         (port_op_valid[5]),
    .op_extract       (port_op[5][34]),
    .op_key           (port_op[5][31:16]),
    .op_handle        (port_op[5][15:0]),
    .op_tag           (port_op[5][33:32]),
    .op_ready         (tile_op_ready[5]),
    .rsp_valid        (tile_rsp_valid[5]),
    .rsp_none         (tile_rsp_none[5]),
    .rsp_key          (tile_rsp_key[5]),
    .rsp_handle       (tile_rsp_handle[5]),
    .rsp_tag          (tile_rsp_tag[5]),
    .spl_valid        (tile_spl_valid[5]),
    .spl_data         (tile_spl_data[5]),
    .spl_ready        (notch_spill_in_ready[5]),
    .rfl_valid        (port_refill_valid[5]),
    .rfl_data         ({32'd0, port_refill[5]}),
    .rfl_ready        (tile_rfl_ready[5]),
    .sts_count        (tile_sts_count[5]),
    .sts_ins_ok       (tile_sts_ins_ok[5]),
    .sts_idle         (tile_sts_idle[5]),
    .cfg_bucket_shift (tile_bucket_shift[5]),
    .cfg_refill_low   (tile_refill_low[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (tile_scan_out[5])
  );

  assign tile_out[5] = {tile_scan_out[5], tile_rfl_ready[5], tile_op_ready[5], tile_sts_idle[5], tile_sts_ins_ok[5], tile_sts_count[5], tile_spl_valid[5], tile_spl_data[5], tile_rsp_valid[5], tile_rsp_none[5], tile_rsp_tag[5], tile_rsp_key[5], tile_rsp_handle[5]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_5 (
    .iso_n (clamp_iso_n[5]),
    .d     (tile_out[5]),
    .q     (clamped[5])
  );

  assign scan_out[23:20] = clamped[5][116:113];

  // Tile 6
  pqs_notch u_notch_6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[6]),
    .tile_rst_n       (tile_rst_n[6]),
    .clamp_iso_n      (clamp_iso_n[6]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[6]),
    .tile_refill_low  (tile_refill_low[6]),
    .op_in_valid      (relay_op_valid[6]),
    .op_in            (relay_op[6]),
    .op_out_valid     (port_op_valid[6]),
    .op_out           (port_op[6]),
    .rsp_in_valid     (clamped[6][35]),
    .rsp_in           (clamped[6][34:0]),
    .rsp_out_valid    (notch_rsp_valid[6]),
    .rsp_out          (notch_rsp[6]),
    .status_in        (clamped[6][112:101]),
    .status_out       (notch_status[6]),
    .spill_in_valid   (clamped[6][100]),
    .spill_in         ({clamped[6][99], clamped[6][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[6]),
    .spill_out_valid  (notch_spill_valid[6]),
    .spill_out        (notch_spill[6]),
    .spill_out_ready  (notch_spill_ready[6]),
    .refill_in_valid  (relay_refill_valid[6]),
    .refill_in        (relay_refill[6]),
    .refill_out_valid (port_refill_valid[6]),
    .refill_out       (port_refill[6]),
    .empty            (notch_empty[6])
  );

  pqs_tile u_tile_6 (
    .clk              (tile_clk[6]),
    .rst_n            (tile_rst_n[6]),
    .op_valid         (port_op_valid[6]),
    .op_extract       (port_op[6][34]),
    .op_key           (port_op[6][31:16]),
    .op_handle        (port_op[6][15:0]),
    .op_tag           (port_op[6][33:32]),
    .op_ready         (tile_op_ready[6]),
    .rsp_valid        (tile_rsp_valid[6]),
    .rsp_none         (tile_rsp_none[6]),
    .rsp_key          (tile_rsp_key[6]),
    .rsp_handle       (tile_rsp_handle[6]),
    .rsp_tag          (tile_rsp_tag[6]),
    .spl_valid        (tile_spl_valid[6]),
    .spl_data         (tile_spl_data[6]),
    .spl_ready        (notch_spill_in_ready[6]),
    .rfl_valid        (port_refill_valid[6]),
    .rfl_data         ({32'd0, port_refill[6]}),
    .rfl_ready        (tile_rfl_ready[6]),
    .sts_count        (tile_sts_count[6]),
    .sts_ins_ok       (tile_sts_ins_ok[6]),
    .sts_idle         (tile_sts_idle[6]),
    .cfg_bucket_shift (tile_bucket_shift[6]),
    .cfg_refill_low   (tile_refill_low[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (tile_scan_out[6])
  );

  assign tile_out[6] = {tile_scan_out[6], tile_rfl_ready[6], tile_op_ready[6], tile_sts_idle[6], tile_sts_ins_ok[6], tile_sts_count[6], tile_spl_valid[6], tile_spl_data[6], tile_rsp_valid[6], tile_rsp_none[6], tile_rsp_tag[6], tile_rsp_key[6], tile_rsp_handle[6]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_6 (
    .iso_n (clamp_iso_n[6]),
    .d     (tile_out[6]),
    .q     (clamped[6])
  );

  assign scan_out[27:24] = clamped[6][116:113];

  // Tile 7
  pqs_notch u_notch_7 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_reset       (tile_reset),
    .tile_clock       (tile_clock),
    .tile_iso_n       (tile_iso_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .tile_clk         (tile_clk[7]),
    .tile_rst_n       (tile_rst_n[7]),
    .clamp_iso_n      (clamp_iso_n[7]),
    .bucket_shift     (bucket_shift),
    .refill_low       (refill_low),
    .tile_bucket_shift (tile_bucket_shift[7]),
    .tile_refill_low  (tile_refill_low[7]),
    .op_in_valid      (relay_op_valid[7]),
    .op_in            (relay_op[7]),
    .op_out_valid     (port_op_valid[7]),
    .op_out           (port_op[7]),
    .rsp_in_valid     (clamped[7][35]),
    .rsp_in           (clamped[7][34:0]),
    .rsp_out_valid    (notch_rsp_valid[7]),
    .rsp_out          (notch_rsp[7]),
    .status_in        (clamped[7][112:101]),
    .status_out       (notch_status[7]),
    .spill_in_valid   (clamped[7][100]),
    .spill_in         ({clamped[7][99], clamped[7][81:36]}),
    .spill_in_ready   (notch_spill_in_ready[7]),
    .spill_out_valid  (notch_spill_valid[7]),
    .spill_out        (notch_spill[7]),
    .spill_out_ready  (notch_spill_ready[7]),
    .refill_in_valid  (relay_refill_valid[7]),
    .refill_in        (relay_refill[7]),
    .refill_out_valid (port_refill_valid[7]),
    .refill_out       (port_refill[7]),
    .empty            (notch_empty[7])
  );

  pqs_tile u_tile_7 (
    .clk              (tile_clk[7]),
    .rst_n            (tile_rst_n[7]),
    .op_valid         (port_op_valid[7]),
    .op_extract       (port_op[7][34]),
    .op_key           (port_op[7][31:16]),
    .op_handle        (port_op[7][15:0]),
    .op_tag           (port_op[7][33:32]),
    .op_ready         (tile_op_ready[7]),
    .rsp_valid        (tile_rsp_valid[7]),
    .rsp_none         (tile_rsp_none[7]),
    .rsp_key          (tile_rsp_key[7]),
    .rsp_handle       (tile_rsp_handle[7]),
    .rsp_tag          (tile_rsp_tag[7]),
    .spl_valid        (tile_spl_valid[7]),
    .spl_data         (tile_spl_data[7]),
    .spl_ready        (notch_spill_in_ready[7]),
    .rfl_valid        (port_refill_valid[7]),
    .rfl_data         ({32'd0, port_refill[7]}),
    .rfl_ready        (tile_rfl_ready[7]),
    .sts_count        (tile_sts_count[7]),
    .sts_ins_ok       (tile_sts_ins_ok[7]),
    .sts_idle         (tile_sts_idle[7]),
    .cfg_bucket_shift (tile_bucket_shift[7]),
    .cfg_refill_low   (tile_refill_low[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (tile_scan_out[7])
  );

  assign tile_out[7] = {tile_scan_out[7], tile_rfl_ready[7], tile_op_ready[7], tile_sts_idle[7], tile_sts_ins_ok[7], tile_sts_count[7], tile_spl_valid[7], tile_spl_data[7], tile_rsp_valid[7], tile_rsp_none[7], tile_rsp_tag[7], tile_rsp_key[7], tile_rsp_handle[7]};

  pqs_iso_clamp #(
    .WIDTH (117)
  ) u_clamp_7 (
    .iso_n (clamp_iso_n[7]),
    .d     (tile_out[7]),
    .q     (clamped[7])
  );

  assign scan_out[31:28] = clamped[7][116:113];

  // Memory link
  pqs_mem_arbiter u_mem_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .spill_base    (spill_base),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_ready    (link_ready),
    .mem_req_valid (mem_req_valid),
    .mem_req_data  (mem_req_data),
    .mem_req_ready (mem_req_ready),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_ready (mem_rsp_ready),
    .refill_ready  (refill_ready),
    .refill_valid  (refill_valid),
    .refill_select (refill_select),
    .refill_data   (refill_data),
    .spill_sent    (spill_sent),
    .refill_sent   (refill_sent),
    .idle          (memory_idle)
  );

  always_comb begin
    refill_ready = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      refill_ready = refill_ready & view_status[tile][11];
    end
  end

  // Registers
  pqs_ahb_slave u_ahb_slave (
    .fabric_clk      (fabric_clk),
    .rst_n           (fabric_sync_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  pqs_reg_block u_reg_block (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .enable          (enable),
    .bucket_shift    (bucket_shift),
    .refill_low      (refill_low),
    .spill_base      (spill_base),
    .sleep_request   (sleep_request),
    .wake_request    (wake_request),
    .power_state     (power_state),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack_sync),
    .iso_n           (iso_n),
    .tile_status     (view_status),
    .insert_fire     (insert_fire),
    .extract_fire    (extract_fire),
    .spill_sent      (spill_sent),
    .refill_sent     (refill_sent)
  );

  // Power-state control
  always_comb begin
    block_idle = &insert_empty & queues_empty & dispatcher_idle & &fifo_idle & &notch_empty & &centre_relay_empty & west_empty & east_empty & memory_idle;
    for (int tile = 0; tile < 8; tile++) begin
      tile_done[tile] = view_status[tile][9] && view_status[tile][7:0] == 8'd0;
      block_idle = block_idle & tile_done[tile];
    end
  end

  pqs_power_ctrl u_power_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .sleep_request  (sleep_request),
    .wake_request   (wake_request),
    .insert_waiting (enable & |insert_waiting),
    .block_idle     (block_idle),
    .pwr_ack        (pwr_ack),
    .pwr_req        (pwr_req),
    .pwr_ack_sync   (pwr_ack_sync),
    .iso_n          (iso_n),
    .state          (power_state),
    .insert_open    (insert_open),
    .extract_open   (extract_open),
    .tile_clock     (tile_clock),
    .tile_reset     (tile_reset),
    .tile_iso_n     (tile_iso_n)
  );

  // Top chains are stitched in layout
  assign scan_out[39:32] = '0;

endmodule
