// Insert arbiter of one tile

module pqs_insert_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] winner;
  logic [1:0] candidate;
  logic       found;

  // Search from the stream after the last winner
  always_comb begin
    grant = '0;
    winner = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (found) begin
      last <= winner;
    end
  end

endmodule
