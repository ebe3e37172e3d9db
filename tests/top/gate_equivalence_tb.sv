// Lock-step check of the top against its leaf-gated base

`timescale 1ns/1ps

`ifndef GATE_BANKS
`define GATE_BANKS 8
`endif

module gate_equivalence_tb;

  localparam int NUM_BANKS = `GATE_BANKS;
  localparam int LANES = 8;
  localparam int CHAINS = 5 * NUM_BANKS + 16;
  localparam int REPORT_CYCLES = 20000;

  // register map
  localparam bit [11:0] ID_ADDR = 12'h000;
  localparam bit [11:0] CONFIG_ADDR = 12'h004;
  localparam bit [11:0] CTRL_ADDR = 12'h008;
  localparam bit [11:0] STATUS_ADDR = 12'h00C;
  localparam bit [11:0] SWAP_COUNT_ADDR = 12'h010;
  localparam bit [11:0] SAMPLE_INTERVAL_ADDR = 12'h014;
  localparam bit [11:0] MREAD_CMD_ADDR = 12'h018;
  localparam bit [11:0] MREAD_LO_ADDR = 12'h01C;
  localparam bit [11:0] MREAD_HI_ADDR = 12'h020;
  localparam bit [11:0] SWAP_KEY_ADDR = 12'h100;
  localparam bit [11:0] SAMPLE_KEY_ADDR = 12'h200;

  // shared inputs
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [LANES-1:0] lane_valid = '0;
  logic [40*LANES-1:0] lane_key = '0;
  logic [12*LANES-1:0] lane_tag = '0;
  logic [1:0] miss_ready = '0;
  logic fill_req_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [1:0] fill_id = '0;
  logic [255:0] fill_data = '0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  // outputs of the base
  logic [LANES-1:0] base_lane_ready;
  logic [NUM_BANKS-1:0] base_rsp_valid;
  logic [3*NUM_BANKS-1:0] base_rsp_lane;
  logic [12*NUM_BANKS-1:0] base_rsp_tag;
  logic [256*NUM_BANKS-1:0] base_rsp_data;
  logic [1:0] base_miss_valid;
  logic [79:0] base_miss_key;
  logic [5:0] base_miss_lane;
  logic [23:0] base_miss_tag;
  logic base_fill_req_valid;
  logic [39:0] base_fill_req_key;
  logic [1:0] base_fill_req_id;
  logic base_fill_ready;
  logic base_ahb_hreadyout;
  logic base_ahb_hresp;
  logic [31:0] base_ahb_hrdata;
  logic [CHAINS-1:0] base_scan_out;

  // outputs of the gated top
  logic [LANES-1:0] gated_lane_ready;
  logic [NUM_BANKS-1:0] gated_rsp_valid;
  logic [3*NUM_BANKS-1:0] gated_rsp_lane;
  logic [12*NUM_BANKS-1:0] gated_rsp_tag;
  logic [256*NUM_BANKS-1:0] gated_rsp_data;
  logic [1:0] gated_miss_valid;
  logic [79:0] gated_miss_key;
  logic [5:0] gated_miss_lane;
  logic [23:0] gated_miss_tag;
  logic gated_fill_req_valid;
  logic [39:0] gated_fill_req_key;
  logic [1:0] gated_fill_req_id;
  logic gated_fill_ready;
  logic gated_ahb_hreadyout;
  logic gated_ahb_hresp;
  logic [31:0] gated_ahb_hrdata;
  logic [CHAINS-1:0] gated_scan_out;

  // One slave on the bus. Both tops see the gated top's hreadyout, which the
  // check holds equal to the base's.
  logic ahb_hready;
  assign ahb_hready = gated_ahb_hreadyout;

  base_hrb_top #(.NUM_BANKS(NUM_BANKS)) base (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .lane_valid    (lane_valid),
    .lane_ready    (base_lane_ready),
    .lane_key      (lane_key),
    .lane_tag      (lane_tag),
    .rsp_valid     (base_rsp_valid),
    .rsp_lane      (base_rsp_lane),
    .rsp_tag       (base_rsp_tag),
    .rsp_data      (base_rsp_data),
    .miss_valid    (base_miss_valid),
    .miss_ready    (miss_ready),
    .miss_key      (base_miss_key),
    .miss_lane     (base_miss_lane),
    .miss_tag      (base_miss_tag),
    .fill_req_valid(base_fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_key  (base_fill_req_key),
    .fill_req_id   (base_fill_req_id),
    .fill_valid    (fill_valid),
    .fill_ready    (base_fill_ready),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (base_ahb_hreadyout),
    .ahb_hresp     (base_ahb_hresp),
    .ahb_hrdata    (base_ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (base_scan_out)
  );

  hrb_top #(.NUM_BANKS(NUM_BANKS)) gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .lane_valid    (lane_valid),
    .lane_ready    (gated_lane_ready),
    .lane_key      (lane_key),
    .lane_tag      (lane_tag),
    .rsp_valid     (gated_rsp_valid),
    .rsp_lane      (gated_rsp_lane),
    .rsp_tag       (gated_rsp_tag),
    .rsp_data      (gated_rsp_data),
    .miss_valid    (gated_miss_valid),
    .miss_ready    (miss_ready),
    .miss_key      (gated_miss_key),
    .miss_lane     (gated_miss_lane),
    .miss_tag      (gated_miss_tag),
    .fill_req_valid(gated_fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_key  (gated_fill_req_key),
    .fill_req_id   (gated_fill_req_id),
    .fill_valid    (fill_valid),
    .fill_ready    (gated_fill_ready),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (gated_ahb_hreadyout),
    .ahb_hresp     (gated_ahb_hresp),
    .ahb_hrdata    (gated_ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (gated_scan_out)
  );

  // Clocks, the fabric clock at a random phase
  real hclk_phase;

  always #0.5 clk = ~clk;

  initial begin
    hclk_phase = real'($urandom % 1666) / 1000.0;
    #(hclk_phase);
    forever #0.833 hclk = ~hclk;
  end

  // Counters for the progress lines
  longint cycle = 0;
  longint fabric_cycle = 0;
  longint cycle_limit = 40000;
  longint accepted = 0;
  longint hits = 0;
  longint misses = 0;
  longint fill_requests = 0;
  longint fill_returns = 0;
  longint transfers = 0;
  longint transfer_errors = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  longint closed_lane = 0;
  longint closed_launch = 0;
  longint closed_station = 0;
  longint closed_merge = 0;
  longint closed_sampler = 0;
  longint closed_swap = 0;
  longint closed_fill = 0;
  longint closed_csr = 0;
  longint closed_response = 0;
  longint closed_return = 0;
  longint fill_ready_lags = 0;

  // Stop at the first output that differs
  task automatic differ(string name, string base_value, string gated_value, string clock_name, longint clock_cycle);
    $display("gate-equivalence: FAIL at %s cycle %0d (%0t ps): %s differs", clock_name, clock_cycle, $time, name);
    $display("  base  %s", base_value);
    $display("  gated %s", gated_value);
    $display("GATE EQUIVALENCE FAIL");
    $fatal(1);
  endtask

  `define COMPARE_CORE(NAME) \
    if (base_``NAME !== gated_``NAME) differ(`"NAME`", $sformatf("%h", base_``NAME), $sformatf("%h", gated_``NAME), "clk", cycle);

  `define COMPARE_FABRIC(NAME) \
    if (base_``NAME !== gated_``NAME) differ(`"NAME`", $sformatf("%h", base_``NAME), $sformatf("%h", gated_``NAME), "hclk", fabric_cycle);

  task automatic compare_core();
    `COMPARE_CORE(lane_ready)
    `COMPARE_CORE(rsp_valid)
    `COMPARE_CORE(rsp_lane)
    `COMPARE_CORE(rsp_tag)
    `COMPARE_CORE(rsp_data)
    `COMPARE_CORE(miss_valid)
    `COMPARE_CORE(miss_key)
    `COMPARE_CORE(miss_lane)
    `COMPARE_CORE(miss_tag)
    `COMPARE_CORE(fill_req_valid)
    `COMPARE_CORE(fill_req_key)
    `COMPARE_CORE(fill_req_id)
    compare_fill_ready();
    `COMPARE_CORE(scan_out)
  endtask

  // The gated top holds fill_ready low for two more cycles after each core
  // reset, until its east strip's reset hold has passed, so the first two
  // cycles of the base's fill_ready after a low stretch may differ
  int base_fill_ready_run = 0;

  task automatic compare_fill_ready();
    base_fill_ready_run = base_fill_ready ? base_fill_ready_run + 1 : 0;
    if (base_fill_ready && !gated_fill_ready && base_fill_ready_run <= 2) begin
      fill_ready_lags++;
      return;
    end
    `COMPARE_CORE(fill_ready)
  endtask

  task automatic compare_fabric();
    `COMPARE_FABRIC(ahb_hreadyout)
    `COMPARE_FABRIC(ahb_hresp)
    `COMPARE_FABRIC(ahb_hrdata)
  endtask

  // Hash, bank and bucket as software computes them
  function automatic bit [31:0] key_hash(bit [39:0] key);
    bit [31:0] folded;
    folded = key[31:0] ^ {4{key[39:32]}};
    return folded ^ {folded[20:0], folded[31:21]} ^ {folded[8:0], folded[31:9]};
  endfunction

  function automatic int key_bank(bit [39:0] key);
    bit [31:0] product;
    product = 32'(key_hash(key)) & 32'h0000_FFFF;
    product = product * 32'(NUM_BANKS);
    return int'(product >> 16);
  endfunction

  function automatic int key_bucket(bit [39:0] key);
    bit [31:0] hash;
    hash = key_hash(key);
    return int'(hash[21:16]);
  endfunction

  function automatic bit [39:0] random_key();
    return {8'($urandom), 32'($urandom)};
  endfunction

  // Rows installed since the last core reset, and the slots and ways they use
  typedef struct {
    int bank;
    int bucket;
    int way;
    int slot;
  } install_t;

  bit [39:0] resident [$];
  install_t installs [$];
  bit installed [bit [39:0]];
  int next_slot [NUM_BANKS];
  int ways_used [NUM_BANKS][64];

  function automatic void forget_installs();
    resident.delete();
    installs.delete();
    installed.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      next_slot[bank] = 0;
      for (int bucket = 0; bucket < 64; bucket++) ways_used[bank][bucket] = 0;
    end
  endfunction

  // Stimulus settings, changed by the sequence
  int lane_percent = 0;
  int hit_percent = 70;
  int focus_bank = -1;
  int miss_ready_percent = 100;
  int fill_ready_percent = 80;
  int fill_delay_max = 60;
  int stray_fill_percent = 1;
  bit background_reads = 1'b0;

  function automatic bit [39:0] lookup_key();
    bit [39:0] key;
    if (resident.size() > 0 && ($urandom % 100) < hit_percent) begin
      key = resident[$urandom % resident.size()];
      if (focus_bank < 0 || key_bank(key) == focus_bank) return key;
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      key = random_key();
      if (focus_bank < 0 || key_bank(key) == focus_bank) return key;
    end
    return key;
  endfunction

  // Fill returns in flight
  typedef struct {
    bit [1:0] id;
    bit [255:0] data;
    longint due;
  } fill_return_t;

  fill_return_t fill_queue [$];

  // Core-side driver: compare at the falling edge, then drive after the rising one
  bit [LANES-1:0] lane_taken;
  bit [11:0] lane_next_tag [LANES];
  bit fill_request_taken;
  bit fill_return_taken;

  initial begin
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 40000;
    forever begin
      @(negedge clk);
      compare_core();
      lane_taken = lane_valid & gated_lane_ready;
      fill_request_taken = gated_fill_req_valid & fill_req_ready;
      fill_return_taken = fill_valid & gated_fill_ready;
      hits += $countones(gated_rsp_valid);
      misses += $countones(gated_miss_valid & miss_ready);
      accepted += $countones(lane_taken);
      closed_lane += longint'(!gated.lane_gate_enable);
      closed_launch += longint'(!gated.launch_gate_enable);
      closed_station += longint'(!gated.station_gate_enable);
      closed_merge += longint'(!gated.merge_gate_enable);
      closed_sampler += longint'(!gated.sampler_gate_enable);
      closed_swap += longint'(!gated.swap_gate_enable);
      closed_fill += longint'(!gated.fill_gate_enable);
      closed_csr += longint'(!gated.csr_gate_enable);
      closed_response += longint'(!gated.response_gate_enable);
      closed_return += longint'(!gated.return_gate_enable);
      if (fill_request_taken) begin
        fill_requests++;
        fill_queue.push_back('{gated_fill_req_id, {8{$urandom}}, cycle + 2 + longint'($urandom % fill_delay_max)});
      end
      if (fill_return_taken) fill_returns++;

      @(posedge clk);
      cycle++;
      if (cycle % REPORT_CYCLES == 0) report();
      #0.2;

      // Lanes: hold a key until it is taken
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && !lane_taken[lane]) continue;
        if (($urandom % 100) < lane_percent) begin
          lane_valid[lane] = 1'b1;
          lane_key[40*lane +: 40] = lookup_key();
          lane_tag[12*lane +: 12] = lane_next_tag[lane];
          lane_next_tag[lane]++;
        end else begin
          lane_valid[lane] = 1'b0;
        end
      end

      // Miss ports and the fill request handshake
      for (int port = 0; port < 2; port++) miss_ready[port] = ($urandom % 100) < miss_ready_percent;
      fill_req_ready = ($urandom % 100) < fill_ready_percent;

      // Fill returns when due, and now and then one that nothing asked for
      if (!fill_valid || fill_return_taken) begin
        fill_valid = 1'b0;
        if (fill_queue.size() > 0 && fill_queue[0].due <= cycle) begin
          fill_valid = 1'b1;
          fill_id = fill_queue[0].id;
          fill_data = fill_queue[0].data;
          void'(fill_queue.pop_front());
        end else if (($urandom % 1000) < 10 * stray_fill_percent) begin
          fill_valid = 1'b1;
          fill_id = 2'($urandom);
          fill_data = {8{$urandom}};
        end
      end
    end
  end

  // AHB-Lite master on the fabric clock, one transfer at a time
  typedef struct {
    bit write;
    bit [11:0] offset;
    bit [31:0] data;
    bit [2:0] size;
  } transfer_t;

  transfer_t transfer_queue [$];
  bit master_busy = 1'b0;

  always @(negedge hclk) begin
    compare_fabric();
  end

  always @(posedge hclk) begin
    fabric_cycle++;
  end

  task automatic run_transfer(transfer_t transfer);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 32'h4001_0000 | 32'(transfer.offset);
    ahb_hwrite = transfer.write;
    ahb_hsize = transfer.size;
    waits = 0;
    forever begin
      @(posedge hclk);
      waits++;
      if (!hresetn || ahb_hready || waits > 400) break;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!hresetn || waits > 400) return;
    ahb_hwdata = transfer.write ? transfer.data : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      waits++;
      if (!hresetn || waits > 400) break;
      if (gated_ahb_hreadyout) begin
        transfers++;
        transfer_errors += longint'(gated_ahb_hresp);
        break;
      end
    end
  endtask

  // Background reads when the queue is empty: status, list, sampler and
  // read-data registers, and offsets that answer ERROR
  function automatic transfer_t background_read();
    transfer_t transfer;
    transfer.write = 1'b0;
    transfer.data = '0;
    transfer.size = 3'd2;
    case ($urandom % 8)
      0: transfer.offset = STATUS_ADDR;
      1: transfer.offset = SAMPLE_KEY_ADDR + 12'(4 * ($urandom % 32));
      2: transfer.offset = SWAP_KEY_ADDR + 12'(4 * ($urandom % 64));
      3: transfer.offset = MREAD_LO_ADDR;
      4: transfer.offset = MREAD_HI_ADDR;
      5: transfer.offset = 12'h300;
      6: begin
        transfer.offset = CTRL_ADDR;
        transfer.size = 3'd1;
      end
      default: transfer.offset = 12'(4 * ($urandom % 9));
    endcase
    return transfer;
  endfunction

  initial begin : master
    transfer_t transfer;
    forever begin
      if (transfer_queue.size() > 0) begin
        master_busy = 1'b1;
        transfer = transfer_queue.pop_front();
        run_transfer(transfer);
        master_busy = 1'b0;
      end else if (background_reads && ($urandom % 4) == 0) begin
        run_transfer(background_read());
      end else begin
        @(negedge hclk);
      end
    end
  end

  task automatic ahb_write(bit [11:0] offset, bit [31:0] data);
    transfer_queue.push_back('{1'b1, offset, data, 3'd2});
  endtask

  task automatic ahb_read(bit [11:0] offset);
    transfer_queue.push_back('{1'b0, offset, 32'h0, 3'd2});
  endtask

  task automatic ahb_drain(int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (transfer_queue.size() == 0 && !master_busy) return;
      @(posedge clk);
    end
  endtask

  // Progress line
  function automatic string share(longint closed);
    return $sformatf("%0d%%", (cycle == 0) ? 0 : (closed * 100) / cycle);
  endfunction

  task automatic report();
    $display("gate-equivalence: cycle %0d: %0d lookups, %0d hits, %0d misses, %0d fill requests, %0d fill returns taken, %0d transfers (%0d ERROR), resets %0d core %0d fabric",
             cycle, accepted, hits, misses, fill_requests, fill_returns, transfers, transfer_errors, core_resets, fabric_resets);
    $display("gate-equivalence:   gates closed: lane %s, launch %s, stations %s, merge %s, sampler %s, swap %s, fill %s, registers %s, responses %s, returns %s",
             share(closed_lane), share(closed_launch), share(closed_station), share(closed_merge),
             share(closed_sampler), share(closed_swap), share(closed_fill), share(closed_csr),
             share(closed_response), share(closed_return));
    $display("gate-equivalence:   fill_ready cycles held low after a core reset: %0d", fill_ready_lags);
  endtask

  // Resets, asserted and released at a random point within a cycle. The
  // points keep 50 ps clear of the clock's edges, where a flop on a gated
  // clock and one on the free-running clock would race in simulation, and
  // of the falling edge, where the outputs are compared.
  function automatic real core_offset();
    int point;
    point = int'($urandom % 800);
    return (point < 400) ? 0.05 + real'(point) / 1000.0 : 0.15 + real'(point) / 1000.0;
  endfunction

  task automatic core_reset(int length);
    @(posedge clk);
    #(core_offset());
    rst_n = 1'b0;
    core_resets++;
    repeat (length) @(posedge clk);
    #(core_offset());
    rst_n = 1'b1;
    forget_installs();
  endtask

  function automatic real fabric_offset();
    int point;
    point = int'($urandom % 1400);
    return (point < 700) ? 0.05 + real'(point) / 1000.0 : 0.2 + real'(point) / 1000.0;
  endfunction

  task automatic fabric_reset(int length);
    @(posedge hclk);
    #(fabric_offset());
    hresetn = 1'b0;
    fabric_resets++;
    repeat (length) @(posedge hclk);
    #(fabric_offset());
    hresetn = 1'b1;
  endtask

  task automatic wait_lanes_ready(int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (&gated_lane_ready) return;
      @(posedge clk);
    end
  endtask

  // Wait for every root gate to stay closed for a number of cycles, with the
  // lanes and the bus quiet
  task automatic wait_quiet(int limit, int needed);
    int closed_run;
    closed_run = 0;
    for (int waited = 0; waited < limit && closed_run < needed; waited++) begin
      @(negedge clk);
      if (gated.lane_gate_enable || gated.launch_gate_enable || gated.station_gate_enable
          || gated.merge_gate_enable || gated.sampler_gate_enable || gated.swap_gate_enable
          || gated.fill_gate_enable || gated.csr_gate_enable || gated.response_gate_enable
          || gated.return_gate_enable) begin
        closed_run = 0;
      end else begin
        closed_run++;
      end
    end
    if (closed_run < needed) begin
      $display("gate-equivalence: FAIL, a root gate is still open after %0d quiet cycles", limit);
      $display("GATE EQUIVALENCE FAIL");
      $fatal(1);
    end
    $display("gate-equivalence: quiet, every root gate closed for %0d cycles at cycle %0d", needed, cycle);
  endtask

  // Write a swap list of up to count entries, each into a free way and slot
  // of its bucket, and start it
  task automatic swap_list(int count, int only_bank);
    int entries;
    entries = 0;
    for (int attempt = 0; attempt < 64 * count && entries < count; attempt++) begin
      bit [39:0] key;
      int bank;
      int bucket;
      key = random_key();
      bank = key_bank(key);
      bucket = key_bucket(key);
      if (only_bank >= 0 && bank != only_bank) continue;
      if (installed.exists(key) || ways_used[bank][bucket] >= 4 || next_slot[bank] >= 256) continue;
      ahb_write(SWAP_KEY_ADDR + 12'(8 * entries), key[31:0]);
      ahb_write(SWAP_KEY_ADDR + 12'(8 * entries + 4),
                {1'b0, 3'(bank), 2'b00, 2'(ways_used[bank][bucket]), 2'b00, 6'(bucket), 8'(next_slot[bank]), key[39:32]});
      installed[key] = 1'b1;
      resident.push_back(key);
      installs.push_back('{bank, bucket, ways_used[bank][bucket], next_slot[bank]});
      ways_used[bank][bucket]++;
      next_slot[bank]++;
      entries++;
    end
    ahb_write(SWAP_COUNT_ADDR, 32'(entries));
    ahb_write(CTRL_ADDR, 32'h0000_0101);
    ahb_read(STATUS_ADDR);
  endtask

  // Maintenance reads, mostly of installed ways and their count words so
  // that the data is not zero, each waited for through STATUS
  task automatic maintenance_reads(int count);
    install_t target;
    bit kind;
    for (int index = 0; index < count; index++) begin
      kind = 1'($urandom);
      if (installs.size() > 0 && ($urandom % 4) != 0) begin
        target = installs[$urandom % installs.size()];
        if (kind) target.bucket = target.slot / 4;
      end else begin
        target = '{int'($urandom % NUM_BANKS), int'($urandom % 64), int'($urandom % 4), 0};
      end
      ahb_write(MREAD_CMD_ADDR, {14'd0, 2'(target.way), 2'd0, 6'(target.bucket), 3'd0, kind, 1'b0,
                                 3'(target.bank)});
      repeat (2) ahb_read(STATUS_ADDR);
      ahb_read(MREAD_LO_ADDR);
      ahb_read(MREAD_HI_ADDR);
    end
  endtask

  // Lists on one bank, each started as soon as the one before has finished,
  // with fills back quickly, so that the bank's swap pace sets the rate
  task automatic back_to_back_lists(int lists);
    int bank;
    int waited;
    bank = int'($urandom % NUM_BANKS);
    fill_delay_max = 4;
    background_reads = 1'b1;
    lane_percent = 10;
    for (int list = 0; list < lists; list++) begin
      swap_list(2 + $urandom % 3, bank);
      ahb_drain(2000);
      waited = 0;
      while (gated.swap_busy && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
    end
    lane_percent = 0;
    fill_delay_max = 60;
  endtask

  // One hit per bank with quiet cycles between, so each response stands alone
  task automatic lone_lookups();
    lane_percent = 0;
    repeat (20) @(posedge clk);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      focus_bank = bank;
      lane_percent = 100;
      @(posedge clk);
      lane_percent = 0;
      repeat (20 + $urandom % 10) @(posedge clk);
    end
    focus_bank = -1;
  endtask

  // Traffic at a rate for a number of cycles
  task automatic traffic(int percent, int ready_percent, int cycles);
    lane_percent = percent;
    miss_ready_percent = ready_percent;
    repeat (cycles) @(posedge clk);
    lane_percent = 0;
    miss_ready_percent = 100;
  endtask

  // Directed start, then random episodes until the cycle limit
  initial begin : stimulus
    int episode;
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = 1'($urandom);
    $display("gate-equivalence: %0d banks, seed %0d, %0d cycles, fabric clock phase %.3f ns",
             NUM_BANKS, seed_value, cycle_limit, hclk_phase);
    forget_installs();

    // both resets from power-up
    repeat (24) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_lanes_ready(200);

    // registers, then lone lookups that all miss
    ahb_read(ID_ADDR);
    ahb_read(CONFIG_ADDR);
    ahb_write(SAMPLE_INTERVAL_ADDR, 32'd2);
    ahb_write(CTRL_ADDR, 32'h0000_0100);
    ahb_drain(400);
    lone_lookups();

    // a list started in the fill drain, with traffic while it waits
    swap_list(24, -1);
    traffic(20, 100, 1200);
    ahb_drain(2000);
    repeat (400) @(posedge clk);

    // lone hits: one rsp_valid pulse each
    hit_percent = 100;
    lone_lookups();
    hit_percent = 70;

    while (cycle < cycle_limit) begin
      episode = $urandom % 15;
      background_reads = ($urandom % 2) == 1;
      case (episode)
        0: begin
          lane_percent = 0;
          repeat (100 + $urandom % 400) @(posedge clk);
        end
        1: traffic(2, 100, 300 + $urandom % 500);
        2: begin
          hit_percent = 100;
          lone_lookups();
          hit_percent = 70;
        end
        3: traffic(50 + $urandom % 51, 30 + $urandom % 71, 500 + $urandom % 1500);
        4: begin
          swap_list(4 + $urandom % 29, -1);
          traffic(30, 100, 600);
          ahb_drain(3000);
        end
        5: begin
          maintenance_reads(1 + $urandom % 4);
          traffic(10, 100, 200);
          ahb_drain(2000);
        end
        6: begin
          ahb_write(SAMPLE_INTERVAL_ADDR, 32'($urandom % 4));
          ahb_write(CTRL_ADDR, (($urandom % 2) == 1) ? 32'h0000_0102 : 32'h0000_0002);
          ahb_write(CTRL_ADDR, 32'h0000_0100);
          ahb_drain(400);
          traffic(40, 100, 400);
          for (int entry = 0; entry < 16; entry++) ahb_read(SAMPLE_KEY_ADDR + 12'(8 * entry + 4));
          ahb_drain(2000);
        end
        7: traffic(100, 0, 150 + $urandom % 150);
        8: begin
          if (($urandom % 3) == 0) begin
            lane_percent = 0;
            repeat (300) @(posedge clk);
          end else begin
            lane_percent = 60;
            repeat ($urandom % 200) @(posedge clk);
          end
          core_reset(16 + $urandom % 24);
          ahb_read(STATUS_ADDR);
          wait_lanes_ready(200);
          traffic(30, 100, 300);
        end
        9: begin
          background_reads = 1'b1;
          lane_percent = 20;
          maintenance_reads(1);
          repeat ($urandom % 50) @(posedge clk);
          fabric_reset(8 + $urandom % 12);
          ahb_write(SAMPLE_INTERVAL_ADDR, 32'd3);
          repeat (300) @(posedge clk);
          lane_percent = 0;
          ahb_drain(2000);
        end
        10: begin
          lane_percent = 50;
          swap_list(8, -1);
          repeat ($urandom % 400) @(posedge clk);
          fork
            core_reset(16 + $urandom % 16);
            fabric_reset(8 + $urandom % 8);
          join
          ahb_read(STATUS_ADDR);
          wait_lanes_ready(200);
          traffic(30, 100, 300);
          ahb_drain(2000);
        end
        11: begin
          lane_percent = 0;
          maintenance_reads(2 + $urandom % 4);
          ahb_drain(3000);
        end
        12: begin
          hit_percent = 0;
          traffic(2, 10, 400 + $urandom % 400);
          hit_percent = 70;
        end
        13: back_to_back_lists(2 + $urandom % 3);
        default: begin
          background_reads = 1'b1;
          traffic(5, 100, 400);
        end
      endcase
    end

    // let everything settle, then every root gate must close and stay closed
    lane_percent = 0;
    background_reads = 1'b0;
    ahb_drain(2000);
    wait_quiet(3000, 200);
    report();
    if (hits == 0 || misses == 0 || fill_requests == 0 || transfers == 0 || closed_lane == 0 || closed_launch == 0
        || closed_station == 0 || closed_merge == 0 || closed_sampler == 0 || closed_swap == 0 || closed_fill == 0
        || closed_csr == 0 || closed_response == 0 || closed_return == 0) begin
      $display("gate-equivalence: FAIL, the stimulus left a path or a closed gate unexercised");
      $display("GATE EQUIVALENCE FAIL");
      $fatal(1);
    end
    $display("GATE EQUIVALENCE PASS");
    $finish;
  end

endmodule
