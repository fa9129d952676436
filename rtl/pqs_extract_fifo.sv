// Extract stream FIFO

module pqs_extract_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [33:0] write_data,
  input  logic        none_return,
  input  logic        dispatch,
  output logic        has_credit,
  output logic        idle,
  output logic        ext_valid,
  output logic [33:0] ext_data,
  input  logic        ext_ready,
  output logic        fire
);

  logic [15:0][33:0] ring;
  logic [15:0]       entry_clk;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [4:0]        ring_count;
  logic [4:0]        credit;
  logic [4:0]        credit_kept;
  logic [4:0]        credit_spent;
  logic              out_valid;
  logic              out_clk;
  logic              pop;
  logic              ring_empty;
  logic              load;

  // Ring entries, each written through its own clock gate
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [33:0] data;

    pqs_clock_gate u_gate (
      .clk     (clk),
      .en      (write && write_pointer == 4'(entry)),
      .test_en (scan_en),
      .gclk    (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= write_data;
    end

    assign ring[entry] = data;
  end

  // Output register, refilled from the ring only so that ext_ready reaches no ring enable
  assign pop = out_valid & ext_ready;
  assign ring_empty = ring_count == 5'd0;
  assign load = (!out_valid | pop) & !ring_empty;

  pqs_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ext_data <= ring[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
    end else begin
      out_valid <= load | (out_valid & !pop);
      write_pointer <= write_pointer + 4'(write);
      read_pointer <= read_pointer + 4'(load);
      ring_count <= ring_count + 5'(write) - 5'(load);
    end
  end

  // Credits cover the FIFO and every extract still out at a tile
  assign credit_kept = credit + 5'(pop) + 5'(none_return);
  assign credit_spent = credit_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'd16;
    end else if (dispatch) begin
      credit <= credit_spent;
    end else begin
      credit <= credit_kept;
    end
  end

  assign has_credit = credit != 5'd0;
  assign idle = credit == 5'd16;
  assign ext_valid = out_valid;
  assign fire = pop;

endmodule
