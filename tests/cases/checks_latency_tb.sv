// Hit latency through every bank

`timescale 1ns/1ps

module checks_latency_tb;

  localparam int NUM_BANKS = 8;
  localparam int LANES = 8;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int READY_LIMIT = 80;
  localparam int FILL_DRAIN = 1024;
  localparam int RESPONSE_LIMIT = 40;
  localparam int IDLE_GAP = 10;
  localparam real LANE_INPUT_DELAY = 0.4;
  localparam real FILL_INPUT_DELAY = 0.55;
  localparam real SAMPLE_POINT = 0.99;
`ifdef HRB_CLOCK_SHIFT
  localparam real CLOCK_SHIFT = `HRB_CLOCK_SHIFT;
`else
  localparam real CLOCK_SHIFT = 0.0;
`endif

  // register map
  localparam logic [11:0] CTRL_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] SWAP_COUNT_ADDR = 12'h010;
  localparam logic [11:0] MREAD_CMD_ADDR = 12'h018;
  localparam logic [11:0] MREAD_LO_ADDR = 12'h01C;
  localparam logic [11:0] MREAD_HI_ADDR = 12'h020;
  localparam logic [11:0] SWAP_KEY_ADDR = 12'h100;

  logic           clk = 1'b0;
  logic           hclk = 1'b0;
  logic           rst_n = 1'b0;
  logic           hresetn = 1'b0;
  logic [7:0]     lane_valid = '0;
  logic [7:0]     lane_ready;
  logic [319:0]   lane_key = '0;
  logic [95:0]    lane_tag = '0;
  logic [7:0]     rsp_valid;
  logic [23:0]    rsp_lane;
  logic [95:0]    rsp_tag;
  logic [2047:0]  rsp_data;
  logic [1:0]     miss_valid;
  logic [1:0]     miss_ready = 2'b11;
  logic [79:0]    miss_key;
  logic [5:0]     miss_lane;
  logic [23:0]    miss_tag;
  logic           fill_req_valid;
  logic           fill_req_ready = 1'b1;
  logic [39:0]    fill_req_key;
  logic [1:0]     fill_req_id;
  logic           fill_valid = 1'b0;
  logic           fill_ready;
  logic [1:0]     fill_id = '0;
  logic [255:0]   fill_data = '0;
  logic           ahb_hsel = 1'b0;
  logic [31:0]    ahb_haddr = '0;
  logic [1:0]     ahb_htrans = '0;
  logic           ahb_hwrite = 1'b0;
  logic [2:0]     ahb_hsize = 3'd2;
  logic [2:0]     ahb_hburst = '0;
  logic [3:0]     ahb_hprot = 4'b0011;
  logic [31:0]    ahb_hwdata = '0;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [55:0]    scan_in = '0;
  logic [55:0]    scan_out;

  integer edges = 0;
  integer errors = 0;
  integer measured = 0;
  integer latency_min = 1000;
  integer latency_max = -1;
  integer latency [0:NUM_BANKS-1][0:LANES-1];
  logic [39:0] bank_key [0:NUM_BANKS-1];
  logic [7:0] bank_slot [0:NUM_BANKS-1];

  assign ahb_hready = ahb_hreadyout;

  hrb_top dut (.*);

`ifdef HRB_SDF
  initial $sdf_annotate(`HRB_SDF, dut);
`endif

  always #0.5 clk = ~clk;
  always #0.833 hclk = ~hclk;

  // Time the lanes, the fill port and the sampling from the clock as the
  // port registers see it. The port budgets count from the mean clock
  // arrival, which a timed run gives here as CLOCK_SHIFT.
  logic port_clk = 1'b0;

  always @(clk) port_clk <= #(CLOCK_SHIFT) clk;

  always @(posedge port_clk) edges = edges + 1;

  // Time each rise of rsp_valid from the clock port's edge
  realtime clock_edge_time = 0;
  realtime rise_earliest = 1000;
  realtime rise_latest = -1;
  logic [7:0] rsp_valid_before = '0;

  always @(posedge clk) clock_edge_time = $realtime;

  always @(rsp_valid) begin
    if (rst_n && (rsp_valid & ~rsp_valid_before) != 0) begin
      if ($realtime - clock_edge_time < rise_earliest) rise_earliest = $realtime - clock_edge_time;
      if ($realtime - clock_edge_time > rise_latest) rise_latest = $realtime - clock_edge_time;
    end
    rsp_valid_before = rsp_valid;
  end

  // Report an error, the first few by text
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("latency: ERROR at edge %0d: %s", edges, message);
  endtask

  // Hash, bank and bucket as software computes them
  function automatic logic [31:0] key_hash(input logic [39:0] key);
    logic [31:0] t;
    t = key[31:0] ^ {4{key[39:32]}};
    return t ^ {t[20:0], t[31:21]} ^ {t[8:0], t[31:9]};
  endfunction

  function automatic integer key_bank(input logic [39:0] key);
    logic [31:0] h;
    logic [31:0] product;
    h = key_hash(key);
    product = {16'b0, h[15:0]} * NUM_BANKS;
    return product[31:16];
  endfunction

  function automatic logic [5:0] key_bucket(input logic [39:0] key);
    logic [31:0] h;
    h = key_hash(key);
    return h[21:16];
  endfunction

  // Give every key a row of its own
  function automatic logic [255:0] row_for(input logic [39:0] key);
    logic [255:0] row;
    for (int word = 0; word < 8; word++)
      row[32*word +: 32] = key[31:0] ^ {key[39:32], 24'h0} ^ (32'h1357_9BDF * (word + 1));
    return row;
  endfunction

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [11:0] offset, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    integer waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {20'h40010, offset};
    ahb_hwrite = write;
    waits = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1 && waits < 400) begin
      waits = waits + 1;
      @(posedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 400) begin
      waits = waits + 1;
      @(posedge hclk);
    end
    rdata = ahb_hrdata;
    if (waits >= 400) fail($sformatf("AHB transfer to %03h never ended", offset));
    else if (ahb_hresp !== 1'b0) fail($sformatf("AHB transfer to %03h ended with ERROR", offset));
  endtask

  task automatic ahb_write(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, offset, data, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] offset, output logic [31:0] data);
    ahb_transfer(1'b0, offset, 32'h0, data);
  endtask

  // Serve fill requests, each row returning some cycles after its request
  logic [39:0] fill_key [0:3];
  integer fill_due [0:3];

  initial begin
    for (int id = 0; id < 4; id++) fill_due[id] = -1;
  end

  always @(posedge port_clk) begin
    #SAMPLE_POINT;
    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      fill_key[fill_req_id] = fill_req_key;
      fill_due[fill_req_id] = edges + 6;
      $display("latency: fill request %0d for key %010h", fill_req_id, fill_req_key);
    end
  end

  always @(posedge port_clk) begin
    #FILL_INPUT_DELAY;
    fill_valid = 1'b0;
    for (int id = 0; id < 4; id++) begin
      if (!fill_valid && fill_due[id] >= 0 && edges >= fill_due[id]) begin
        fill_valid = 1'b1;
        fill_id = id;
        fill_data = row_for(fill_key[id]);
        fill_due[id] = -1;
      end
    end
  end

  // Sample the outputs as the receiver does, at the end of each cycle
  integer probe_bank = -1;
  integer probe_lane = -1;
  integer probe_accepted = -1;
  integer probe_answered = -1;
  logic [11:0] probe_tag;

  task automatic judge_cycle();
    if (probe_lane >= 0 && probe_accepted < 0 && lane_valid[probe_lane] && lane_ready[probe_lane] === 1'b1)
      probe_accepted = edges + 1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (rsp_valid[bank] !== 1'b0) begin
        if (bank != probe_bank || probe_accepted < 0 || probe_answered >= 0) begin
          fail($sformatf("rsp_valid[%0d] is %b with no lookup waiting for it", bank, rsp_valid[bank]));
        end else begin
          probe_answered = edges + 1;
          if (rsp_lane[3*bank +: 3] !== probe_lane[2:0])
            fail($sformatf("bank %0d returned lane %0d, expected %0d", bank, rsp_lane[3*bank +: 3], probe_lane));
          if (rsp_tag[12*bank +: 12] !== probe_tag)
            fail($sformatf("bank %0d returned tag %03h, expected %03h", bank, rsp_tag[12*bank +: 12], probe_tag));
          if (rsp_data[256*bank +: 256] !== row_for(bank_key[bank]))
            fail($sformatf("bank %0d returned row %064h, expected %064h", bank, rsp_data[256*bank +: 256],
                           row_for(bank_key[bank])));
        end
      end
    end
    if (miss_valid !== 2'b00) fail($sformatf("miss_valid is %b, key %020h", miss_valid, miss_key));
  endtask

  always @(posedge port_clk) begin
    #SAMPLE_POINT;
    if (rst_n) judge_cycle();
  end

  // One lookup from one lane with every queue empty
  task automatic lookup(input integer bank, input integer lane);
    integer waited;
    probe_bank = bank;
    probe_lane = lane;
    probe_tag = 12'h800 | (bank << 4) | lane;
    probe_accepted = -1;
    probe_answered = -1;

    // Offer the key until the lane takes it
    @(posedge port_clk);
    #LANE_INPUT_DELAY;
    lane_key[40*lane +: 40] = bank_key[bank];
    lane_tag[12*lane +: 12] = probe_tag;
    lane_valid[lane] = 1'b1;
    waited = 0;
    while (probe_accepted < 0 && waited < READY_LIMIT) begin
      @(posedge port_clk);
      waited = waited + 1;
    end
    #LANE_INPUT_DELAY;
    lane_valid[lane] = 1'b0;
    if (probe_accepted < 0) begin
      fail($sformatf("lane %0d never accepted the key of bank %0d", lane, bank));
      latency[bank][lane] = -1;
      return;
    end

    // Wait for its response
    waited = 0;
    while (probe_answered < 0 && waited < RESPONSE_LIMIT) begin
      @(posedge port_clk);
      waited = waited + 1;
    end
    if (probe_answered < 0) begin
      fail($sformatf("no response from bank %0d to lane %0d within %0d cycles", bank, lane, RESPONSE_LIMIT));
      latency[bank][lane] = -1;
    end else begin
      latency[bank][lane] = probe_answered - probe_accepted - 1;
      measured = measured + 1;
      if (latency[bank][lane] < latency_min) latency_min = latency[bank][lane];
      if (latency[bank][lane] > latency_max) latency_max = latency[bank][lane];
    end
    $display("latency: bank %0d lane %0d accepted at edge %0d, rsp_valid sampled at edge %0d, %0d cycles",
             bank, lane, probe_accepted, probe_answered, latency[bank][lane]);

    // Leave the bank idle so that its clock stops again
    repeat (IDLE_GAP) @(posedge port_clk);
    probe_bank = -1;
    probe_lane = -1;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] key;
    integer waited;
    string line;

    // Choose one resident key, slot and way for each bank
    key = 40'h3C_0000_1000;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      while (key_bank(key) != bank) key = key + 1;
      bank_key[bank] = key;
      bank_slot[bank] = 8'h20 + 8'(bank * 29);
      key = key + 1;
    end

    // Hold both resets for 20 clk cycles, longer than either minimum
    $display("latency: both resets asserted for %0d clk cycles", CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("latency: resets released at %0.3f ns", $realtime);

    // Wait for every partition to sweep its tables
    waited = 0;
    while (lane_ready !== 8'hff && waited < 4 * READY_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (lane_ready !== 8'hff) fail($sformatf("lane_ready is %b long after reset", lane_ready));
    $display("latency: lanes ready %0d cycles after release", waited);

    // Write the swap list, one entry per bank, and start it
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      $display("latency: entry %0d installs key %010h in bank %0d bucket %0d way %0d slot %0d", bank,
               bank_key[bank], bank, key_bucket(bank_key[bank]), bank % 4, bank_slot[bank]);
      ahb_write(SWAP_KEY_ADDR + 12'(8 * bank), bank_key[bank][31:0]);
      ahb_write(SWAP_KEY_ADDR + 12'(8 * bank + 4), {1'b0, 3'(bank), 2'b0, 2'(bank % 4), 2'b0,
                                                      key_bucket(bank_key[bank]), bank_slot[bank],
                                                      bank_key[bank][39:32]});
    end
    ahb_write(SWAP_COUNT_ADDR, NUM_BANKS);
    ahb_write(CTRL_ADDR, 32'h1);

    // Wait for the list, which starts once the fill drain window has closed
    waited = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && waited < 2 * FILL_DRAIN) begin
      repeat (50) @(posedge clk);
      waited = waited + 50;
      ahb_read(STATUS_ADDR, status);
    end
    if (status[0] !== 1'b0) fail($sformatf("the swap list was still busy after %0d cycles", waited));
    if (status[13:8] !== NUM_BANKS) fail($sformatf("SWAP_DONE reads %0d, expected %0d", status[13:8], NUM_BANKS));
    $display("latency: swap list done, STATUS %08h, %0d cycles after the start", status, waited);

    // Read back each installed way
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      ahb_write(MREAD_CMD_ADDR, {14'b0, 2'(bank % 4), 2'b0, key_bucket(bank_key[bank]), 3'b0, 1'b0, 1'b0, 3'(bank)});
      status = 32'h4;
      waited = 0;
      while (status[2] !== 1'b0 && waited < 20) begin
        ahb_read(STATUS_ADDR, status);
        waited = waited + 1;
      end
      ahb_read(MREAD_LO_ADDR, low);
      ahb_read(MREAD_HI_ADDR, high);
      if ({high[23:0], low} !== {7'b0, 1'b1, bank_slot[bank], bank_key[bank]})
        fail($sformatf("bank %0d way reads %06h%08h, expected valid slot %0d key %010h", bank, high[23:0], low,
                       bank_slot[bank], bank_key[bank]));
    end
    $display("latency: every bank holds its key");

    // Look up each bank's key from each lane, one at a time
    repeat (IDLE_GAP) @(posedge clk);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int lane = 0; lane < LANES; lane++)
        lookup(bank, lane);

    // Print the table of latencies
    $display("latency: hit latency in cycles, by bank and lane");
    $display("latency:   bank  lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line = $sformatf("latency: %6d", bank);
      for (int lane = 0; lane < LANES; lane++) line = {line, $sformatf(" %5d", latency[bank][lane])};
      $display("%s", line);
    end
    $display("latency: RISE rsp_valid rises %0.3f to %0.3f ns after the clock port's edge", rise_earliest, rise_latest);
    $display("FIGURE hit_latency_min_cycles %0d", latency_min);
    $display("FIGURE hit_latency_max_cycles %0d", latency_max);
    $display("latency: RESULT measured %0d of %0d min %0d max %0d errors %0d", measured, NUM_BANKS * LANES,
             latency_min, latency_max, errors);
    $finish;
  end

endmodule
