// AHB-Lite register slave

module pqs_ahb_slave (
  input  logic        fabric_clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT
  } bus_state_t;

  bus_state_t state;
  logic       acknowledge_sync;
  logic       phase_write;
  logic [9:0] phase_address;
  logic       start;

  pqs_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Sizes and byte lanes are ignored, every access is a word
  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // Hold the data phase in wait states until the core acknowledges
  // HREADYOUT is low in reset, so that a transfer started while the synchronized reset is
  // still active waits for it to end rather than being lost.
  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      state <= BUS_IDLE;
      ahb_hreadyout <= 1'b0;
      request <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        BUS_IDLE: begin
          ahb_hreadyout <= !start;
          if (start) begin
            state <= BUS_DATA;
          end
        end
        BUS_DATA: begin
          if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= BUS_WAIT;
          end
        end
        default: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ahb_hrdata <= read_data;
            ahb_hreadyout <= 1'b1;
            state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // Address phase
  always_ff @(posedge fabric_clk) begin
    if (start) begin
      phase_write <= ahb_hwrite;
      phase_address <= ahb_haddr[11:2];
    end
  end

  // Keep the request data out of reset, so that a fabric reset never changes what the core may still read
  always_ff @(posedge fabric_clk) begin
    if (state == BUS_DATA && !acknowledge_sync) begin
      request_write <= phase_write;
      request_address <= phase_address;
      request_data <= ahb_hwdata;
    end
  end

  assign ahb_hresp = 1'b0;

endmodule
