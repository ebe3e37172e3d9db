// Top unit tests with a partition model

module top_unit_tb;
  import top_test_pkg::*;

  localparam int NB = NUM_BANKS;
  localparam int SCAN_CHAINS = 5 * NB + 16;

  typedef struct {
    logic [39:0] key;
    longint      accepted;
    int          order;
  } lookup_t;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [7:0] lane_valid;
  logic [7:0] lane_ready;
  logic [319:0] lane_key;
  logic [95:0] lane_tag;
  logic [NB-1:0] rsp_valid;
  logic [3*NB-1:0] rsp_lane;
  logic [12*NB-1:0] rsp_tag;
  logic [256*NB-1:0] rsp_data;
  logic [1:0] miss_valid;
  logic [1:0] miss_ready;
  logic [79:0] miss_key;
  logic [5:0] miss_lane;
  logic [23:0] miss_tag;
  logic fill_req_valid;
  logic fill_req_ready;
  logic [39:0] fill_req_key;
  logic [1:0] fill_req_id;
  logic fill_valid;
  logic fill_ready;
  logic [1:0] fill_id;
  logic [255:0] fill_data;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors;
  longint cycle;
  int miss_ready_percent;
  int fill_ready_percent;
  bit fill_stale_check;
  bit fill_flood;

  // Clocks
  always #0.5 clk = ~clk;
  always #0.833 hclk = ~hclk;

  hrb_top #(
    .NUM_BANKS(NB)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_key      (lane_key),
    .lane_tag      (lane_tag),
    .rsp_valid     (rsp_valid),
    .rsp_lane      (rsp_lane),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_key      (miss_key),
    .miss_lane     (miss_lane),
    .miss_tag      (miss_tag),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_key  (fill_req_key),
    .fill_req_id   (fill_req_id),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always @(posedge clk) cycle <= cycle + 1;

  // Test processes sample and drive at the falling edge, clear of the design's own edge
  // Lane drivers
  logic [51:0] lane_queue [8][$];
  int lane_sequence [8];
  lookup_t outstanding [int];
  int last_response [8][8];
  int last_miss [8][8];
  int responses;
  int miss_cycle_count;
  int misses;
  int latency_min;
  int latency_max;

  function automatic int lookup_id(input int lane, input logic [11:0] tag);
    return lane * 4096 + int'(tag);
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_valid[lane] = (lane_queue[lane].size() > 0);
      if (lane_valid[lane]) begin
        lane_key[40*lane +: 40] = lane_queue[lane][0][51:12];
        lane_tag[12*lane +: 12] = lane_queue[lane][0][11:0];
      end
      if (lane_valid[lane] && lane_ready[lane]) begin
        automatic logic [51:0] item = lane_queue[lane].pop_front();
        automatic int id = lookup_id(lane, item[11:0]);
        if (outstanding.exists(id)) begin
          $display("FAIL: lane %0d tag %0d reused while outstanding", lane, item[11:0]);
          errors++;
        end
        outstanding[id] = '{item[51:12], cycle + 1, lane_sequence[lane]};
        lane_sequence[lane]++;
      end
    end
  end

  // Response and miss checks
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      miss_ready[port] = (($urandom % 100) < miss_ready_percent);
    end
    if ((miss_valid & miss_ready) != 2'b00) miss_cycle_count++;
    for (int bank = 0; bank < NB; bank++) begin
      if (rsp_valid[bank]) begin
        automatic int lane = int'(rsp_lane[3*bank +: 3]);
        automatic int id = lookup_id(lane, rsp_tag[12*bank +: 12]);
        responses++;
        if (!outstanding.exists(id)) begin
          $display("FAIL: response on bank %0d for lane %0d tag %0d that is not outstanding", bank, lane,
                   rsp_tag[12*bank +: 12]);
          errors++;
        end else begin
          automatic lookup_t item = outstanding[id];
          automatic int latency = int'(cycle - item.accepted);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (item.key[39] || bank_of(item.key, NB) != 3'(bank)
              || rsp_data[256*bank +: 256] != 256'({6{item.key, 3'(bank)}})) begin
            $display("FAIL: wrong response for key %h on bank %0d", item.key, bank);
            errors++;
          end
          if (item.order <= last_response[bank][lane]) begin
            $display("FAIL: responses of lane %0d and bank %0d out of order", lane, bank);
            errors++;
          end
          last_response[bank][lane] = item.order;
          outstanding.delete(id);
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (miss_valid[port] && miss_ready[port]) begin
        automatic int lane = int'(miss_lane[3*port +: 3]);
        automatic int id = lookup_id(lane, miss_tag[12*port +: 12]);
        misses++;
        if (!outstanding.exists(id)) begin
          $display("FAIL: miss on port %0d for lane %0d tag %0d that is not outstanding", port, lane,
                   miss_tag[12*port +: 12]);
          errors++;
        end else begin
          automatic lookup_t item = outstanding[id];
          automatic int bank = int'(bank_of(item.key, NB));
          if (!item.key[39] || item.key != miss_key[40*port +: 40]) begin
            $display("FAIL: wrong miss for key %h", item.key);
            errors++;
          end
          if (item.order <= last_miss[bank][lane]) begin
            $display("FAIL: misses of lane %0d and bank %0d out of order", lane, bank);
            errors++;
          end
          last_miss[bank][lane] = item.order;
          outstanding.delete(id);
        end
      end
    end
  end

  // Fill port model
  typedef struct {
    logic [1:0]  id;
    logic [39:0] key;
    longint      due;
  } fill_t;

  fill_t fills[$];
  bit fill_offered;
  int fill_strays;
  int fill_requests;
  int fill_outstanding_max;
  logic [1:0] expected_ids[$];

  always @(negedge clk) begin
    fill_req_ready = (($urandom % 100) < fill_ready_percent);
    if (fill_req_valid && fill_req_ready) begin
      fill_requests++;
      if (expected_ids.size() == 0 || fill_req_id != expected_ids[0]) begin
        $display("FAIL: fill request ID %0d out of list order", fill_req_id);
        errors++;
      end
      if (expected_ids.size() > 0) void'(expected_ids.pop_front());
      fills.push_back('{fill_req_id, fill_req_key, cycle + 5 + ($urandom % 60)});
    end
    fill_valid <= 1'b0;
    fill_offered = 1'b0;
    if (fills.size() > 0) begin
      automatic int pick = $urandom % fills.size();
      if (fills[pick].due <= cycle) begin
        fill_offered = 1'b1;
        fill_valid <= 1'b1;
        fill_id <= fills[pick].id;
        fill_data <= fill_stale_check ? ~row_of(fills[pick].key) : row_of(fills[pick].key);
        fills.delete(pick);
      end
    end
    if (fill_flood) begin
      fill_valid <= 1'b1;
      fill_id <= 2'($urandom);
      fill_data <= '1;
    end

    // Offer now and then a return whose ID has no request outstanding, with
    // a wrong row, which the swap engine must drop
    if (!fill_offered && !fill_flood && fill_ready && ($urandom % 100) < 3) begin
      automatic logic [1:0] stray = 2'($urandom);
      automatic bit taken = 1'b0;
      foreach (fills[j]) if (fills[j].id == stray) taken = 1'b1;
      if (!taken) begin
        fill_valid <= 1'b1;
        fill_id <= stray;
        fill_data <= '1;
        fill_strays++;
      end
    end
    if (fills.size() > fill_outstanding_max) fill_outstanding_max = fills.size();
  end

  // The miss merge writes a FIFO entry for every miss in its return stage, so
  // a miss may reach the stage only while its bank's FIFO has a free slot
  int fifo_overruns;
  int fifo_most;

  for (genvar bank = 0; bank < NB; bank++) begin : gen_fifo_check
    always @(posedge clk) begin
      automatic int held = int'(3'(dut.u_miss_merge.gen_bank[bank].write_pointer
                                   - dut.u_miss_merge.gen_bank[bank].read_pointer));
      if (dut.u_miss_merge.gen_bank[bank].stage_miss && held + 1 > fifo_most) fifo_most = held + 1;
      if (dut.u_miss_merge.gen_bank[bank].stage_miss && held == dut.u_miss_merge.RET_CREDITS) begin
        $display("FAIL: miss in bank %0d's return stage with its FIFO full at cycle %0d", bank, cycle);
        fifo_overruns++;
        errors++;
      end
    end
  end

  // No port takes a transfer while the unit behind it is in reset
  int reset_handshakes;

  always @(posedge clk) begin
    if ((lane_valid & lane_ready) != 8'd0 && dut.u_lane_ingress.rst) begin
      $display("FAIL: lane handshake at cycle %0d with the lane ingress in reset", cycle);
      reset_handshakes++;
      errors++;
    end
    if (fill_valid && fill_ready && dut.u_swap_engine.rst) begin
      $display("FAIL: fill return taken at cycle %0d with the swap engine in reset", cycle);
      reset_handshakes++;
      errors++;
    end
  end

  // No lane handshake until every bank_ready was high at the edge before
  logic banks_were_ready = 1'b0;
  int sweep_handshakes;

  always @(posedge clk) begin
    if ((lane_valid & lane_ready) != 8'd0 && !banks_were_ready) begin
      $display("FAIL: lane handshake at cycle %0d before every bank was ready", cycle);
      sweep_handshakes++;
      errors++;
    end
    banks_were_ready = &dut.bank_ready;
  end

  // Register handshake payload. Every edge at which the register block takes
  // it must follow two edges that saw the same value, because the
  // constraints give its paths two core cycles.
  localparam int PAYLOAD_HOLD_EDGES = 2;
  logic [42:0] payload_history [PAYLOAD_HOLD_EDGES];
  int payload_captures;
  int payload_misses;

  always @(posedge clk) begin
    automatic logic [42:0] payload = {dut.xfer_addr, dut.xfer_write, dut.xfer_wdata};
    if (dut.u_csr.access) begin
      payload_captures++;
      for (int back = 0; back < PAYLOAD_HOLD_EDGES; back++) begin
        if (payload_history[back] !== payload) begin
          payload_misses++;
          if (payload_misses <= 5) begin
            $display("FAIL: payload %h taken at cycle %0d had %h %0d edges before", payload, cycle,
                     payload_history[back], back + 1);
          end
          errors++;
          break;
        end
      end
    end
    for (int back = PAYLOAD_HOLD_EDGES - 1; back > 0; back--) payload_history[back] = payload_history[back - 1];
    payload_history[0] = payload;
  end

  // Register read data. The slave may take rdata at any edge while the
  // acknowledge is up, so rdata must hold from the edge that raises it.
  logic ack_before;
  logic [31:0] rdata_before;
  int read_acks;
  int list_reads;
  int rdata_misses;

  always @(negedge clk) begin
    if (dut.xfer_ack && !ack_before && !dut.xfer_write) read_acks++;
    if (dut.u_csr.list_read) list_reads++;
    if (dut.xfer_ack && ack_before && dut.xfer_rdata !== rdata_before) begin
      rdata_misses++;
      if (rdata_misses <= 5) begin
        $display("FAIL: rdata changed from %h to %h at cycle %0d while the acknowledge was up", rdata_before,
                 dut.xfer_rdata, cycle);
      end
      errors++;
    end
    ack_before = dut.xfer_ack;
    rdata_before = dut.xfer_rdata;
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] rdata, output logic response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (!ahb_hreadyout) @(negedge hclk);
    rdata = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic response;
    ahb_transfer(1'b1, address, data, 3'd2, unused, response);
    if (response) begin
      $display("FAIL: write of %h got ERROR", address);
      errors++;
    end
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, data, response);
    if (response) begin
      $display("FAIL: read of %h got ERROR", address);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      $display("FAIL: register %h reads %h, expected %h", address, data, expected);
      errors++;
    end
  endtask

  task automatic expect_error(input logic write, input logic [31:0] address, input logic [2:0] size);
    logic [31:0] data;
    logic response;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, response);
    if (!response) begin
      $display("FAIL: transfer to %h of size %0d did not get ERROR", address, size);
      errors++;
    end
  endtask

  // The first reads after a reset may get ERROR until the slave sees the core up
  task automatic wait_banks_ready();
    logic [31:0] status;
    logic response;
    do ahb_transfer(1'b0, 32'h00C, 32'd0, 3'd2, status, response); while (response || !status[3]);
  endtask

  task automatic wait_swap_done();
    logic [31:0] status;
    do read_register(32'h00C, status); while (status[0]);
  endtask

  task automatic drain_lookups(input int limit);
    int waited;
    waited = 0;
    while ((outstanding.size() > 0 || lanes_busy()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding.size() > 0) begin
      $display("FAIL: %0d lookups never answered", outstanding.size());
      errors++;
    end
  endtask

  function automatic bit lanes_busy();
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_queue[lane].size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Keys of a chosen bank, hits with bit 39 clear
  function automatic logic [39:0] key_for_bank(input int bank, input bit miss);
    logic [39:0] key;
    do begin
      key = {miss, 7'($urandom), $urandom};
    end while (bank_of(key, NB) != 3'(bank));
    return key;
  endfunction

  int tag_counter [8];

  task automatic push_lookup(input int lane, input logic [39:0] key);
    lane_queue[lane].push_back({key, 12'(tag_counter[lane])});
    tag_counter[lane]++;
  endtask

  int bank_errors;
  int lane_wake;
  int lane_short;
  int maint_wake;
  int credit_wake;
  int bank_requests;
  int bank_operations;

  task automatic collect_bank_counts();
    bank_errors = dut.u_bank0.errors + dut.u_bank1.errors + dut.u_bank2.errors + dut.u_bank3.errors
                + dut.u_bank4.errors + dut.u_bank5.errors;
    lane_wake = dut.u_bank0.lane_wake_errors + dut.u_bank1.lane_wake_errors + dut.u_bank2.lane_wake_errors
              + dut.u_bank3.lane_wake_errors + dut.u_bank4.lane_wake_errors + dut.u_bank5.lane_wake_errors;
    lane_short = dut.u_bank0.lane_short_leads + dut.u_bank1.lane_short_leads + dut.u_bank2.lane_short_leads
               + dut.u_bank3.lane_short_leads + dut.u_bank4.lane_short_leads + dut.u_bank5.lane_short_leads;
    maint_wake = dut.u_bank0.maint_wake_errors + dut.u_bank1.maint_wake_errors
               + dut.u_bank2.maint_wake_errors + dut.u_bank3.maint_wake_errors
               + dut.u_bank4.maint_wake_errors + dut.u_bank5.maint_wake_errors;
    credit_wake = dut.u_bank0.credit_wake_errors + dut.u_bank1.credit_wake_errors
                + dut.u_bank2.credit_wake_errors + dut.u_bank3.credit_wake_errors
                + dut.u_bank4.credit_wake_errors + dut.u_bank5.credit_wake_errors;
    bank_requests = dut.u_bank0.requests + dut.u_bank1.requests + dut.u_bank2.requests
                  + dut.u_bank3.requests + dut.u_bank4.requests + dut.u_bank5.requests;
    bank_operations = dut.u_bank0.operations + dut.u_bank1.operations + dut.u_bank2.operations
                    + dut.u_bank3.operations + dut.u_bank4.operations + dut.u_bank5.operations;
`ifdef TEST_EIGHT
    bank_errors += dut.gen_upper.u_bank6.errors + dut.gen_upper.u_bank7.errors;
    lane_wake += dut.gen_upper.u_bank6.lane_wake_errors + dut.gen_upper.u_bank7.lane_wake_errors;
    lane_short += dut.gen_upper.u_bank6.lane_short_leads + dut.gen_upper.u_bank7.lane_short_leads;
    maint_wake += dut.gen_upper.u_bank6.maint_wake_errors + dut.gen_upper.u_bank7.maint_wake_errors;
    credit_wake += dut.gen_upper.u_bank6.credit_wake_errors + dut.gen_upper.u_bank7.credit_wake_errors;
    bank_requests += dut.gen_upper.u_bank6.requests + dut.gen_upper.u_bank7.requests;
    bank_operations += dut.gen_upper.u_bank6.operations + dut.gen_upper.u_bank7.operations;
`endif
  endtask

  `include "top_unit_cases.svh"

  // Watchdog
  initial begin
    #400000;
    $display("FAIL: watchdog");
    $fatal(1, "TOP TEST FAIL");
  end

endmodule
