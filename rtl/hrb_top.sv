// Hot embedding-row buffer top

module hrb_top #(
  parameter int NUM_BANKS = 8,
  localparam int SCAN_CHAINS = 5 * NUM_BANKS + 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  input  logic [7:0]               lane_valid,
  output logic [7:0]               lane_ready,
  input  logic [319:0]             lane_key,
  input  logic [95:0]              lane_tag,

  output logic [NUM_BANKS-1:0]     rsp_valid,
  output logic [3*NUM_BANKS-1:0]   rsp_lane,
  output logic [12*NUM_BANKS-1:0]  rsp_tag,
  output logic [256*NUM_BANKS-1:0] rsp_data,

  output logic [1:0]               miss_valid,
  input  logic [1:0]               miss_ready,
  output logic [79:0]              miss_key,
  output logic [5:0]               miss_lane,
  output logic [23:0]              miss_tag,

  output logic                     fill_req_valid,
  input  logic                     fill_req_ready,
  output logic [39:0]              fill_req_key,
  output logic [1:0]               fill_req_id,
  input  logic                     fill_valid,
  output logic                     fill_ready,
  input  logic [1:0]               fill_id,
  input  logic [255:0]             fill_data,

  input  logic                     ahb_hsel,
  input  logic [31:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RET_CREDITS = 4;
  localparam int LIST_ENTRIES = 32;
  localparam int SAMPLER_ENTRIES = 16;
  localparam int SWAP_PACE = 64;
  localparam int FILL_DRAIN = 1024;
  localparam int HALF = NUM_BANKS / 2;

  // Edges that the response and return gates stay open past their triggers
  localparam int RESPONSE_HOLD = 2;
  localparam int RETURN_HOLD = 6;

  // Resets and their status across the clocks
  logic rst;
  logic hrst;
  logic core_up;
  logic fabric_up;

  // Row buses
  logic [1:0][7:0] row_req_valid;
  logic [1:0][319:0] row_req_key;
  logic [1:0][95:0] row_req_tag;
  logic [1:0][23:0] row_req_bank;
  logic [1:0][47:0] row_req_bucket;
  logic [1:0][2:0] row_maint_op;
  logic [1:0][5:0] row_maint_bucket;
  logic [1:0][1:0] row_maint_way;
  logic [1:0][7:0] row_maint_slot;
  logic [1:0][39:0] row_maint_key;
  logic [1:0][255:0] row_maint_data;

  // Per-bank wiring
  logic [NUM_BANKS-1:0][7:0] req_valid;
  logic [NUM_BANKS-1:0][319:0] req_key;
  logic [NUM_BANKS-1:0][95:0] req_tag;
  logic [NUM_BANKS-1:0][23:0] req_bank;
  logic [NUM_BANKS-1:0][47:0] req_bucket;
  logic [NUM_BANKS-1:0][7:0] credit;
  logic [NUM_BANKS-1:0] bank_rsp_valid;
  logic [NUM_BANKS-1:0][2:0] bank_rsp_lane;
  logic [NUM_BANKS-1:0][11:0] bank_rsp_tag;
  logic [NUM_BANKS-1:0][255:0] bank_rsp_data;
  logic [NUM_BANKS-1:0] maint_valid;
  logic [NUM_BANKS-1:0][2:0] maint_op;
  logic [NUM_BANKS-1:0][5:0] maint_bucket;
  logic [NUM_BANKS-1:0][1:0] maint_way;
  logic [NUM_BANKS-1:0][7:0] maint_slot;
  logic [NUM_BANKS-1:0][39:0] maint_key;
  logic [NUM_BANKS-1:0][255:0] maint_data;
  logic [NUM_BANKS-1:0] maint_done;
  logic [NUM_BANKS-1:0] ret_valid;
  logic [NUM_BANKS-1:0] ret_kind;
  logic [NUM_BANKS-1:0][63:0] ret_data;
  logic [NUM_BANKS-1:0] ret_credit;
  logic [NUM_BANKS-1:0] bank_ready;
  logic [NUM_BANKS-1:0] wake;
  logic [NUM_BANKS-1:0][4:0] bank_scan_out;

  // Top-level state
  logic [NUM_BANKS-1:0] bank_ready_q;
  logic banks_ready_q;
  logic lane_active;
  logic [NUM_BANKS-1:0] maint_wake;
  logic [NUM_BANKS-1:0] credit_wake;
  logic [NUM_BANKS-1:0] east_wake;
  logic lane_wake;
  logic [NUM_BANKS-1:0] lane_wake_bank;
  logic fill_rst;
  logic lane_rst;
  logic north_rst;
  logic south_rst;
  logic read_valid;
  logic [63:0] read_data;
  logic lookups_outstanding;
  logic credit_returning;
  logic read_outstanding;

  // Root clock gates
  logic [1:0] west_hold;
  logic [1:0] south_hold;
  logic [1:0] east_hold;
  logic [1:0] north_hold;
  logic west_reset_open;
  logic south_reset_open;
  logic east_reset_open;
  logic north_reset_open;
  logic lane_busy;
  logic [NUM_BANKS-1:0] station_busy;
  logic merge_busy;
  logic sampler_busy;
  logic swap_active;
  logic csr_busy;
  logic fill_active;
  logic fill_wake;
  logic lookup_pending;
  logic lookup_pending_relay;
  logic read_pending;
  logic [1:0] response_hold;
  logic [2:0] return_hold;
  logic response_wake;
  logic return_wake;
  logic return_trigger;
  logic lane_gate_enable;
  logic launch_gate_enable;
  logic station_gate_enable;
  logic merge_gate_enable;
  logic sampler_gate_enable;
  logic swap_gate_enable;
  logic fill_gate_enable;
  logic csr_gate_enable;
  logic response_gate_enable;
  logic return_gate_enable;
  logic lane_clk;
  logic launch_clk;
  logic station_clk;
  logic merge_clk;
  logic sampler_clk;
  logic swap_clk;
  logic fill_clk;
  logic csr_clk;
  logic response_clk;
  logic return_clk;

  // Register handshake
  logic xfer_req;
  logic xfer_req_seen;
  logic [9:0] xfer_addr;
  logic xfer_write;
  logic [31:0] xfer_wdata;
  logic xfer_ack;
  logic [31:0] xfer_rdata;

  // Register fields
  logic list_write;
  logic list_write_entry;
  logic [4:0] list_write_index;
  logic [31:0] write_data;
  logic list_read_start;
  logic [4:0] list_read_index;
  logic [58:0] list_rdata;
  logic count_write;
  logic swap_start;
  logic swap_busy;
  logic fill_drain;
  logic [5:0] swap_done;
  logic [5:0] swap_count;
  logic mread_start;
  logic [2:0] mread_bank;
  logic mread_kind;
  logic [5:0] mread_index;
  logic [1:0] mread_way;
  logic sampler_enable;
  logic [7:0] sample_interval;
  logic sampler_clear;
  logic [3:0] sample_index;
  logic [39:0] sample_key;
  logic sample_valid;
  logic [15:0] sample_count;

  // Synchronize each reset in its own domain. The core copy only tells the
  // fabric domain that the core is up, and every unit on clk takes the copy
  // of its own strip, so that no reset crosses the die within a cycle.
  hrb_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  // Copies for the west, east and north strips
  hrb_reset_sync u_lane_reset (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .scan_mode(scan_mode),
    .rst      (lane_rst)
  );

  hrb_reset_sync u_fill_reset (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .scan_mode(scan_mode),
    .rst      (fill_rst)
  );

  hrb_reset_sync u_north_reset (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .scan_mode(scan_mode),
    .rst      (north_rst)
  );

  // rst_n reaches no synchronizer in the south strip within its 400 ps bound,
  // so the south copy is cleared by the west copy. It asserts with the west
  // copy, which clears the response ports at the first edge in reset, and
  // releases two edges after it.
  hrb_reset_sync u_south_reset (
    .clk      (clk),
    .rst_n_raw(~lane_rst),
    .scan_mode(scan_mode),
    .rst      (south_rst)
  );

  hrb_reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_n_raw(hresetn),
    .scan_mode(scan_mode),
    .rst      (hrst)
  );

  // Show each domain whether the other is out of reset. The core status is not
  // cleared by the fabric reset, so that a transfer right after that reset is
  // served instead of answered with ERROR.
  hrb_sync u_core_up_sync (
    .clk(hclk),
    .rst(1'b0),
    .d  (~rst),
    .q  (core_up)
  );

  hrb_sync u_fabric_up_sync (
    .clk(clk),
    .rst(north_rst),
    .d  (~hrst),
    .q  (fabric_up)
  );

  // Register request from the fabric domain, ahead of the register block's
  // clock gate
  hrb_sync u_req_sync (
    .clk(clk),
    .rst(north_rst),
    .d  (xfer_req),
    .q  (xfer_req_seen)
  );

  // Partition status beside the partitions' pins, for the swap engine and
  // the lane ingress, which copies these flags into the west strip
  always_ff @(posedge clk) begin
    if (north_rst) begin
      bank_ready_q <= '0;
    end else begin
      bank_ready_q <= bank_ready;
    end
  end

  // The register block's copy of the AND of the ready flags stands in the
  // north strip and takes that strip's reset copy. With the west strip's
  // copy, the top's lane reset gate went to the north strip's east end
  // beside this register, and the lane reset reached the lane gate's
  // enables from there (trial top-43 at global route: -243.7 ps at
  // u_lane_gate/u_icg_leaf33/ENA). Both copies release at the same edge.
  always_ff @(posedge clk) begin
    if (north_rst) begin
      banks_ready_q <= 1'b0;
    end else begin
      banks_ready_q <= &bank_ready;
    end
  end

  // Register each strip's wake requests where they arise, and let only an
  // OR gate stand between those registers and the partition pins. Lane
  // activity is registered at E0 and must reach the partitions in the next
  // cycle, so it gets no second stage. The east requests come from the
  // pipeline stages of the operations and credits, and lead them by two
  // edges at the partitions' capture registers.
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      lane_wake <= 1'b0;
    end else begin
      lane_wake <= lane_active;
    end
  end

  // The lane ingress registers lane activity once more for each partition's
  // wake pin (lane_wake_bank), so that each copy drives a single gate at the
  // strip point nearest its pin. Shared, lane_wake drove all eight gates and
  // the launch gate over one net, and its buffered tree ran about 1,100 um to
  // u_bank2's gate in the south strip (run top-40: -205.2 ps at SS at
  // u_bank2/wake from lane_wake). The copies hold the same value as
  // lane_wake at every edge.

  always_ff @(posedge clk) begin
    if (fill_rst) begin
      east_wake <= '0;
    end else begin
      east_wake <= maint_wake | credit_wake;
    end
  end

  assign wake = lane_wake_bank | east_wake;

  // Register the swap engine's coming work at the east edge for the gate of
  // its registers there
  always_ff @(posedge clk) begin
    if (fill_rst) begin
      fill_wake <= 1'b0;
    end else begin
      fill_wake <= fill_active;
    end
  end

  // Open the response stations' first stage from the lane credits. A
  // partition answers only a lookup whose credit is out, and its response
  // reaches the station two edges after the lane ingress registers the
  // credit pulse. The relay carries the credit state on to the east strip,
  // since the two strips are the die's width apart. It has no reset, which
  // would have to reach it across half the die, and it is low from the
  // second edge in reset, one edge after lookup_pending.
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookups_outstanding;
    end
  end

  always_ff @(posedge clk) begin
    lookup_pending_relay <= lookup_pending;
  end

  always_ff @(posedge clk) begin
    if (south_rst) begin
      response_hold <= '0;
      response_wake <= 1'b0;
    end else begin
      response_hold <= lookup_pending ? 2'(RESPONSE_HOLD) : response_hold - 2'(response_hold != '0);
      response_wake <= lookup_pending | (response_hold != '0);
    end
  end

  // Open the return stage from the same credits, from a return credit that
  // lets a bank send a miss it holds, and from a maintenance read
  always_ff @(posedge clk) begin
    if (fill_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_outstanding;
    end
  end

  assign return_trigger = lookup_pending_relay | credit_returning | read_pending;

  always_ff @(posedge clk) begin
    if (fill_rst) begin
      return_hold <= '0;
      return_wake <= 1'b0;
    end else begin
      return_hold <= return_trigger ? 3'(RETURN_HOLD) : return_hold - 3'(return_hold != '0);
      return_wake <= return_trigger | (return_hold != '0);
    end
  end

  // Hold each strip's root gates open in reset and for two edges after it.
  // Each strip takes its own reset copy, since the core reset reached the
  // gates in the far strips only after a whole cycle of wire (run top-22).
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      west_hold <= 2'b11;
    end else begin
      west_hold <= {west_hold[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (south_rst) begin
      south_hold <= 2'b11;
    end else begin
      south_hold <= {south_hold[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rst) begin
      east_hold <= 2'b11;
    end else begin
      east_hold <= {east_hold[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (north_rst) begin
      north_hold <= 2'b11;
    end else begin
      north_hold <= {north_hold[0], 1'b0};
    end
  end

  assign west_reset_open = lane_rst | (|west_hold);
  assign south_reset_open = south_rst | (|south_hold);
  assign east_reset_open = fill_rst | (|east_hold);
  assign north_reset_open = north_rst | (|north_hold);

  // Root clock gates, open at every edge at which a register behind them can
  // change. These gates see the clock about 240 ps ahead of the registers,
  // so every enable is a plain OR of registers in the gate's own strip, and
  // no top input or partition output reaches one. The registers that take
  // lane_valid run on the ungated clock.
  assign lane_gate_enable = west_reset_open | lane_busy;
  assign merge_gate_enable = east_reset_open | merge_busy;
  assign sampler_gate_enable = east_reset_open | (|miss_valid) | sampler_busy;
  assign swap_gate_enable = north_reset_open | xfer_req_seen | list_write | count_write | swap_start | mread_start
                          | swap_active;
  assign csr_gate_enable = north_reset_open | xfer_req_seen | csr_busy;

  // Payload gates, each opened by one register that is high in the cycle
  // before every load. The fill gate also opens around reset, because the
  // fill port's staged valid behind it is the only register there with a
  // reset.
  assign launch_gate_enable = lane_wake;
  assign fill_gate_enable = east_reset_open | fill_wake;

  // One gate serves every response station's port stage. They share the
  // south strip, the workload keeps every bank answering, and each port
  // stage's payload has its own gates below this one.
  assign station_gate_enable = south_reset_open | (|station_busy);

  // The registers that take rsp_valid and ret_valid, opened ahead of every
  // edge at which a response or a return can arrive
  assign response_gate_enable = south_reset_open | response_wake;
  assign return_gate_enable = east_reset_open | return_wake;

  hrb_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_gate_enable),
    .test_enable(scan_en),
    .gclk       (lane_clk)
  );

  hrb_clock_gate u_launch_gate (
    .clk        (clk),
    .enable     (launch_gate_enable),
    .test_enable(scan_en),
    .gclk       (launch_clk)
  );

  hrb_clock_gate u_station_gate (
    .clk        (clk),
    .enable     (station_gate_enable),
    .test_enable(scan_en),
    .gclk       (station_clk)
  );

  hrb_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_gate_enable),
    .test_enable(scan_en),
    .gclk       (response_clk)
  );

  hrb_clock_gate u_return_gate (
    .clk        (clk),
    .enable     (return_gate_enable),
    .test_enable(scan_en),
    .gclk       (return_clk)
  );

  hrb_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (merge_gate_enable),
    .test_enable(scan_en),
    .gclk       (merge_clk)
  );

  hrb_clock_gate u_sampler_gate (
    .clk        (clk),
    .enable     (sampler_gate_enable),
    .test_enable(scan_en),
    .gclk       (sampler_clk)
  );

  hrb_clock_gate u_swap_gate (
    .clk        (clk),
    .enable     (swap_gate_enable),
    .test_enable(scan_en),
    .gclk       (swap_clk)
  );

  hrb_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_gate_enable),
    .test_enable(scan_en),
    .gclk       (fill_clk)
  );

  hrb_clock_gate u_csr_gate (
    .clk        (clk),
    .enable     (csr_gate_enable),
    .test_enable(scan_en),
    .gclk       (csr_clk)
  );

  // Lane ingress, west
  hrb_lane_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_lane_ingress (
    .clk        (lane_clk),
    .free_clk   (clk),
    .launch_clk (launch_clk),
    .rst        (lane_rst),
    .bank_ready (bank_ready_q),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_key   (lane_key),
    .lane_tag   (lane_tag),
    .bank_credit(credit),
    .req_valid  (row_req_valid),
    .req_key    (row_req_key),
    .req_tag    (row_req_tag),
    .req_bank   (row_req_bank),
    .req_bucket (row_req_bucket),
    .active     (lane_active),
    .bank_wake  (lane_wake_bank),
    .outstanding(lookups_outstanding),
    .busy       (lane_busy)
  );

  // Row buses to the partitions, first half of the banks on row 0
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    localparam int ROW = bank / HALF;

    assign req_valid[bank] = row_req_valid[ROW];
    assign req_key[bank] = row_req_key[ROW];
    assign req_tag[bank] = row_req_tag[ROW];
    assign req_bank[bank] = row_req_bank[ROW];
    assign req_bucket[bank] = row_req_bucket[ROW];
    assign maint_op[bank] = row_maint_op[ROW];
    assign maint_bucket[bank] = row_maint_bucket[ROW];
    assign maint_way[bank] = row_maint_way[ROW];
    assign maint_slot[bank] = row_maint_slot[ROW];
    assign maint_key[bank] = row_maint_key[ROW];
    assign maint_data[bank] = row_maint_data[ROW];

    // Response station, south
    hrb_rsp_station u_rsp_station (
      .clk      (station_clk),
      .stage_clk(response_clk),
      .rst      (south_rst),
      .scan_en  (scan_en),
      .in_valid (bank_rsp_valid[bank]),
      .in_lane  (bank_rsp_lane[bank]),
      .in_tag   (bank_rsp_tag[bank]),
      .in_data  (bank_rsp_data[bank]),
      .out_valid(rsp_valid[bank]),
      .out_lane (rsp_lane[3*bank +: 3]),
      .out_tag  (rsp_tag[12*bank +: 12]),
      .out_data (rsp_data[256*bank +: 256]),
      .busy     (station_busy[bank])
    );
  end

  // Partitions
  hrb_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (wake[0]),
    .bank_id     (3'd0),
    .bank_ready  (bank_ready[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[0 +: 5]),
    .scan_out    (bank_scan_out[0]),
    .req_valid   (req_valid[0]),
    .req_key     (req_key[0]),
    .req_tag     (req_tag[0]),
    .req_bank    (req_bank[0]),
    .req_bucket  (req_bucket[0]),
    .credit      (credit[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_lane    (bank_rsp_lane[0]),
    .rsp_tag     (bank_rsp_tag[0]),
    .rsp_data    (bank_rsp_data[0]),
    .maint_valid (maint_valid[0]),
    .maint_op    (maint_op[0]),
    .maint_bucket(maint_bucket[0]),
    .maint_way   (maint_way[0]),
    .maint_slot  (maint_slot[0]),
    .maint_key   (maint_key[0]),
    .maint_data  (maint_data[0]),
    .maint_done  (maint_done[0]),
    .ret_valid   (ret_valid[0]),
    .ret_kind    (ret_kind[0]),
    .ret_data    (ret_data[0]),
    .ret_credit  (ret_credit[0])
  );

  hrb_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (wake[1]),
    .bank_id     (3'd1),
    .bank_ready  (bank_ready[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5 +: 5]),
    .scan_out    (bank_scan_out[1]),
    .req_valid   (req_valid[1]),
    .req_key     (req_key[1]),
    .req_tag     (req_tag[1]),
    .req_bank    (req_bank[1]),
    .req_bucket  (req_bucket[1]),
    .credit      (credit[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_lane    (bank_rsp_lane[1]),
    .rsp_tag     (bank_rsp_tag[1]),
    .rsp_data    (bank_rsp_data[1]),
    .maint_valid (maint_valid[1]),
    .maint_op    (maint_op[1]),
    .maint_bucket(maint_bucket[1]),
    .maint_way   (maint_way[1]),
    .maint_slot  (maint_slot[1]),
    .maint_key   (maint_key[1]),
    .maint_data  (maint_data[1]),
    .maint_done  (maint_done[1]),
    .ret_valid   (ret_valid[1]),
    .ret_kind    (ret_kind[1]),
    .ret_data    (ret_data[1]),
    .ret_credit  (ret_credit[1])
  );

  hrb_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (wake[2]),
    .bank_id     (3'd2),
    .bank_ready  (bank_ready[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[10 +: 5]),
    .scan_out    (bank_scan_out[2]),
    .req_valid   (req_valid[2]),
    .req_key     (req_key[2]),
    .req_tag     (req_tag[2]),
    .req_bank    (req_bank[2]),
    .req_bucket  (req_bucket[2]),
    .credit      (credit[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_lane    (bank_rsp_lane[2]),
    .rsp_tag     (bank_rsp_tag[2]),
    .rsp_data    (bank_rsp_data[2]),
    .maint_valid (maint_valid[2]),
    .maint_op    (maint_op[2]),
    .maint_bucket(maint_bucket[2]),
    .maint_way   (maint_way[2]),
    .maint_slot  (maint_slot[2]),
    .maint_key   (maint_key[2]),
    .maint_data  (maint_data[2]),
    .maint_done  (maint_done[2]),
    .ret_valid   (ret_valid[2]),
    .ret_kind    (ret_kind[2]),
    .ret_data    (ret_data[2]),
    .ret_credit  (ret_credit[2])
  );

  hrb_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (wake[3]),
    .bank_id     (3'd3),
    .bank_ready  (bank_ready[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15 +: 5]),
    .scan_out    (bank_scan_out[3]),
    .req_valid   (req_valid[3]),
    .req_key     (req_key[3]),
    .req_tag     (req_tag[3]),
    .req_bank    (req_bank[3]),
    .req_bucket  (req_bucket[3]),
    .credit      (credit[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_lane    (bank_rsp_lane[3]),
    .rsp_tag     (bank_rsp_tag[3]),
    .rsp_data    (bank_rsp_data[3]),
    .maint_valid (maint_valid[3]),
    .maint_op    (maint_op[3]),
    .maint_bucket(maint_bucket[3]),
    .maint_way   (maint_way[3]),
    .maint_slot  (maint_slot[3]),
    .maint_key   (maint_key[3]),
    .maint_data  (maint_data[3]),
    .maint_done  (maint_done[3]),
    .ret_valid   (ret_valid[3]),
    .ret_kind    (ret_kind[3]),
    .ret_data    (ret_data[3]),
    .ret_credit  (ret_credit[3])
  );

  hrb_bank u_bank4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (wake[4]),
    .bank_id     (3'd4),
    .bank_ready  (bank_ready[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[20 +: 5]),
    .scan_out    (bank_scan_out[4]),
    .req_valid   (req_valid[4]),
    .req_key     (req_key[4]),
    .req_tag     (req_tag[4]),
    .req_bank    (req_bank[4]),
    .req_bucket  (req_bucket[4]),
    .credit      (credit[4]),
    .rsp_valid   (bank_rsp_valid[4]),
    .rsp_lane    (bank_rsp_lane[4]),
    .rsp_tag     (bank_rsp_tag[4]),
    .rsp_data    (bank_rsp_data[4]),
    .maint_valid (maint_valid[4]),
    .maint_op    (maint_op[4]),
    .maint_bucket(maint_bucket[4]),
    .maint_way   (maint_way[4]),
    .maint_slot  (maint_slot[4]),
    .maint_key   (maint_key[4]),
    .maint_data  (maint_data[4]),
    .maint_done  (maint_done[4]),
    .ret_valid   (ret_valid[4]),
    .ret_kind    (ret_kind[4]),
    .ret_data    (ret_data[4]),
    .ret_credit  (ret_credit[4])
  );

  hrb_bank u_bank5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (wake[5]),
    .bank_id     (3'd5),
    .bank_ready  (bank_ready[5]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[25 +: 5]),
    .scan_out    (bank_scan_out[5]),
    .req_valid   (req_valid[5]),
    .req_key     (req_key[5]),
    .req_tag     (req_tag[5]),
    .req_bank    (req_bank[5]),
    .req_bucket  (req_bucket[5]),
    .credit      (credit[5]),
    .rsp_valid   (bank_rsp_valid[5]),
    .rsp_lane    (bank_rsp_lane[5]),
    .rsp_tag     (bank_rsp_tag[5]),
    .rsp_data    (bank_rsp_data[5]),
    .maint_valid (maint_valid[5]),
    .maint_op    (maint_op[5]),
    .maint_bucket(maint_bucket[5]),
    .maint_way   (maint_way[5]),
    .maint_slot  (maint_slot[5]),
    .maint_key   (maint_key[5]),
    .maint_data  (maint_data[5]),
    .maint_done  (maint_done[5]),
    .ret_valid   (ret_valid[5]),
    .ret_kind    (ret_kind[5]),
    .ret_data    (ret_data[5]),
    .ret_credit  (ret_credit[5])
  );

  // The last two partitions exist only at eight banks
  if (NUM_BANKS > 6) begin : gen_upper
    hrb_bank u_bank6 (
      .clk         (clk),
      .rst_n       (rst_n),
      .wake        (wake[6]),
      .bank_id     (3'd6),
      .bank_ready  (bank_ready[6]),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .scan_in     (scan_in[30 +: 5]),
      .scan_out    (bank_scan_out[6]),
      .req_valid   (req_valid[6]),
      .req_key     (req_key[6]),
      .req_tag     (req_tag[6]),
      .req_bank    (req_bank[6]),
      .req_bucket  (req_bucket[6]),
      .credit      (credit[6]),
      .rsp_valid   (bank_rsp_valid[6]),
      .rsp_lane    (bank_rsp_lane[6]),
      .rsp_tag     (bank_rsp_tag[6]),
      .rsp_data    (bank_rsp_data[6]),
      .maint_valid (maint_valid[6]),
      .maint_op    (maint_op[6]),
      .maint_bucket(maint_bucket[6]),
      .maint_way   (maint_way[6]),
      .maint_slot  (maint_slot[6]),
      .maint_key   (maint_key[6]),
      .maint_data  (maint_data[6]),
      .maint_done  (maint_done[6]),
      .ret_valid   (ret_valid[6]),
      .ret_kind    (ret_kind[6]),
      .ret_data    (ret_data[6]),
      .ret_credit  (ret_credit[6])
    );

    hrb_bank u_bank7 (
      .clk         (clk),
      .rst_n       (rst_n),
      .wake        (wake[7]),
      .bank_id     (3'd7),
      .bank_ready  (bank_ready[7]),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .scan_in     (scan_in[35 +: 5]),
      .scan_out    (bank_scan_out[7]),
      .req_valid   (req_valid[7]),
      .req_key     (req_key[7]),
      .req_tag     (req_tag[7]),
      .req_bank    (req_bank[7]),
      .req_bucket  (req_bucket[7]),
      .credit      (credit[7]),
      .rsp_valid   (bank_rsp_valid[7]),
      .rsp_lane    (bank_rsp_lane[7]),
      .rsp_tag     (bank_rsp_tag[7]),
      .rsp_data    (bank_rsp_data[7]),
      .maint_valid (maint_valid[7]),
      .maint_op    (maint_op[7]),
      .maint_bucket(maint_bucket[7]),
      .maint_way   (maint_way[7]),
      .maint_slot  (maint_slot[7]),
      .maint_key   (maint_key[7]),
      .maint_data  (maint_data[7]),
      .maint_done  (maint_done[7]),
      .ret_valid   (ret_valid[7]),
      .ret_kind    (ret_kind[7]),
      .ret_data    (ret_data[7]),
      .ret_credit  (ret_credit[7])
    );
  end

  // Scan chains of the top are inserted by the flow
  assign scan_out = {16'd0, bank_scan_out};

  // Response ports and miss returns, east
  hrb_miss_merge #(
    .NUM_BANKS  (NUM_BANKS),
    .RET_CREDITS(RET_CREDITS)
  ) u_miss_merge (
    .clk             (merge_clk),
    .stage_clk       (return_clk),
    .rst             (fill_rst),
    .ret_valid       (ret_valid),
    .ret_kind        (ret_kind),
    .ret_data        (ret_data),
    .ret_credit      (ret_credit),
    .wake_request    (credit_wake),
    .credit_returning(credit_returning),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_key        (miss_key),
    .miss_lane       (miss_lane),
    .miss_tag        (miss_tag),
    .busy            (merge_busy)
  );

  hrb_miss_sampler #(
    .ENTRIES       (SAMPLER_ENTRIES),
    .RESET_INTERVAL(16)
  ) u_miss_sampler (
    .clk             (sampler_clk),
    .free_clk        (clk),
    .rst             (fill_rst),
    .scan_en         (scan_en),
    .enable          (sampler_enable),
    .interval        (sample_interval),
    .clear           (sampler_clear),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_key        (miss_key),
    .read_index      (sample_index),
    .read_key        (sample_key),
    .read_entry_valid(sample_valid),
    .read_count      (sample_count),
    .busy            (sampler_busy)
  );

  // Swap engine and fill port, east. Hold fill_ready low until the east
  // strip's reset hold has passed its second edge, since the swap engine's
  // north copy can release one edge after this strip's copy.
  assign fill_ready = ~(fill_rst | east_hold[1]);

  hrb_swap_engine #(
    .NUM_BANKS   (NUM_BANKS),
    .LIST_ENTRIES(LIST_ENTRIES),
    .SWAP_PACE   (SWAP_PACE),
    .FILL_DRAIN  (FILL_DRAIN)
  ) u_swap_engine (
    .clk             (swap_clk),
    .fill_clk        (fill_clk),
    .rst             (north_rst),
    .list_write      (list_write),
    .list_write_entry(list_write_entry),
    .list_write_index(list_write_index),
    .write_data      (write_data),
    .list_read_start (list_read_start),
    .list_read_index (list_read_index),
    .list_rdata      (list_rdata),
    .count_write     (count_write),
    .start           (swap_start),
    .busy            (swap_busy),
    .drain           (fill_drain),
    .done_count      (swap_done),
    .count           (swap_count),
    .mread_start     (mread_start),
    .mread_bank      (mread_bank),
    .mread_kind      (mread_kind),
    .mread_index     (mread_index),
    .mread_way       (mread_way),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_key    (fill_req_key),
    .fill_req_id     (fill_req_id),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .bank_ready      (bank_ready_q),
    .maint_done      (maint_done),
    .maint_valid     (maint_valid),
    .maint_op        (row_maint_op),
    .maint_bucket    (row_maint_bucket),
    .maint_way       (row_maint_way),
    .maint_slot      (row_maint_slot),
    .maint_key       (row_maint_key),
    .maint_data      (row_maint_data),
    .wake_request    (maint_wake),
    .fill_active     (fill_active),
    .read_outstanding(read_outstanding),
    .active          (swap_active)
  );

  // Register interface, north
  hrb_ahb_slave u_ahb_slave (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .rst       (hrst),
    .core_up   (core_up),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .req       (xfer_req),
    .xfer_addr (xfer_addr),
    .xfer_write(xfer_write),
    .xfer_wdata(xfer_wdata),
    .ack       (xfer_ack),
    .core_rdata(xfer_rdata)
  );

  hrb_csr #(
    .NUM_BANKS      (NUM_BANKS),
    .QUEUE_DEPTH    (QUEUE_DEPTH),
    .LIST_ENTRIES   (LIST_ENTRIES),
    .SAMPLER_ENTRIES(SAMPLER_ENTRIES),
    .RESET_INTERVAL (16)
  ) u_csr (
    .clk             (csr_clk),
    .rst             (north_rst),
    .fabric_up       (fabric_up),
    .req_seen        (xfer_req_seen),
    .addr            (xfer_addr),
    .write           (xfer_write),
    .wdata           (xfer_wdata),
    .ack             (xfer_ack),
    .rdata           (xfer_rdata),
    .list_write      (list_write),
    .list_write_entry(list_write_entry),
    .list_write_index(list_write_index),
    .write_data      (write_data),
    .list_read_start (list_read_start),
    .list_read_index (list_read_index),
    .list_rdata      (list_rdata),
    .count_write     (count_write),
    .swap_start      (swap_start),
    .swap_busy       (swap_busy),
    .fill_drain      (fill_drain),
    .swap_done       (swap_done),
    .swap_count      (swap_count),
    .mread_start     (mread_start),
    .mread_bank      (mread_bank),
    .mread_kind      (mread_kind),
    .mread_index     (mread_index),
    .mread_way       (mread_way),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .banks_ready     (banks_ready_q),
    .sampler_enable  (sampler_enable),
    .sample_interval (sample_interval),
    .sampler_clear   (sampler_clear),
    .sample_index    (sample_index),
    .sample_key      (sample_key),
    .sample_valid    (sample_valid),
    .sample_count    (sample_count),
    .busy            (csr_busy)
  );

endmodule
