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
  logic [4:0]        credit_returned;
  logic [4:0]        credit_popped;
  logic [4:0]        credit_held;
  logic [4:0]        credit_taken;
  logic [4:0]        count_up;
  logic [4:0]        count_down;
  logic [4:0]        count_held;
  logic [4:0]        count_taken;
  logic [3:0]        read_held;
  logic [3:0]        read_taken;
  logic              out_valid;
  logic              out_clk;
  logic              pop;
  logic              ring_empty;
  logic              load;
  logic              load_held;
  logic              load_taken;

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

  // Next state for either value of ext_ready
  // ext_ready arrives late from its port, so every sum is formed without it and ext_ready only
  // selects between the two results. With ext_ready high the output register is free whether or
  // not it held an entry.
  assign load_held = !out_valid & !ring_empty;
  assign load_taken = !ring_empty;
  assign load = ext_ready ? load_taken : load_held;

  assign count_up = ring_count + 5'd1;
  assign count_down = ring_count - 5'd1;

  always_comb begin
    count_held = ring_count;
    if (write && !load_held) begin
      count_held = count_up;
    end else if (!write && load_held) begin
      count_held = count_down;
    end

    count_taken = ring_count;
    if (write && !load_taken) begin
      count_taken = count_up;
    end else if (!write && load_taken) begin
      count_taken = count_down;
    end
  end

  assign read_held = read_pointer + 4'(load_held);
  assign read_taken = read_pointer + 4'(load_taken);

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
      out_valid <= ext_ready ? !ring_empty : out_valid | !ring_empty;
      write_pointer <= write_pointer + 4'(write);
      read_pointer <= ext_ready ? read_taken : read_held;
      ring_count <= ext_ready ? count_taken : count_held;
    end
  end

  // Credits cover the FIFO and every extract still out at a tile
  assign credit_returned = credit + 5'(none_return);
  assign credit_popped = credit_returned + 5'(out_valid);
  assign credit_held = dispatch ? credit_returned - 5'd1 : credit_returned;
  assign credit_taken = dispatch ? credit_popped - 5'd1 : credit_popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'd16;
    end else begin
      credit <= ext_ready ? credit_taken : credit_held;
    end
  end

  assign has_credit = credit != 5'd0;
  assign idle = credit == 5'd16;
  assign ext_valid = out_valid;
  assign fire = pop;

endmodule
