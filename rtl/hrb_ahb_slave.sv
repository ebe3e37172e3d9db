// AHB-Lite slave

module hrb_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst,
  input  logic        core_up,

  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        req,
  output logic [9:0]  xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t state;
  logic ready_q;
  logic select;
  logic mapped;
  logic legal;
  logic accept;
  logic pending;
  logic phase_legal;
  logic take;
  logic take_accept;
  logic ack_seen;
  logic [9:0] phase_addr;
  logic phase_write;
  logic [9:0] word;

  // Acknowledge from the core domain
  hrb_sync u_ack_sync (
    .clk(hclk),
    .rst(rst),
    .d  (ack),
    .q  (ack_seen)
  );

  // Decode the address phase
  assign select = hsel & hready & htrans[1];
  assign word = haddr[11:2];
  assign mapped = (word <= 10'h008) | (word[9:6] == 4'b0001) | (word[9:5] == 5'b00100);
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & mapped;
  assign accept = legal & core_up;

  // Hold an address phase taken while the synchronized reset is still high.
  // The synchronizer releases two or three edges after hresetn rises, and a
  // phase sampled in that window is served at the first edge out of reset.
  // A phase whose data phase ends while hresetn is low is dropped, since the
  // next edge with hready high replaces or clears it.
  always_ff @(posedge hclk) begin
    if (~rst) begin
      pending <= 1'b0;
    end else if (hready) begin
      pending <= select;
    end
  end

  // Start either the held phase or the one on the bus
  assign take = pending | select;
  assign take_accept = pending ? (phase_legal & core_up) : accept;

  // Response and handshake
  always_ff @(posedge hclk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ready_q <= 1'b0;
      hresp <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (req & ack_seen) begin
            state <= STATE_IDLE;
            ready_q <= 1'b1;
            req <= 1'b0;
          end else if (~core_up) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
            req <= 1'b0;
          end else if (~req & ~ack_seen) begin
            req <= 1'b1;
          end
        end
        STATE_ERROR: begin
          state <= STATE_IDLE;
          ready_q <= 1'b1;
        end
        default: begin
          if (take & take_accept) begin
            state <= STATE_WAIT;
            ready_q <= 1'b0;
            hresp <= 1'b0;
          end else if (take) begin
            state <= STATE_ERROR;
            ready_q <= 1'b0;
            hresp <= 1'b1;
          end else begin
            ready_q <= 1'b1;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // Ready while the reset pin is low, then waiting until the synchronized reset
  // has released, so that a transfer right after the release is served
  assign hreadyout = ready_q | ~hresetn;

  // Address phase, also in reset so that a held phase keeps its fields
  always_ff @(posedge hclk) begin
    if ((state != STATE_WAIT) & select) begin
      phase_addr <= word;
      phase_write <= hwrite;
      phase_legal <= legal;
    end
  end

  // Handshake payload, held while the request or its acknowledge is up
  always_ff @(posedge hclk) begin
    if ((state == STATE_WAIT) & ~req & ~ack_seen & core_up) begin
      xfer_addr <= phase_addr;
      xfer_write <= phase_write;
      xfer_wdata <= hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if ((state == STATE_WAIT) & req & ack_seen & ~xfer_write) begin
      hrdata <= core_rdata;
    end
  end

endmodule
