// Two-entry skid buffer

module pqs_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             ready;
  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;

  assign push = in_valid & ready;
  assign pop = head_valid & out_ready;

  // Occupancy
  assign head_valid_next = head_valid ? (!pop | tail_valid | push) : push;
  assign tail_valid_next = tail_valid ? !pop : (head_valid & !pop & push);

  // Take new data only while at most one entry remains, so ready comes from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready <= accept & !tail_valid_next;
    end
  end

  // Entries, each loaded through its own clock gate
  assign head_load = (tail_valid & pop) | (push & (!head_valid | pop));
  assign tail_load = push & head_valid & !pop;

  pqs_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  pqs_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = head_valid;
  assign out_data = head_data;
  assign empty = !head_valid;

endmodule
