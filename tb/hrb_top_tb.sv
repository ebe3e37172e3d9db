// Ortalis-HRB top-level testbench

`timescale 1ns/1ps

module hrb_top_tb;

`ifdef HRB_SIX_BANKS
  localparam int NUM_BANKS = 6;
`else
  localparam int NUM_BANKS = 8;
`endif
  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 5 * NUM_BANKS + 16;
  localparam int LIST_LENGTH = 32;
  localparam real HCLK_PERIOD = 1.666;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  // hresetn release after an hclk edge, ahead of and after its falling edge
  localparam real RELEASE_EARLY = 0.1;
  localparam real RELEASE_LATE = 1.3;
  localparam int FILL_DRAIN = 1024;
  localparam int READY_LIMIT = 80;
  localparam int TOP_MISS_ENTRIES = 4;
  localparam int SHARE_CYCLES = 800;

  // register map
  localparam bit [31:0] AHB_BASE = 32'h4001_0000;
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
  localparam bit [11:0] UNMAPPED_ADDR = 12'hF00;
  localparam bit [31:0] ID_VALUE = 32'h4852_4201;
  localparam bit [31:0] CONFIG_VALUE = {8'd16, 8'd32, 8'd0, 4'd4, 4'(NUM_BANKS)};
  localparam bit [31:0] SWAP_ENTRY_MASK = 32'h733F_FFFF;
  localparam bit [31:0] MREAD_CMD_MASK = 32'h0003_3F17;

  // STATUS fields
  localparam int SWAP_BUSY = 0;
  localparam int DRAIN_BIT = 1;
  localparam int MREAD_BUSY = 2;
  localparam int BANKS_READY = 3;

  // AHB outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  // lane stimulus kinds
  localparam int LANE_IDLE = 0;
  localparam int LANE_RESIDENT = 1;
  localparam int LANE_MIXED = 2;
  localparam int LANE_FIXED = 3;
  localparam int LANE_MISS = 4;
  localparam int LANE_SET = 5;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic [LANES-1:0] lane_valid = '0;
  wire [LANES-1:0] lane_ready;
  logic [40*LANES-1:0] lane_key = '0;
  logic [12*LANES-1:0] lane_tag = '0;
  wire [NUM_BANKS-1:0] rsp_valid;
  wire [3*NUM_BANKS-1:0] rsp_lane;
  wire [12*NUM_BANKS-1:0] rsp_tag;
  wire [256*NUM_BANKS-1:0] rsp_data;
  wire [1:0] miss_valid;
  logic [1:0] miss_ready = '0;
  wire [79:0] miss_key;
  wire [5:0] miss_lane;
  wire [23:0] miss_tag;
  wire fill_req_valid;
  logic fill_req_ready = 1'b0;
  wire [39:0] fill_req_key;
  wire [1:0] fill_req_id;
  logic fill_valid = 1'b0;
  wire fill_ready;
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
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // One slave on the bus. A run can add a default slave, which answers every
  // data phase that is not this slave's with a zero-wait OKAY, so that
  // ahb_hready can be high while this slave holds ahb_hreadyout low.
  bit default_slave = 1'b0;
  logic slave_data_phase = 1'b0;

  always @(posedge hclk)
    if (!hresetn) slave_data_phase <= 1'b0;
    else if (ahb_hready) slave_data_phase <= ahb_hsel;

  assign ahb_hready = (default_slave && !slave_data_phase) ? 1'b1 : ahb_hreadyout;

`ifdef HRB_SIX_BANKS
  hrb_top #(.NUM_BANKS(6)) dut (
`else
  hrb_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_key(lane_key),
    .lane_tag(lane_tag),
    .rsp_valid(rsp_valid),
    .rsp_lane(rsp_lane),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_key(miss_key),
    .miss_lane(miss_lane),
    .miss_tag(miss_tag),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_key(fill_req_key),
    .fill_req_id(fill_req_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start hclk off the clk grid, so the two clocks slide past each other as unrelated clocks do.
  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;
  longint hcycle = 0;
  longint watchdog_limit = 100000;
  int errors = 0;
  string test = "basic";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR: watchdog expired at cycle %0d in test %s", cycle, test);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // hash, bank and bucket as software computes them
  function automatic bit [31:0] key_hash(bit [39:0] key);
    bit [31:0] t;
    t = key[31:0] ^ {4{key[39:32]}};
    return t ^ {t[20:0], t[31:21]} ^ {t[8:0], t[31:9]};
  endfunction

  function automatic int key_bank(bit [39:0] key);
    bit [31:0] h;
    bit [31:0] product;
    h = key_hash(key);
    product = 32'(h[15:0]) * 32'(NUM_BANKS);
    return int'(product >> 16);
  endfunction

  function automatic int key_bucket(bit [39:0] key);
    bit [31:0] h;
    h = key_hash(key);
    return int'(h[21:16]);
  endfunction

  // reference state of the remap tables, rows and hit counts
  typedef struct packed {
    bit valid;
    bit [7:0] slot;
    bit [39:0] key;
  } way_t;

  way_t remap [NUM_BANKS][64][4];
  bit [255:0] row_store [NUM_BANKS][256];
  int hit_count [NUM_BANKS][256];
  bit count_known [NUM_BANKS][256];
  bit [39:0] resident_keys [$];
  bit used_keys [bit [39:0]];

  // keys that a swap list touches, and the rows each may return meanwhile
  bit unsettled [bit [39:0]];
  longint settled_at [bit [39:0]];
  bit [255:0] old_row [bit [39:0]];
  bit [255:0] new_row [bit [39:0]];
  int old_slot [bit [39:0]];
  int new_slot [bit [39:0]];
  bit validated [NUM_BANKS][256];

  function automatic int find_slot(bit [39:0] key);
    int bank;
    int bucket;
    bank = key_bank(key);
    bucket = key_bucket(key);
    for (int way = 0; way < 4; way++)
      if (remap[bank][bucket][way].valid && remap[bank][bucket][way].key == key) return int'(remap[bank][bucket][way].slot);
    return -1;
  endfunction

  function automatic void rebuild_resident();
    way_t entry;
    resident_keys.delete();
    for (int index = 0; index < 256 * NUM_BANKS; index++) begin
      entry = remap[index / 256][(index / 4) % 64][index % 4];
      if (entry.valid) resident_keys.push_back(entry.key);
    end
  endfunction

  function automatic void bump(int bank, int slot);
    if (hit_count[bank][slot] < 65535) hit_count[bank][slot]++;
  endfunction

  // lookups in flight
  typedef struct {
    bit [39:0] key;
    int bank;
    int lane;
    longint seq;
    longint accepted;
  } lookup_t;

  typedef struct {
    bit [39:0] key;
    int lane;
    longint seq;
    bit hit;
  } outcome_t;

  lookup_t pending [int];
  longint lane_seq [LANES];
  bit lane_taken [LANES];
  longint last_hit_seq [NUM_BANKS][LANES];
  longint last_miss_seq [NUM_BANKS][LANES];
  longint accepted_total = 0;
  longint hits_total = 0;
  longint misses_total = 0;
  int rsp_pulses [NUM_BANKS];
  int last_latency = 0;
  bit [39:0] traced [bit [39:0]];
  outcome_t trace_log [$];

  function automatic bit in_flux(lookup_t lookup);
    if (unsettled.exists(lookup.key)) return 1'b1;
    return settled_at.exists(lookup.key) && settled_at[lookup.key] >= lookup.accepted;
  endfunction

  function automatic void judge_hit(lookup_t lookup, bit [255:0] data);
    int slot;
    bit old_match;
    bit new_match;
    if (in_flux(lookup)) begin
      old_match = old_row.exists(lookup.key) && old_row[lookup.key] == data;
      new_match = new_row.exists(lookup.key) && new_row[lookup.key] == data;
      if (!old_match && !new_match) begin
        fail($sformatf("key %010h under swap returned a row that is neither its old nor its new one (%016h...)", lookup.key, data[255:192]));
        return;
      end
      if (new_match && old_match) count_known[lookup.bank][new_slot[lookup.key]] = 1'b0;
      else if (new_match) bump(lookup.bank, new_slot[lookup.key]);
      if (old_match && !validated[lookup.bank][old_slot[lookup.key]]) count_known[lookup.bank][old_slot[lookup.key]] = 1'b0;
      return;
    end
    slot = find_slot(lookup.key);
    if (slot < 0) fail($sformatf("key %010h hit on bank %0d, but it is not resident", lookup.key, lookup.bank));
    else if (row_store[lookup.bank][slot] != data)
      fail($sformatf("key %010h returned row %016h..., expected slot %0d row %016h...", lookup.key, data[255:192], slot,
                     row_store[lookup.bank][slot][255:192]));
    else bump(lookup.bank, slot);
  endfunction

  function automatic void judge_miss(lookup_t lookup);
    if (in_flux(lookup)) return;
    if (find_slot(lookup.key) >= 0) fail($sformatf("key %010h missed, but it is resident in bank %0d", lookup.key, lookup.bank));
  endfunction

  function automatic void take_response(int bank, int lane, int tag, bit [255:0] data, bit tolerate);
    int id;
    lookup_t lookup;
    id = lane * 4096 + tag;
    if (!pending.exists(id)) begin
      if (!tolerate) fail($sformatf("bank %0d returned lane %0d tag %03h, which has no lookup outstanding", bank, lane, tag));
      return;
    end
    lookup = pending[id];
    pending.delete(id);
    hits_total++;
    if (lookup.bank != bank) fail($sformatf("key %010h of bank %0d answered on bank %0d's port", lookup.key, lookup.bank, bank));
    if (lookup.seq <= last_hit_seq[bank][lane]) fail($sformatf("bank %0d reordered two hits of lane %0d", bank, lane));
    last_hit_seq[bank][lane] = lookup.seq;
    last_latency = int'(cycle - lookup.accepted - 1);
    if (traced.exists(lookup.key)) trace_log.push_back('{lookup.key, lane, lookup.seq, 1'b1});
    judge_hit(lookup, data);
  endfunction

  function automatic void take_miss(int port, bit [39:0] key, int lane, int tag, bit tolerate);
    int id;
    lookup_t lookup;
    id = lane * 4096 + tag;
    if (!pending.exists(id)) begin
      if (!tolerate) fail($sformatf("miss port %0d gave lane %0d tag %03h, which has no lookup outstanding", port, lane, tag));
      return;
    end
    lookup = pending[id];
    pending.delete(id);
    misses_total++;
    if (lookup.key != key) fail($sformatf("miss port %0d gave key %010h for lane %0d tag %03h, which looked up %010h", port, key, lane, tag, lookup.key));
    if (lookup.seq <= last_miss_seq[lookup.bank][lane]) fail($sformatf("a miss of bank %0d lane %0d overtook an earlier one", lookup.bank, lane));
    last_miss_seq[lookup.bank][lane] = lookup.seq;
    if (traced.exists(lookup.key)) trace_log.push_back('{lookup.key, lane, lookup.seq, 1'b0});
    judge_miss(lookup);
  endfunction

  // fill port model
  typedef struct {
    bit [39:0] key;
    int bank;
    int bucket;
    int way;
    int slot;
    bit [255:0] row;
    int delay;
  } entry_t;

  typedef struct {
    int id;
    bit [255:0] data;
    longint due;
    longint requested;
    bit stale;
  } fill_return_t;

  entry_t fill_expect [$];
  int fill_index = 0;
  longint fill_request_at [LIST_LENGTH];
  bit fill_outstanding [4];
  fill_return_t fill_returns [$];
  fill_return_t fill_current;
  bit fill_taken = 1'b0;
  longint fill_requests = 0;
  longint fill_stale_returned = 0;

  function automatic int fills_outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 4; id++) count += int'(fill_outstanding[id]);
    return count;
  endfunction

  // miss sampler model
  bit sampler_on = 1'b0;
  int sampler_interval = 16;
  int sampler_counter = 15;
  bit [39:0] sampler_key [16];
  bit sampler_valid [16];
  int sampler_count [16];
  int sampler_pointer = 0;

  function automatic void sampler_restart();
    sampler_counter = sampler_interval == 0 ? 0 : sampler_interval - 1;
  endfunction

  function automatic void sampler_clear();
    for (int j = 0; j < 16; j++) begin
      sampler_valid[j] = 1'b0;
      sampler_key[j] = '0;
      sampler_count[j] = 0;
    end
    sampler_pointer = 0;
    sampler_restart();
  endfunction

  function automatic void sampler_take(bit [39:0] key);
    int free;
    free = -1;
    for (int j = 0; j < 16; j++)
      if (sampler_valid[j] && sampler_key[j] == key) begin
        if (sampler_count[j] < 65535) sampler_count[j]++;
        return;
      end
    for (int j = 15; j >= 0; j--) if (!sampler_valid[j]) free = j;
    if (free < 0) begin
      free = sampler_pointer;
      sampler_pointer = (sampler_pointer + 1) % 16;
    end
    sampler_valid[free] = 1'b1;
    sampler_key[free] = key;
    sampler_count[free] = 1;
  endfunction

  function automatic void sampler_miss_cycle(bit [39:0] key);
    if (sampler_counter == 0) begin
      sampler_take(key);
      sampler_restart();
    end else sampler_counter--;
  endfunction

  // stimulus settings
  int lane_mode [LANES];
  int lane_load = 100;
  int hit_pct = 50;
  bit [39:0] lane_fixed [LANES];
  int lane_bank [LANES];
  bit [39:0] lane_queue [LANES][$];
  bit [39:0] key_set [$];
  int hot_bank = -1;
  bit [39:0] hot_keys [$];
  int miss_ready_pct [2];
  int fill_req_ready_pct = 100;
  int list_fill_delay = 20;

  // shadow of the core-domain registers that the bench writes
  bit [31:0] ctrl_shadow = 32'h0;

  // core reset tracking
  bit judge_core = 1'b0;
  bit judge_fabric = 1'b0;
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  longint release_cycle = 0;
  bit ready_awaited = 1'b0;
  longint core_resets = 0;
  bit list_running = 1'b0;

  function automatic void clear_reference();
    for (int index = 0; index < 256 * NUM_BANKS; index++) begin
      remap[index / 256][(index / 4) % 64][index % 4] = '0;
      hit_count[index / 256][index % 256] = 0;
      count_known[index / 256][index % 256] = 1'b1;
      validated[index / 256][index % 256] = 1'b0;
    end
    resident_keys.delete();
    unsettled.delete();
    settled_at.delete();
  endfunction

  // The table is swept on every core reset, and lookups accepted prior it may vanish.
  function automatic void forget_core_state();
    pending.delete();
    clear_reference();
    fill_expect.delete();
    for (int id = 0; id < 4; id++) fill_outstanding[id] = 1'b0;
    foreach (fill_returns[j]) fill_returns[j].stale = 1'b1;
    fill_current.stale = 1'b1;
    sampler_on = 1'b0;
    sampler_interval = 16;
    sampler_clear();
    ctrl_shadow = 32'h0;
    list_running = 1'b0;
    core_resets++;
  endfunction

  // core-domain monitor
  bit miss_waiting [2];
  bit [54:0] miss_held [2];
  bit fill_req_waiting = 1'b0;
  bit [41:0] fill_req_held = '0;

  always @(posedge clk) begin : core_monitor
    bit in_reset;
    bit first_edge;
    int fill_ready_edge;
    int id;
    int order;
    lookup_t lookup;
    entry_t entry;
    in_reset = !rst_n;
    first_edge = in_reset && core_reset_edges == 0;

    // In test mode the core leaves reset at the release itself, two edges sooner.
    fill_ready_edge = scan_mode ? 2 : 4;
    cycle <= cycle + 1;
    if (!in_reset && core_reset_edges != 0) begin
      release_cycle = cycle;
      ready_awaited = 1'b1;
    end
    if (ready_awaited && !in_reset && (lane_ready != '0 || cycle > release_cycle + READY_LIMIT)) begin
      if (cycle > release_cycle + READY_LIMIT) fail($sformatf("lane_ready still low %0d cycles after the core reset ended", READY_LIMIT));
      ready_awaited = 1'b0;
    end

    // port rules in reset
    if (judge_core) begin
      if (in_reset && lane_ready != '0) fail($sformatf("lane_ready %02h while rst_n is asserted", lane_ready));
      if (in_reset && fill_ready) fail("fill_ready high while rst_n is asserted");
      if (in_reset && !first_edge && (rsp_valid != '0 || miss_valid != '0 || fill_req_valid))
        fail("rsp_valid, miss_valid or fill_req_valid high after the first edge in reset");
      if (!in_reset && cycle >= release_cycle + fill_ready_edge && !fill_ready) fail("fill_ready low out of reset");
      if (!in_reset && cycle < release_cycle + fill_ready_edge && fill_ready)
        fail($sformatf("fill_ready high %0d edges after rst_n was released, before edge %0d", cycle - release_cycle, fill_ready_edge));
    end

    if (judge_core && (!in_reset || first_edge)) begin
      // hits
      for (int bank = 0; bank < NUM_BANKS; bank++)
        if (rsp_valid[bank]) begin
          rsp_pulses[bank]++;
          take_response(bank, int'(rsp_lane[3*bank +: 3]), int'(rsp_tag[12*bank +: 12]), rsp_data[256*bank +: 256], first_edge);
        end

      // misses and their hold rule
      for (int port = 0; port < 2; port++) begin
        if (miss_waiting[port] && !first_edge && (!miss_valid[port] ||
            miss_held[port] != {miss_key[40*port +: 40], miss_lane[3*port +: 3], miss_tag[12*port +: 12]}))
          fail($sformatf("miss port %0d dropped or changed its miss before miss_ready", port));
        miss_waiting[port] = miss_valid[port] && !miss_ready[port] && !in_reset;
        miss_held[port] = {miss_key[40*port +: 40], miss_lane[3*port +: 3], miss_tag[12*port +: 12]};
      end

      // Two misses that leave in one cycle are taken in acceptance order, since neither overtook the other.
      order = 0;
      if ((miss_valid & miss_ready) == 2'b11 && miss_lane[2:0] == miss_lane[5:3]) begin
        id = int'(miss_lane[2:0]) * 4096 + int'(miss_tag[11:0]);
        if (pending.exists(id) && pending.exists(int'(miss_lane[5:3]) * 4096 + int'(miss_tag[23:12])) &&
            pending[id].seq > pending[int'(miss_lane[5:3]) * 4096 + int'(miss_tag[23:12])].seq) order = 1;
      end
      for (int turn = 0; turn < 2; turn++) begin
        int port;
        port = turn ^ order;
        if (miss_valid[port] && miss_ready[port])
          take_miss(port, miss_key[40*port +: 40], int'(miss_lane[3*port +: 3]), int'(miss_tag[12*port +: 12]), first_edge);
      end

      // sampler model
      if (sampler_on && !in_reset && (miss_valid & miss_ready) != 2'b00)
        sampler_miss_cycle((miss_valid[0] && miss_ready[0]) ? miss_key[39:0] : miss_key[79:40]);

      // fill returns
      if (fill_valid && fill_ready) begin
        fill_taken = 1'b1;
        if (fill_current.stale) fill_stale_returned++;
        else fill_outstanding[fill_current.id] = 1'b0;
      end

      // fill requests
      if (fill_req_waiting && !first_edge && (!fill_req_valid || fill_req_held != {fill_req_key, fill_req_id}))
        fail("fill_req_valid dropped or the request changed before fill_req_ready");
      if (fill_req_valid && fill_req_ready && !in_reset) begin
        fill_requests++;
        if (cycle < release_cycle + FILL_DRAIN)
          fail($sformatf("fill request %0d cycles after the core reset ended, inside FILL_DRAIN", cycle - release_cycle));
        if (fill_expect.size() == 0) fail($sformatf("unexpected fill request for key %010h", fill_req_key));
        else begin
          entry = fill_expect.pop_front();
          if (fill_req_key != entry.key) fail($sformatf("fill request for key %010h, list entry %0d holds %010h", fill_req_key, fill_index, entry.key));
          if (int'(fill_req_id) != fill_index % 4) fail($sformatf("fill request of entry %0d has ID %0d", fill_index, fill_req_id));
          if (fill_outstanding[fill_req_id]) fail($sformatf("fill ID %0d reused while its row is outstanding", fill_req_id));
          if (fills_outstanding() >= 4) fail("a fifth fill request while four are outstanding");
          fill_outstanding[fill_req_id] = 1'b1;
          fill_request_at[fill_index % LIST_LENGTH] = cycle;
          fill_returns.push_back('{int'(fill_req_id), entry.row, cycle + longint'(entry.delay), cycle, 1'b0});
          fill_index++;
        end
      end
      fill_req_waiting = fill_req_valid && !fill_req_ready && !in_reset;
      fill_req_held = {fill_req_key, fill_req_id};

      // lane handshakes
      for (int lane = 0; lane < LANES; lane++)
        if (lane_valid[lane] && lane_ready[lane] && !in_reset) begin
          lookup.key = lane_key[40*lane +: 40];
          lookup.bank = key_bank(lookup.key);
          lookup.lane = lane;
          lookup.seq = lane_seq[lane];
          lookup.accepted = cycle;
          id = lane * 4096 + int'(lane_tag[12*lane +: 12]);
          if (pending.exists(id)) fail($sformatf("lane %0d tag %03h is still outstanding after 4096 lookups", lane, lane_tag[12*lane +: 12]));
          pending[id] = lookup;
          lane_seq[lane]++;
          lane_taken[lane] = 1'b1;
          accepted_total++;
        end
    end

    // Judge the ports from the fourth edge of the first reset, once it has acted from any start state.
    if (first_edge) forget_core_state();
    if (in_reset && core_reset_edges >= 2) judge_core = 1'b1;
    if (in_reset) core_reset_edges++;
    else core_reset_edges = 0;
  end

  // fabric-domain monitor
  always @(posedge hclk) begin : fabric_monitor
    hcycle <= hcycle + 1;
    if (!hresetn) begin
      if (judge_fabric && fabric_reset_edges > 0 && (!ahb_hreadyout || ahb_hresp))
        fail("ahb_hreadyout low or ahb_hresp ERROR while hresetn is asserted");
      if (fabric_reset_edges >= 2) judge_fabric = 1'b1;
      fabric_reset_edges++;
    end else fabric_reset_edges = 0;
  end

  // key generation
  function automatic bit [39:0] random_key();
    return {8'($urandom), 32'($urandom)};
  endfunction

  function automatic bit [255:0] random_row();
    bit [255:0] row;
    for (int part = 0; part < 8; part++) row[32*part +: 32] = $urandom;
    return row;
  endfunction

  // Draw keys until one lands in the wanted bank and bucket; -1 takes any.
  function automatic bit [39:0] fresh_key(int bank, int bucket);
    bit [39:0] key;
    do key = random_key();
    while ((bank >= 0 && key_bank(key) != bank) || (bucket >= 0 && key_bucket(key) != bucket) || used_keys.exists(key));
    used_keys[key] = 1'b1;
    return key;
  endfunction

  function automatic bit [39:0] next_key(int lane);
    case (lane_mode[lane])
      LANE_RESIDENT: if (resident_keys.size() != 0) return resident_keys[$urandom_range(resident_keys.size() - 1)];
      LANE_MIXED: begin
        if (hot_bank >= 0 && $urandom_range(1) == 0) return int'($urandom_range(99)) < hit_pct ? hot_keys[$urandom_range(hot_keys.size() - 1)] : fresh_key(hot_bank, -1);
        if (resident_keys.size() != 0 && int'($urandom_range(99)) < hit_pct) return resident_keys[$urandom_range(resident_keys.size() - 1)];
      end
      LANE_FIXED: return lane_fixed[lane];
      LANE_SET: if (key_set.size() != 0) return key_set[$urandom_range(key_set.size() - 1)];
      default: ;
    endcase
    if (lane_mode[lane] == LANE_MISS && lane_bank[lane] >= 0) return fresh_key(lane_bank[lane], -1);
    return random_key();
  endfunction

  // lane drivers
  always @(negedge clk) begin : lane_driver
    for (int lane = 0; lane < LANES; lane++) begin
      if (!(lane_valid[lane] && !lane_taken[lane])) begin
        lane_taken[lane] = 1'b0;
        if (lane_queue[lane].size() != 0) begin
          lane_valid[lane] = 1'b1;
          lane_key[40*lane +: 40] = lane_queue[lane].pop_front();
        end else if (lane_mode[lane] != LANE_IDLE && int'($urandom_range(99)) < lane_load) begin
          lane_valid[lane] = 1'b1;
          lane_key[40*lane +: 40] = next_key(lane);
        end else lane_valid[lane] = 1'b0;
        lane_tag[12*lane +: 12] = lane_seq[lane][11:0];
      end
    end
  end

  // miss and fill port drivers
  always @(negedge clk) begin : port_driver
    int pick;
    for (int port = 0; port < 2; port++)
      miss_ready[port] = miss_ready_pct[port] >= 100 ? 1'b1 : int'($urandom_range(99)) < miss_ready_pct[port];
    fill_req_ready = fill_req_ready_pct >= 100 ? 1'b1 : int'($urandom_range(99)) < fill_req_ready_pct;
    if (fill_valid && fill_taken) fill_valid = 1'b0;
    fill_taken = 1'b0;
    if (!fill_valid) begin
      pick = -1;
      foreach (fill_returns[j])
        if (fill_returns[j].due <= cycle && (pick < 0 || fill_returns[j].due < fill_returns[pick].due)) pick = j;
      if (pick >= 0) begin
        fill_current = fill_returns[pick];
        fill_returns.delete(pick);
        fill_valid = 1'b1;
        fill_id = 2'(fill_current.id);
        fill_data = fill_current.data;
      end
    end
  end

  // AHB-Lite master
  event ahb_address_taken;
  int ahb_data_cycles = 0;

  task automatic ahb_master_transfer(input bit write, input bit [11:0] offset, input bit [31:0] wdata, input bit [2:0] size,
                                     output bit [31:0] rdata, output int response);
    int waits;
    bit error_first;
    response = TIMEOUT;
    rdata = '0;
    waits = 0;
    error_first = 1'b0;

    // address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = AHB_BASE | 32'(offset);
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response = ABORTED;
        break;
      end
      if (ahb_hready) break;
      if (++waits > 400) begin
        fail($sformatf("AHB address phase of %03h never taken", offset));
        break;
      end
    end
    if (response == ABORTED || waits > 400) begin
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      return;
    end
    -> ahb_address_taken;

    // data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      waits++;
      if (!hresetn) begin
        response = ABORTED;
        break;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first) fail($sformatf("AHB ERROR on %03h without its first cycle", offset));
        if (!ahb_hresp && error_first) fail($sformatf("AHB ERROR on %03h began but ended OKAY", offset));
        response = ahb_hresp ? ERROR : OKAY;
        rdata = ahb_hrdata;
        break;
      end
      error_first = ahb_hresp;
      if (waits > 400) begin
        fail($sformatf("AHB data phase of %03h never ended", offset));
        break;
      end
    end
    ahb_data_cycles = waits;
  endtask

  // One process runs every transfer; Verilator inlines each call of a task, and the transfer task is large.
  bit ahb_busy = 1'b0;
  bit ahb_request_write = 1'b0;
  bit [11:0] ahb_request_offset = '0;
  bit [31:0] ahb_request_data = '0;
  bit [2:0] ahb_request_size = 3'd2;
  bit [31:0] ahb_reply_data = '0;
  int ahb_reply = OKAY;

  initial begin : ahb_master
    forever begin
      wait (ahb_busy);
      ahb_master_transfer(ahb_request_write, ahb_request_offset, ahb_request_data, ahb_request_size, ahb_reply_data, ahb_reply);
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write, input bit [11:0] offset, input bit [31:0] wdata, input bit [2:0] size,
                              output bit [31:0] rdata, output int response);
    wait (!ahb_busy);
    ahb_request_write = write;
    ahb_request_offset = offset;
    ahb_request_data = wdata;
    ahb_request_size = size;
    ahb_busy = 1'b1;
    wait (!ahb_busy);
    rdata = ahb_reply_data;
    response = ahb_reply;
  endtask

  task automatic ahb_write(bit [11:0] offset, bit [31:0] data);
    bit [31:0] ignored;
    int response;
    ahb_transfer(1'b1, offset, data, 3'd2, ignored, response);
    if (response != OKAY) fail($sformatf("write of %08h to %03h ended with outcome %0d", data, offset, response));
  endtask

  task automatic ahb_read(bit [11:0] offset, output bit [31:0] data);
    int response;
    ahb_transfer(1'b0, offset, 32'h0, 3'd2, data, response);
    if (response != OKAY) fail($sformatf("read of %03h ended with outcome %0d", offset, response));
  endtask

  task automatic ahb_expect(bit [11:0] offset, bit [31:0] expected, string name);
    bit [31:0] value;
    ahb_read(offset, value);
    if (value != expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic ahb_expect_error(bit write, bit [11:0] offset, bit [2:0] size, string what);
    bit [31:0] ignored;
    int response;
    ahb_transfer(write, offset, 32'h0000_0077, size, ignored, response);
    if (response != ERROR) fail($sformatf("%s ended with outcome %0d, expected ERROR", what, response));
  endtask

  task automatic read_status(output bit [31:0] status);
    ahb_read(STATUS_ADDR, status);
  endtask

  task automatic write_ctrl(bit [31:0] value);
    ahb_write(CTRL_ADDR, value);
    ctrl_shadow = value & 32'h100;
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lanes_ready();
    int waited;
    waited = 0;
    while (lane_ready != '1) begin
      @(posedge clk);
      if (++waited > 4 * READY_LIMIT) begin
        fail($sformatf("lane_ready %02h long after reset", lane_ready));
        return;
      end
    end
  endtask

  task automatic lanes_stop(int limit);
    int waited;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = LANE_IDLE;
      lane_queue[lane].delete();
    end
    waited = 0;
    while (lane_valid != '0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("lanes %02h never accepted their last keys", lane_valid));
        return;
      end
    end
  endtask

  function automatic int queued_keys();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) count += lane_queue[lane].size();
    return count;
  endfunction

  task automatic wait_answers(int limit);
    int waited;
    waited = 0;
    while (pending.size() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        foreach (pending[id]) begin
          fail($sformatf("lane %0d tag %03h key %010h (bank %0d), accepted at cycle %0d, was never answered",
                         pending[id].lane, id % 4096, pending[id].key, pending[id].bank, pending[id].accepted));
          break;
        end
        pending.delete();
        return;
      end
    end
  endtask

  // Wait until every queued key has been offered, taken and answered.
  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (lane_valid != '0 || pending.size() != 0 || queued_keys() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        wait_answers(0);
        fail($sformatf("lanes %02h still busy after %0d cycles", lane_valid, limit));
        return;
      end
    end
  endtask

  task automatic drain();
    miss_ready_pct[0] = 100;
    miss_ready_pct[1] = 100;
    lanes_stop(3000);
    wait_answers(3000);
  endtask

  task automatic set_lanes(int mode, int load);
    lane_load = load;
    for (int lane = 0; lane < LANES; lane++) lane_mode[lane] = mode;
  endtask

  // resets
  task automatic power_on_reset();
    $display("[%0.1f ns] %s: both resets", $realtime, test);
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_lanes_ready();
  endtask

  // Assert rst_n just after an edge for exactly the minimum length.
  task automatic pulse_core_reset();
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    #0.01;
    if (lane_ready != '0) fail("lane_ready did not fall as rst_n was asserted");
    if (fill_ready) fail("fill_ready did not fall as rst_n was asserted");
    #(CORE_RESET_CYCLES * clk_period - 0.01);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    #(FABRIC_RESET_CYCLES * HCLK_PERIOD);
    hresetn = 1'b1;
  endtask

  // swap lists
  entry_t list_q [$];
  way_t plan_remap [NUM_BANKS][64][4];
  bit plan_slot_used [NUM_BANKS][256];

  function automatic void plan_sync();
    way_t entry;
    list_q.delete();
    for (int index = 0; index < 256 * NUM_BANKS; index++) plan_slot_used[index / 256][index % 256] = 1'b0;
    for (int index = 0; index < 256 * NUM_BANKS; index++) begin
      entry = remap[index / 256][(index / 4) % 64][index % 4];
      plan_remap[index / 256][(index / 4) % 64][index % 4] = entry;
      if (entry.valid) plan_slot_used[index / 256][entry.slot] = 1'b1;
    end
  endfunction

  function automatic void plan_add(entry_t entry);
    way_t old;
    old = plan_remap[entry.bank][entry.bucket][entry.way];
    if (old.valid) plan_slot_used[entry.bank][old.slot] = 1'b0;
    plan_remap[entry.bank][entry.bucket][entry.way] = '{1'b1, 8'(entry.slot), entry.key};
    plan_slot_used[entry.bank][entry.slot] = 1'b1;
    list_q.push_back(entry);
  endfunction

  function automatic int free_slot(int bank);
    int first;
    first = $urandom_range(255);
    for (int step = 0; step < 256; step++)
      if (!plan_slot_used[bank][(first + step) % 256]) return (first + step) % 256;
    return -1;
  endfunction

  function automatic int free_way(int bank, int bucket);
    for (int way = 0; way < 4; way++) if (!plan_remap[bank][bucket][way].valid) return way;
    return -1;
  endfunction

  function automatic entry_t make_entry(bit [39:0] key, int bank, int bucket, int way, int slot);
    entry_t entry;
    entry.key = key;
    entry.bank = bank;
    entry.bucket = bucket;
    entry.way = way;
    entry.slot = slot;
    entry.row = random_row();
    entry.delay = list_fill_delay;
    return entry;
  endfunction

  // Install a fresh key of the bank into a free way and slot, or at the given ones.
  function automatic entry_t plan_install(int bank, int bucket, int slot);
    bit [39:0] key;
    int way;
    entry_t entry;
    do begin
      key = fresh_key(bank, bucket);
      way = free_way(bank, key_bucket(key));
    end while (way < 0);
    entry = make_entry(key, bank, key_bucket(key), way, slot >= 0 ? slot : free_slot(bank));
    plan_add(entry);
    return entry;
  endfunction

  // Replace the key of a way with a fresh key of the same bucket, in its own slot or a free one.
  function automatic entry_t plan_replace(int bank, int bucket, int way, bit own_slot);
    entry_t entry;
    int slot;
    slot = own_slot ? int'(plan_remap[bank][bucket][way].slot) : free_slot(bank);
    entry = make_entry(fresh_key(bank, bucket), bank, bucket, way, slot);
    plan_add(entry);
    return entry;
  endfunction

  bit touched [bit [39:0]];

  function automatic void flux_touch(bit [39:0] key);
    int slot;
    if (touched.exists(key)) return;
    touched[key] = 1'b1;
    unsettled[key] = 1'b1;
    old_row.delete(key);
    new_row.delete(key);
    slot = find_slot(key);
    if (slot >= 0) begin
      old_row[key] = row_store[key_bank(key)][slot];
      old_slot[key] = slot;
    end
  endfunction

  // Mark what the list touches prior it starts, so racing lookups are judged leniently.
  function automatic void mark_flux();
    way_t changed [int];
    way_t old;
    entry_t entry;
    int index;
    touched.delete();
    for (int index = 0; index < 256 * NUM_BANKS; index++) validated[index / 256][index % 256] = 1'b0;
    foreach (list_q[i]) begin
      entry = list_q[i];
      if (entry.bank >= NUM_BANKS) continue;
      index = 256 * entry.bank + 4 * entry.bucket + entry.way;
      old = changed.exists(index) ? changed[index] : remap[entry.bank][entry.bucket][entry.way];
      if (old.valid) flux_touch(old.key);
      flux_touch(entry.key);
      new_row[entry.key] = entry.row;
      new_slot[entry.key] = entry.slot;
      validated[entry.bank][entry.slot] = 1'b1;
      hit_count[entry.bank][entry.slot] = 0;
      count_known[entry.bank][entry.slot] = 1'b1;
      changed[index] = '{1'b1, 8'(entry.slot), entry.key};
    end
  endfunction

  function automatic void list_commit();
    entry_t entry;
    foreach (list_q[i]) begin
      entry = list_q[i];
      if (entry.bank >= NUM_BANKS) continue;
      remap[entry.bank][entry.bucket][entry.way] = '{1'b1, 8'(entry.slot), entry.key};
      row_store[entry.bank][entry.slot] = entry.row;
    end
    foreach (unsettled[key]) settled_at[key] = cycle;
    unsettled.delete();
    rebuild_resident();
    list_running = 1'b0;
  endfunction

  function automatic bit [31:0] entry_word(entry_t entry);
    return {1'b0, 3'(entry.bank), 2'b0, 2'(entry.way), 2'b0, 6'(entry.bucket), 8'(entry.slot), entry.key[39:32]};
  endfunction

  task automatic list_launch();
    entry_t entry;
    foreach (list_q[i]) begin
      entry = list_q[i];
      ahb_write(SWAP_KEY_ADDR + 12'(8 * i), entry.key[31:0]);
      ahb_write(SWAP_KEY_ADDR + 12'(8 * i + 4), entry_word(entry));
    end
    ahb_write(SWAP_COUNT_ADDR, 32'(list_q.size()));
    mark_flux();
    fill_expect = list_q;
    fill_index = 0;
    list_running = 1'b1;
    write_ctrl(ctrl_shadow | 32'h1);
  endtask

  longint list_finished_cycle = 0;

  // Poll STATUS until the list is done; the first poll must see it busy.
  task automatic list_finish(int limit, bit expect_busy);
    bit [31:0] status;
    longint start;
    int polls;
    start = cycle;
    polls = 0;
    forever begin
      read_status(status);
      if (polls == 0 && expect_busy && !status[SWAP_BUSY] && list_q.size() > 1) fail("SWAP_BUSY did not rise at SWAP_START");
      polls++;
      if (!status[SWAP_BUSY]) break;
      if (cycle - start > limit) begin
        fail($sformatf("swap list of %0d entries still busy after %0d cycles (SWAP_DONE %0d)", list_q.size(), cycle - start, status[13:8]));
        return;
      end
    end
    if (int'(status[13:8]) != list_q.size()) fail($sformatf("SWAP_DONE is %0d after a list of %0d", status[13:8], list_q.size()));
    if (fill_expect.size() != 0) fail($sformatf("%0d list entries never asked for their rows", fill_expect.size()));
    list_finished_cycle = cycle;
    list_commit();
  endtask

  task automatic list_run();
    longint start;
    start = cycle;
    list_launch();
    list_finish(6000, 1'b1);
    $display("[%0.1f ns] %s: swap list of %0d entries done in %0d cycles", $realtime, test, list_q.size(), cycle - start);
  endtask

  // Install per_bank fresh rows in every bank, in lists of at most 32 entries.
  task automatic install_rows(int per_bank);
    int total;
    int placed;
    total = per_bank * NUM_BANKS;
    placed = 0;
    while (placed < total) begin
      plan_sync();
      while (list_q.size() < LIST_LENGTH && placed < total) begin
        void'(plan_install(placed % NUM_BANKS, -1, -1));
        placed++;
      end
      list_run();
    end
  endtask

  // maintenance reads
  task automatic mread(int bank, bit kind, int index, int way, output bit [63:0] data);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    longint start;

    // let an earlier read finish, since a command written while one is busy is ignored
    start = cycle;
    do read_status(status);
    while (status[MREAD_BUSY] && cycle - start < 400);
    ahb_write(MREAD_CMD_ADDR, {14'b0, 2'(way), 2'b0, 6'(index), 3'b0, kind, 1'b0, 3'(bank)});
    start = cycle;
    forever begin
      read_status(status);
      if (!status[MREAD_BUSY]) break;
      if (cycle - start > 400) begin
        fail($sformatf("maintenance read of bank %0d still busy after %0d cycles", bank, cycle - start));
        break;
      end
    end
    if (cycle - start > 200 + 40) fail($sformatf("maintenance read of bank %0d took %0d cycles", bank, cycle - start));
    ahb_read(MREAD_LO_ADDR, low);
    ahb_read(MREAD_HI_ADDR, high);
    data = {high, low};
  endtask

  function automatic bit bucket_in_list(int bank, int bucket);
    foreach (list_q[i]) if (list_q[i].bank == bank && list_q[i].bucket == bucket) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_remap(int bank, int bucket, int way);
    bit [63:0] data;
    bit [63:0] expected;
    mread(bank, 1'b0, bucket, way, data);
    expected = {15'b0, remap[bank][bucket][way]};
    if (!(list_running && bucket_in_list(bank, bucket)) && data != expected)
      fail($sformatf("remap bank %0d bucket %0d way %0d reads %016h, expected %016h", bank, bucket, way, data, expected));
  endtask

  // A count read during hits lies between the counts prior the command and after the result.
  task automatic check_count_word(int bank, int word);
    bit [63:0] data;
    int low [4];
    bit known [4];
    int slot;
    // A slot that a running list will validate keeps its old count in the design until VALIDATE.
    for (int field = 0; field < 4; field++) begin
      low[field] = hit_count[bank][4*word + field];
      known[field] = count_known[bank][4*word + field] && !(list_running && validated[bank][4*word + field]);
    end
    mread(bank, 1'b1, word, 0, data);
    for (int field = 0; field < 4; field++) begin
      slot = 4 * word + field;
      if (!known[field] || !count_known[bank][slot] || (list_running && validated[bank][slot])) continue;
      if (int'(data[16*field +: 16]) < low[field] || int'(data[16*field +: 16]) > hit_count[bank][slot])
        fail($sformatf("hit count of bank %0d slot %0d reads %0d, expected %0d to %0d", bank, slot, data[16*field +: 16], low[field],
                       hit_count[bank][slot]));
    end
  endtask

  // Check that no lane saw a traced key hit after a miss (old key) or miss after a hit (new key).
  function automatic void check_trace(bit [39:0] key, bit hits_first);
    bit seen_change [LANES];
    outcome_t sorted [$];
    for (int lane = 0; lane < LANES; lane++) seen_change[lane] = 1'b0;
    sorted = trace_log.find(item) with (item.key == key);
    sorted.sort(item) with (item.seq);
    foreach (sorted[i]) begin
      if (sorted[i].hit != hits_first) seen_change[sorted[i].lane] = 1'b1;
      else if (seen_change[sorted[i].lane])
        fail($sformatf("key %010h on lane %0d %s again after the swap changed it", key, sorted[i].lane, hits_first ? "hit" : "missed"));
    end
  endfunction

  // rates
  task automatic measure_rate(int window, output int rate_pct);
    longint start;
    start = accepted_total;
    wait_cycles(window);
    rate_pct = int'((accepted_total - start) * 100 / (longint'(window) * NUM_BANKS));
  endtask

  // end of every run
  task automatic finish_run();
    bit [31:0] status;
    drain();
    read_status(status);
    if (status[SWAP_BUSY] || status[MREAD_BUSY]) fail($sformatf("STATUS %08h at the end: work is still running", status));
    if (fill_expect.size() != 0) fail("fill requests still expected at the end");
    $display("[%0.1f ns] %s: %0d lookups, %0d hits, %0d misses, %0d fill requests, %0d errors", $realtime, test, accepted_total,
             hits_total, misses_total, fill_requests, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // reference self-check
  task automatic check_hash_vectors();
    int file;
    int found;
    int count;
    bit [39:0] key;
    int bank_of_8;
    int bank_of_6;
    int bucket;
    string line;
    file = $fopen("tests/cases/hash_vectors.txt", "r");
    if (file == 0) begin
      fail("tests/cases/hash_vectors.txt cannot be opened");
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() < 10 || line[0] == "#") continue;
      found = $sscanf(line, "%h %d %d %d", key, bank_of_8, bank_of_6, bucket);
      if (found != 4) begin
        fail($sformatf("unreadable hash vector line: %s", line));
        continue;
      end
      count++;
      if (key_bank(key) != (NUM_BANKS == 6 ? bank_of_6 : bank_of_8) || key_bucket(key) != bucket)
        fail($sformatf("bench hash gives key %010h bank %0d bucket %0d, vectors say %0d %0d", key, key_bank(key), key_bucket(key),
                       NUM_BANKS == 6 ? bank_of_6 : bank_of_8, bucket));
    end
    $fclose(file);
    if (count < 16) fail($sformatf("only %0d hash vectors read", count));
  endtask

  function automatic bit [39:0] resident_of_bank(int bank);
    bit [39:0] found [$];
    found = resident_keys.find(item) with (key_bank(item) == bank);
    if (found.size() == 0) return '0;
    return found[$urandom_range(found.size() - 1)];
  endfunction

  // run: basic
  task automatic test_basic();
    bit [31:0] value;
    bit [31:0] status;
    bit [39:0] key;
    int slot;
    power_on_reset();

    $display("[%0.1f ns] basic: identification, status and reset values", $realtime);
    ahb_expect(ID_ADDR, ID_VALUE, "ID");
    ahb_expect(CONFIG_ADDR, CONFIG_VALUE, "CONFIG");
    read_status(status);
    if (status[SWAP_BUSY] || status[MREAD_BUSY] || !status[BANKS_READY] || !status[DRAIN_BIT])
      fail($sformatf("STATUS %08h after reset, expected FILL_DRAIN and BANKS_READY alone", status));
    ahb_expect(CTRL_ADDR, 32'h0, "CTRL");
    ahb_expect(SWAP_COUNT_ADDR, 32'h0, "SWAP_COUNT");
    ahb_expect(SAMPLE_INTERVAL_ADDR, 32'd16, "SAMPLE_INTERVAL");
    ahb_expect(MREAD_CMD_ADDR, 32'h0, "MREAD_CMD");
    ahb_expect(MREAD_LO_ADDR, 32'h0, "MREAD_LO");
    ahb_expect(MREAD_HI_ADDR, 32'h0, "MREAD_HI");
    ahb_expect(SAMPLE_KEY_ADDR + 12'h78, 32'h0, "SAMPLE_KEY[15]");
    ahb_expect(SAMPLE_KEY_ADDR + 12'h04, 32'h0, "SAMPLE_INFO[0]");

    $display("[%0.1f ns] basic: writable registers", $realtime);
    write_ctrl(32'hFFFF_FEFC);
    ahb_expect(CTRL_ADDR, 32'h0, "CTRL after writing unused bits");
    write_ctrl(32'h0000_0100);
    ahb_expect(CTRL_ADDR, 32'h100, "CTRL.SAMPLER_EN");
    write_ctrl(32'h0);
    ahb_write(SWAP_COUNT_ADDR, 32'd5);
    ahb_expect(SWAP_COUNT_ADDR, 32'd5, "SWAP_COUNT");
    ahb_write(SWAP_COUNT_ADDR, 32'd40);
    ahb_expect(SWAP_COUNT_ADDR, 32'd32, "SWAP_COUNT written with 40");
    ahb_write(SWAP_COUNT_ADDR, 32'd0);
    ahb_write(SAMPLE_INTERVAL_ADDR, 32'hFFFF_FF5A);
    ahb_expect(SAMPLE_INTERVAL_ADDR, 32'h5A, "SAMPLE_INTERVAL");
    ahb_write(SAMPLE_INTERVAL_ADDR, 32'd16);
    ahb_write(SWAP_KEY_ADDR + 12'h18, 32'hDEAD_BEEF);
    ahb_write(SWAP_KEY_ADDR + 12'h1C, 32'hFFFF_FFFF);
    ahb_write(SWAP_KEY_ADDR + 12'hF8, 32'h0123_4567);
    ahb_expect(SWAP_KEY_ADDR + 12'h18, 32'hDEAD_BEEF, "SWAP_KEY[3]");
    ahb_expect(SWAP_KEY_ADDR + 12'h1C, SWAP_ENTRY_MASK, "SWAP_ENTRY[3]");
    ahb_expect(SWAP_KEY_ADDR + 12'hF8, 32'h0123_4567, "SWAP_KEY[31]");
    ahb_write(SWAP_KEY_ADDR + 12'h20, 32'h5A5A_0F0F);
    ahb_expect(SWAP_KEY_ADDR + 12'h20, 32'h5A5A_0F0F, "SWAP_KEY[4] read right after its write");
    ahb_write(SWAP_KEY_ADDR + 12'h24, 32'hA5A5_F0F0);
    ahb_expect(SWAP_KEY_ADDR + 12'h24, 32'hA5A5_F0F0 & SWAP_ENTRY_MASK, "SWAP_ENTRY[4] read right after its write");
    ahb_expect(SWAP_KEY_ADDR + 12'hF8, 32'h0123_4567, "SWAP_KEY[31] read after SWAP_ENTRY[4]");
    ahb_expect(SWAP_KEY_ADDR + 12'h18, 32'hDEAD_BEEF, "SWAP_KEY[3] read after SWAP_KEY[31]");
    ahb_expect(SWAP_KEY_ADDR + 12'h1C, SWAP_ENTRY_MASK, "SWAP_ENTRY[3] read after SWAP_KEY[3]");
    ahb_write(MREAD_CMD_ADDR, 32'hFFFF_FFE8 | 32'(NUM_BANKS - 1));
    ahb_expect(MREAD_CMD_ADDR, MREAD_CMD_MASK & (32'hFFFF_FFE8 | 32'(NUM_BANKS - 1)), "MREAD_CMD");
    ahb_write(ID_ADDR, 32'h0);
    ahb_write(CONFIG_ADDR, 32'h0);
    ahb_write(MREAD_LO_ADDR, 32'h5555_5555);
    ahb_expect(ID_ADDR, ID_VALUE, "ID after a write");
    ahb_expect(CONFIG_ADDR, CONFIG_VALUE, "CONFIG after a write");

    $display("[%0.1f ns] basic: error responses", $realtime);
    ahb_expect_error(1'b0, UNMAPPED_ADDR, 3'd2, "read of an unmapped address");
    ahb_expect_error(1'b1, UNMAPPED_ADDR, 3'd2, "write to an unmapped address");
    ahb_expect_error(1'b0, 12'h024, 3'd2, "read of the offset after MREAD_HI");
    ahb_expect_error(1'b0, 12'h0FC, 3'd2, "read of the offset before SWAP_KEY[0]");
    ahb_expect_error(1'b1, 12'h280, 3'd2, "write to the offset after SAMPLE_INFO[15]");
    ahb_expect_error(1'b0, ID_ADDR, 3'd0, "byte read of ID");
    ahb_expect_error(1'b1, SAMPLE_INTERVAL_ADDR, 3'd1, "halfword write of SAMPLE_INTERVAL");
    ahb_expect(SAMPLE_INTERVAL_ADDR, 32'd16, "SAMPLE_INTERVAL after a refused write");

    $display("[%0.1f ns] basic: install four rows in every bank, on slots 40 to 43", $realtime);
    plan_sync();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int field = 0; field < 4; field++) void'(plan_install(bank, -1, 40 + field));
    list_run();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      key = resident_of_bank(bank);
      for (int way = 0; way < 4; way++)
        if (remap[bank][key_bucket(key)][way].valid && remap[bank][key_bucket(key)][way].key == key) check_remap(bank, key_bucket(key), way);
    end
    check_remap(0, 63, 3);

    $display("[%0.1f ns] basic: a hit and a miss on every lane and bank", $realtime);
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lane_queue[lane].push_back(resident_of_bank(bank));
        lane_queue[lane].push_back(fresh_key(bank, -1));
      end
    wait_cycles(100);
    drain();
    if (misses_total != LANES * NUM_BANKS || hits_total != LANES * NUM_BANKS)
      fail($sformatf("%0d hits and %0d misses, expected %0d of each", hits_total, misses_total, LANES * NUM_BANKS));
    for (int bank = 0; bank < NUM_BANKS; bank++) check_count_word(bank, 10);

    $display("[%0.1f ns] basic: back-to-back hits on the count word of every bank", $realtime);
    set_lanes(LANE_RESIDENT, 100);
    wait_cycles(300);
    drain();
    for (int bank = 0; bank < NUM_BANKS; bank++) check_count_word(bank, 10);

    $display("[%0.1f ns] basic: a lone hit on every bank", $realtime);
    wait_cycles(20);
    for (int bank = 0; bank < NUM_BANKS; bank++) rsp_pulses[bank] = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) lane_queue[bank % LANES].push_back(resident_of_bank(bank));
    wait_cycles(12 + 20);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (rsp_pulses[bank] != 1) fail($sformatf("bank %0d gave %0d rsp_valid pulses for one hit", bank, rsp_pulses[bank]));
    finish_run();
  endtask

  // run: latency
  task automatic test_latency();
    int low;
    int high;
    bit [39:0] keys [NUM_BANKS];
    longint prior;
    power_on_reset();
    install_rows(1);
    for (int bank = 0; bank < NUM_BANKS; bank++) keys[bank] = resident_of_bank(bank);
    $display("[%0.1f ns] latency: one hit per bank from every lane, queues empty", $realtime);
    low = 1000;
    high = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        prior = hits_total;
        lane_queue[lane].push_back(keys[bank]);
        wait_quiet(100);
        wait_cycles(4);
        if (hits_total != prior + 1) begin
          fail($sformatf("lane %0d bank %0d: no hit for a resident key", lane, bank));
          continue;
        end
        if (last_latency < low) low = last_latency;
        if (last_latency > high) high = last_latency;
        if (last_latency != 7) fail($sformatf("lane %0d bank %0d: hit latency %0d cycles, expected 7", lane, bank, last_latency));
      end
    $display("FIGURE hit_latency_min_cycles %0d", low);
    $display("FIGURE hit_latency_max_cycles %0d", high);
    if (low != high) fail($sformatf("hit latency differs between banks or lanes: %0d to %0d", low, high));
    finish_run();
  endtask

  // run: workload
  task automatic test_workload();
    int rate;
    power_on_reset();
    $display("[%0.1f ns] workload: install 16 rows in every bank", $realtime);
    install_rows(16);
    set_lanes(LANE_RESIDENT, 100);
    wait_cycles(200);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    measure_rate(3000, rate);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE lookup_rate_pct %0d", rate);
    if (rate < 80) fail($sformatf("sustained lookup rate %0d%% of peak, below 80%%", rate));
    drain();
    wait_cycles(10);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_cycles(int'(2100.0 / clk_period));
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    finish_run();
  endtask

  // Write SWAP_START again once some entries are done; the running list must carry on where it is.
  task automatic restart_mid_list(int done_wanted);
    bit [31:0] status;
    longint start;
    int done_before;
    start = cycle;
    do read_status(status);
    while (status[SWAP_BUSY] && int'(status[13:8]) < done_wanted && cycle - start < 6000);
    if (!status[SWAP_BUSY]) begin
      fail($sformatf("the list ended before %0d entries were done, so SWAP_START was not written mid-list", done_wanted));
      return;
    end
    done_before = int'(status[13:8]);
    $display("[%0.1f ns] %s: SWAP_START written again with %0d entries done", $realtime, test, done_before);
    write_ctrl(ctrl_shadow | 32'h1);
    read_status(status);
    if (int'(status[13:8]) < done_before) fail($sformatf("SWAP_DONE fell from %0d to %0d after SWAP_START while SWAP_BUSY", done_before, status[13:8]));
  endtask

  // run: swap_bulk
  task automatic test_swap_bulk();
    int rate_without;
    int rate_with;
    longint start_accepted;
    longint start_cycle;
    longint busy_cycles;
    power_on_reset();
    install_rows(8);
    set_lanes(LANE_RESIDENT, 100);
    wait_cycles(200);
    measure_rate(1500, rate_without);
    $display("[%0.1f ns] swap_bulk: %0d%% of peak without a swap", $realtime, rate_without);

    // Build the bulk list from fresh keys, so the lanes keep to rows that stay put.
    plan_sync();
    for (int entry = 0; entry < LIST_LENGTH; entry++) void'(plan_install(entry % NUM_BANKS, -1, -1));
    list_launch();
    start_accepted = accepted_total;
    start_cycle = cycle;

    // try to disturb the running list; every one of these writes must be ignored
    ahb_write(SWAP_KEY_ADDR + 12'h08, ~list_q[1].key[31:0]);
    ahb_write(SWAP_KEY_ADDR + 12'h0C, 32'h0);
    ahb_write(SWAP_COUNT_ADDR, 32'd3);
    write_ctrl(ctrl_shadow | 32'h1);
    ahb_expect(SWAP_KEY_ADDR + 12'h08, list_q[1].key[31:0], "SWAP_KEY[1] written while SWAP_BUSY");
    ahb_expect(SWAP_KEY_ADDR + 12'h0C, entry_word(list_q[1]), "SWAP_ENTRY[1] written while SWAP_BUSY");
    ahb_expect(SWAP_KEY_ADDR + 12'h10, list_q[2].key[31:0], "SWAP_KEY[2] while SWAP_BUSY");
    ahb_expect(SWAP_COUNT_ADDR, 32'(LIST_LENGTH), "SWAP_COUNT written while SWAP_BUSY");
    restart_mid_list(8);
    list_finish(6000, 1'b1);
    busy_cycles = cycle - start_cycle;
    rate_with = int'((accepted_total - start_accepted) * 100 / (busy_cycles * NUM_BANKS));
    $display("[%0.1f ns] swap_bulk: %0d%% of peak over the %0d cycles of a %0d-entry list", $realtime, rate_with, busy_cycles, LIST_LENGTH);
    $display("FIGURE swap_rate_ratio_pct %0d", rate_with * 100 / (rate_without == 0 ? 1 : rate_without));
    if (rate_with * 100 < 90 * rate_without) fail("lookup rate during the bulk swap is under 90% of the rate without one");
    set_lanes(LANE_RESIDENT, 100);
    wait_cycles(300);
    finish_run();
  endtask

  // Plan ways 0, 1 and 3 of an empty bucket: a key, its complement, which hashes alike, and a third key.
  function automatic int plan_full_bucket(int bank);
    int bucket;
    bit [39:0] key;
    do bucket = $urandom_range(63);
    while (plan_remap[bank][bucket][0].valid || plan_remap[bank][bucket][1].valid || plan_remap[bank][bucket][2].valid ||
           plan_remap[bank][bucket][3].valid);
    do key = fresh_key(bank, bucket);
    while (used_keys.exists(~key));
    used_keys[~key] = 1'b1;
    if (key_bank(~key) != bank || key_bucket(~key) != bucket) fail($sformatf("key %010h and its complement hash apart", key));
    plan_add(make_entry(fresh_key(bank, bucket), bank, bucket, 0, free_slot(bank)));
    plan_add(make_entry(key, bank, bucket, 1, free_slot(bank)));
    plan_add(make_entry(~key, bank, bucket, 3, free_slot(bank)));
    return bucket;
  endfunction

  // Plan a fresh key of the bank into any bucket but one.
  function automatic void plan_install_beside(int bank, int avoided);
    bit [39:0] key;
    int way;
    do begin
      key = fresh_key(bank, -1);
      way = free_way(bank, key_bucket(key));
    end while (way < 0 || key_bucket(key) == avoided);
    plan_add(make_entry(key, bank, key_bucket(key), way, free_slot(bank)));
  endfunction

  // Queue every key that differs from a resident key in one or two bits and shares its bank and bucket.
  function automatic int queue_near_misses(bit [39:0] key, int first_lane);
    bit [39:0] near;
    int queued;
    int pairs;
    int low;
    int high;
    queued = 0;
    pairs = 40 * 40;
    for (int index = 0; index < pairs; index++) begin
      low = index / 40;
      high = index % 40;
      if (high < low) continue;
      near = key ^ (40'd1 << low);
      if (high != low) near ^= 40'd1 << high;
      if (key_bank(near) != key_bank(key) || key_bucket(near) != key_bucket(key) || used_keys.exists(near)) continue;
      used_keys[near] = 1'b1;
      lane_queue[(first_lane + queued) % LANES].push_back(near);
      queued++;
    end
    return queued;
  endfunction

  // Fill one bucket of every bank, then install its last way while the lanes look up the other buckets of each bank.
  task automatic full_bucket_installs();
    int full_bucket [NUM_BANKS];
    int near_total;
    longint hits_before;
    longint misses_before;
    $display("[%0.1f ns] swap_race: full buckets in every bank, way 2 installed while other buckets are looked up", $realtime);
    plan_sync();
    for (int bank = 0; bank < NUM_BANKS; bank++) full_bucket[bank] = plan_full_bucket(bank);
    list_run();
    plan_sync();
    for (int index = 0; index < 2 * NUM_BANKS; index++) plan_install_beside(index % NUM_BANKS, full_bucket[index % NUM_BANKS]);
    list_run();

    // Load the bank from every lane, so that each operation waits for its arbiter slot behind probes of other buckets.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      key_set = resident_keys.find(item) with (key_bank(item) == bank && key_bucket(item) != full_bucket[bank]);
      set_lanes(LANE_SET, 100);
      plan_sync();
      plan_add(make_entry(fresh_key(bank, full_bucket[bank]), bank, full_bucket[bank], 2, free_slot(bank)));
      list_run();
      lanes_stop(500);
      wait_quiet(500);
    end

    // look up all four ways, and the keys one or two bits away from them, which must miss
    hits_before = hits_total;
    misses_before = misses_total;
    near_total = 0;
    for (int index = 0; index < 4 * NUM_BANKS; index++) begin
      lane_queue[index % LANES].push_back(remap[index / 4][full_bucket[index / 4]][index % 4].key);
      near_total += queue_near_misses(remap[index / 4][full_bucket[index / 4]][index % 4].key, index);
    end
    wait_quiet(8000);
    if (hits_total != hits_before + 4 * NUM_BANKS) fail($sformatf("%0d of the %0d keys in full buckets hit", hits_total - hits_before, 4 * NUM_BANKS));
    if (misses_total != misses_before + near_total)
      fail($sformatf("%0d of the %0d keys next to resident ones missed", misses_total - misses_before, near_total));
    $display("[%0.1f ns] swap_race: %0d keys next to the full buckets' keys missed", $realtime, near_total);
    for (int index = 0; index < 4 * NUM_BANKS; index++) check_remap(index / 4, full_bucket[index / 4], index % 4);
  endtask

  // Write MREAD_CMD for one bank again and again until the list is done; a write that finds a read busy is ignored.
  task automatic mread_during_list(int bank);
    bit [31:0] status;
    longint start;
    int writes;
    start = cycle;
    writes = 0;
    do begin
      ahb_write(MREAD_CMD_ADDR, {14'b0, 2'(writes), 2'b0, 6'($urandom_range(63)), 3'b0, 1'(writes), 1'b0, 3'(bank)});
      writes++;
      read_status(status);
    end while (status[SWAP_BUSY] && cycle - start < 8000);
    start = cycle;
    while (status[MREAD_BUSY] && cycle - start < 240) read_status(status);
    if (status[MREAD_BUSY]) fail($sformatf("a maintenance read of bank %0d never finished while its swaps ran", bank));
  endtask

  // Replace three resident keys of each bank in turn, in their own slots, while the lanes look up the old and new keys
  // and maintenance reads of the same bank keep coming.
  task automatic swaps_under_reads();
    longint hits_before;
    entry_t entry;
    int found;
    $display("[%0.1f ns] swap_race: maintenance reads of each bank while its own swaps run", $realtime);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      plan_sync();
      key_set.delete();
      found = 0;
      for (int index = 0; index < 256 && found < 3; index++)
        if (plan_remap[bank][index / 4][index % 4].valid) begin
          key_set.push_back(plan_remap[bank][index / 4][index % 4].key);
          entry = plan_replace(bank, index / 4, index % 4, 1'b1);
          key_set.push_back(entry.key);
          found++;
        end
      void'(plan_install(bank, -1, -1));
      set_lanes(LANE_SET, 100);
      list_launch();
      mread_during_list(bank);
      list_finish(6000, 1'b0);
      lanes_stop(500);
      wait_quiet(500);
      hits_before = hits_total;
      foreach (list_q[i]) lane_queue[i].push_back(list_q[i].key);
      wait_quiet(300);
      if (hits_total != hits_before + list_q.size()) fail($sformatf("bank %0d: the keys swapped in under maintenance reads did not all hit", bank));
      check_remap(bank, list_q[0].bucket, list_q[0].way);
    end
  endtask

  // run: swap_race
  task automatic test_swap_race();
    int bank;
    int bucket;
    int race_bank;
    int race_bucket;
    int race_way;
    int word;
    entry_t entry;
    entry_t entry_a;
    bit [39:0] keys [4];
    bit [39:0] old_key;
    bit [39:0] key_a;
    bit [39:0] key_c;
    bit [39:0] key_d;
    bit [63:0] data;
    longint hits_before;
    power_on_reset();

    // Set up: a race victim, a bucket with ways 0, 1 and 3 full, four keys on one count word and key A in slot 10.
    $display("[%0.1f ns] swap_race: setup", $realtime);
    plan_sync();
    bank = 1 % NUM_BANKS;
    bucket = 17;
    entry = plan_install(0, -1, -1);
    race_bank = entry.bank;
    race_bucket = entry.bucket;
    race_way = entry.way;
    entry.row = '1;
    list_q[list_q.size() - 1] = entry;
    for (int way = 0; way < 4; way++) begin
      if (way == 2) continue;
      entry = make_entry(fresh_key(bank, bucket), bank, bucket, way, free_slot(bank));
      plan_add(entry);
    end
    for (int field = 0; field < 4; field++) begin
      entry = plan_install(2 % NUM_BANKS, -1, 4 * 9 + field);
      keys[field] = entry.key;
    end
    entry_a = plan_install(3 % NUM_BANKS, -1, 10);
    key_a = entry_a.key;
    void'(plan_install(3 % NUM_BANKS, -1, -1));
    list_run();

    // hits on the race victim give its slot a nonzero count
    old_key = remap[race_bank][race_bucket][race_way].key;
    repeat (5) lane_queue[0].push_back(old_key);
    wait_cycles(30);
    wait_quiet(200);
    check_count_word(race_bank, int'(remap[race_bank][race_bucket][race_way].slot) / 4);

    $display("[%0.1f ns] swap_race: lookups racing a swap of one way and slot", $realtime);
    plan_sync();
    entry = plan_replace(race_bank, race_bucket, race_way, 1'b1);
    entry.row = {8{32'hA5A5_0F0F}};
    list_q[0] = entry;
    traced.delete();
    trace_log.delete();
    traced[old_key] = old_key;
    traced[entry.key] = entry.key;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = LANE_FIXED;
      lane_fixed[lane] = (lane == 2 || lane == 3) ? entry.key : old_key;
    end
    lane_load = 100;
    wait_cycles(10);
    list_run();
    wait_cycles(40);
    lanes_stop(500);
    wait_quiet(500);
    check_trace(old_key, 1'b1);
    check_trace(entry.key, 1'b0);
    if (trace_log.size() < 40) fail($sformatf("only %0d racing lookups answered", trace_log.size()));
    check_count_word(race_bank, entry.slot / 4);
    check_remap(race_bank, race_bucket, race_way);
    traced.delete();

    $display("[%0.1f ns] swap_race: install into way 2 of a bucket whose other ways are full", $realtime);
    plan_sync();
    entry = make_entry(fresh_key(bank, bucket), bank, bucket, 2, free_slot(bank));
    plan_add(entry);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = LANE_FIXED;
      lane_fixed[lane] = remap[bank][bucket][lane % 4 == 2 ? 0 : lane % 4].key;
    end
    lane_load = 30;
    list_run();
    lanes_stop(500);
    wait_quiet(500);
    hits_before = hits_total;
    for (int way = 0; way < 4; way++) lane_queue[way].push_back(remap[bank][bucket][way].key);
    wait_quiet(200);
    if (hits_total != hits_before + 4) fail("the four keys of the full bucket did not all hit");
    for (int way = 0; way < 4; way++) check_remap(bank, bucket, way);

    $display("[%0.1f ns] swap_race: two lanes on one key in one cycle", $realtime);
    wait_cycles(10);
    word = find_slot(keys[0]) / 4;
    check_count_word(2 % NUM_BANKS, word);
    lane_queue[4].push_back(keys[0]);
    lane_queue[5].push_back(keys[0]);
    wait_cycles(20);
    wait_quiet(200);
    check_count_word(2 % NUM_BANKS, word);

    $display("[%0.1f ns] swap_race: back-to-back hits on one count word", $realtime);
    for (int lane = 0; lane < 4; lane++) begin
      lane_mode[lane] = LANE_FIXED;
      lane_fixed[lane] = keys[lane];
    end
    lane_load = 100;
    wait_cycles(60);
    lanes_stop(500);
    wait_quiet(200);
    check_count_word(2 % NUM_BANKS, word);

    // VALIDATE zeroes one field of a word whose other three slots keep counting
    $display("[%0.1f ns] swap_race: a swap into one slot of a count word while its other slots are hit", $realtime);
    plan_sync();
    bank = key_bank(keys[0]);
    bucket = key_bucket(keys[0]);
    for (int way = 0; way < 4; way++)
      if (plan_remap[bank][bucket][way].valid && plan_remap[bank][bucket][way].key == keys[0]) entry = plan_replace(bank, bucket, way, 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      lane_mode[lane] = LANE_FIXED;
      lane_fixed[lane] = lane == 0 ? entry.key : keys[lane];
    end
    list_run();
    wait_cycles(30);
    lanes_stop(500);
    wait_quiet(200);
    check_count_word(bank, word);

    $display("[%0.1f ns] swap_race: six entries for one bank, rows back two cycles after each request", $realtime);
    plan_sync();
    list_fill_delay = 2;
    for (int count = 0; count < 6; count++) void'(plan_install(0, -1, -1));
    list_fill_delay = 20;
    for (int lane = 1; lane < LANES; lane++) begin
      lane_mode[lane] = LANE_MISS;
      lane_bank[lane] = 0;
    end
    lane_load = 100;
    list_run();
    lanes_stop(500);
    wait_quiet(500);
    if (fill_request_at[5] < fill_request_at[0] + 64)
      fail($sformatf("entry 5 asked for its row %0d cycles after entry 0, before entry 1 can have finished", fill_request_at[5] - fill_request_at[0]));
    hits_before = hits_total;
    foreach (list_q[i]) lane_queue[0].push_back(list_q[i].key);
    wait_quiet(200);
    if (hits_total != hits_before + 6) fail("the six keys of one bank did not all hit");

    $display("[%0.1f ns] swap_race: entry 1 moves key A's way from slot 10 to 20, entry 2 puts key C into slot 10", $realtime);
    plan_sync();
    entry = plan_install(0, -1, -1);
    entry.delay = 90;
    list_q[0] = entry;
    entry = make_entry(fresh_key(entry_a.bank, entry_a.bucket), entry_a.bank, entry_a.bucket, entry_a.way, 20);
    entry.delay = 50;
    plan_add(entry);
    key_d = entry.key;
    entry = plan_install(entry_a.bank, -1, 10);
    entry.delay = 5;
    list_q[2] = entry;
    key_c = entry.key;
    traced[key_a] = key_a;
    traced[key_c] = key_c;
    trace_log.delete();
    lane_mode[0] = LANE_FIXED;
    lane_fixed[0] = key_a;
    lane_mode[1] = LANE_FIXED;
    lane_fixed[1] = key_a;
    lane_mode[2] = LANE_FIXED;
    lane_fixed[2] = key_c;
    lane_load = 100;
    list_run();
    wait_cycles(40);
    lanes_stop(500);
    wait_quiet(500);
    check_trace(key_a, 1'b1);
    check_trace(key_c, 1'b0);
    wait_quiet(200);
    hits_before = hits_total;
    lane_queue[0].push_back(key_a);
    lane_queue[1].push_back(key_c);
    lane_queue[2].push_back(key_d);
    wait_quiet(200);
    if (hits_total != hits_before + 2) fail("key C or the key that took A's way did not hit after the list");

    full_bucket_installs();
    swaps_under_reads();
    finish_run();
  endtask

  // Count the lookups that one bank takes in with both miss ports held, until every lane has stalled for 40 cycles,
  // then release port 0 alone and count its misses back to back.
  task automatic miss_capacity(int bank, output int taken);
    longint start;
    int stalled;
    int waited;
    int streak;
    miss_ready_pct[0] = 0;
    miss_ready_pct[1] = 0;
    for (int lane = 0; lane < LANES; lane++) lane_bank[lane] = bank;
    start = accepted_total;
    set_lanes(LANE_MISS, 100);
    stalled = 0;
    waited = 0;
    while (stalled < 40 && waited < 3000) begin
      @(posedge clk);
      stalled = lane_ready == '0 ? stalled + 1 : 0;
      waited++;
    end
    if (stalled < 40) fail($sformatf("lanes never stalled on bank %0d with both miss ports held", bank));
    taken = int'(accepted_total - start);

    // Release port 0 alone. The two misses in its buffer and the bank's
    // misses in the return FIFO must then leave on it in consecutive cycles.
    miss_ready_pct[0] = 100;
    waited = 0;
    while (!(miss_valid[0] && miss_ready[0]) && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    streak = 0;
    while (miss_valid[0] && miss_ready[0] && streak < 64) begin
      @(posedge clk);
      streak++;
    end
    $display("[%0.1f ns] miss_stall: bank %0d, %0d misses back to back on port 0 after its release", $realtime, bank, streak);
    if (streak < TOP_MISS_ENTRIES + 2)
      fail($sformatf("port 0 moved %0d misses of bank %0d back to back, fewer than the %0d that the top holds",
                     streak, bank, TOP_MISS_ENTRIES + 2));
    drain();
    for (int lane = 0; lane < LANES; lane++) lane_bank[lane] = -1;
  endtask

  // Send each lane against a different bank with both miss ports held, so that one lane alone fills its queue there.
  task automatic lane_against_bank(int round);
    miss_ready_pct[0] = 0;
    miss_ready_pct[1] = 0;
    for (int index = 0; index < 12 * LANES; index++) lane_queue[index % LANES].push_back(fresh_key((index % LANES + round) % NUM_BANKS, -1));
    wait_cycles(100);
    miss_ready_pct[0] = 100;
    miss_ready_pct[1] = 100;
    wait_quiet(1500);
  endtask

  // run: miss_stall
  task automatic test_miss_stall();
    int blocked;
    int waited;
    bit [39:0] counted;
    int slot;
    entry_t installed [$];
    int capacity [NUM_BANKS];
    int share [NUM_BANKS];
    int shared;
    int taken;
    power_on_reset();
    install_rows(2);

    // The return credits fix how many misses a bank holds, so each bank must take the same number at the end of the run.
    for (int bank = 0; bank < NUM_BANKS; bank++) miss_capacity(bank, capacity[bank]);
    $display("[%0.1f ns] miss_stall: bank 0 takes %0d lookups behind held miss ports", $realtime, capacity[0]);
    counted = resident_of_bank(0);
    slot = find_slot(counted);
    repeat (5) lane_queue[3].push_back(counted);
    wait_cycles(30);
    wait_quiet(200);

    $display("[%0.1f ns] miss_stall: miss_ready low until the lanes back up", $realtime);
    miss_ready_pct[0] = 0;
    miss_ready_pct[1] = 0;
    for (int lane = 0; lane < LANES; lane++) lane_bank[lane] = -1;
    set_lanes(LANE_MISS, 100);
    blocked = 0;
    waited = 0;
    while (blocked < 30) begin
      @(posedge clk);
      blocked = lane_ready == '0 ? blocked + 1 : 0;
      if (++waited > 3000) begin
        fail("lane_ready never fell with both miss ports held");
        break;
      end
    end
    $display("[%0.1f ns] miss_stall: lanes blocked after %0d cycles, %0d lookups outstanding", $realtime, waited, pending.size());

    $display("[%0.1f ns] miss_stall: maintenance read and a swap list behind the blocked misses", $realtime);
    check_count_word(0, slot / 4);
    if (hit_count[0][slot] != 5) fail($sformatf("bank 0 slot %0d counted %0d hits, expected 5", slot, hit_count[0][slot]));
    plan_sync();
    for (int entry = 0; entry < 8; entry++) installed.push_back(plan_install(entry % NUM_BANKS, -1, -1));
    list_run();
    if (lane_ready != '0) fail("lanes were accepted while both miss ports were held");

    $display("[%0.1f ns] miss_stall: release port 0, then both", $realtime);
    miss_ready_pct[0] = 100;
    wait_cycles(400);
    miss_ready_pct[1] = 100;
    wait_cycles(100);
    drain();
    foreach (installed[i]) begin
      lane_queue[i % LANES].push_back(installed[i].key);
      if (i < 3) check_remap(installed[i].bank, installed[i].bucket, installed[i].way);
    end
    wait_cycles(30);
    wait_quiet(200);
    check_count_word(0, slot / 4);

    // Send half of all keys to one bank at a time, so every lane's queue and credits for it run full.
    $display("[%0.1f ns] miss_stall: every bank hot in turn", $realtime);
    hit_pct = 60;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      hot_keys = resident_keys.find(item) with (key_bank(item) == bank);
      hot_bank = bank;
      miss_ready_pct[0] = bank % 2 == 0 ? 100 : 50;
      miss_ready_pct[1] = 100;
      set_lanes(LANE_MIXED, 60 + 10 * (bank % 4));
      wait_cycles(150);
    end
    hot_bank = -1;
    drain();

    // Send misses to every bank faster than both ports can take them. Every bank then has a miss waiting at each
    // grant, so both ports must move a miss every cycle and round robin must give the banks equal shares.
    $display("[%0.1f ns] miss_stall: both ports ready under misses to every bank", $realtime);
    miss_ready_pct[0] = 100;
    miss_ready_pct[1] = 100;
    set_lanes(LANE_MISS, 100);
    wait_cycles(200);
    for (int bank = 0; bank < NUM_BANKS; bank++) share[bank] = 0;
    shared = 0;
    for (int step = 0; step < SHARE_CYCLES; step++) begin
      @(posedge clk);
      for (int port = 0; port < 2; port++)
        if (miss_valid[port] && miss_ready[port]) begin
          share[key_bank(miss_key[40*port +: 40])]++;
          shared++;
        end
    end
    drain();
    $display("[%0.1f ns] miss_stall: %0d misses in %0d cycles on both ports", $realtime, shared, SHARE_CYCLES);
    if (shared < 2 * SHARE_CYCLES * 98 / 100)
      fail($sformatf("both ports moved %0d misses in %0d cycles with every bank backed up, under 98%% of two a cycle", shared, SHARE_CYCLES));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      $display("[%0.1f ns] miss_stall: bank %0d sent %0d of %0d misses", $realtime, bank, share[bank], shared);
      if (share[bank] < shared / NUM_BANKS / 2)
        fail($sformatf("bank %0d sent %0d of %0d misses, under half of an equal share", bank, share[bank], shared));
    end

    // Run every lane's credits for a bank out, let them all return while the lanes wait, then run them out again.
    $display("[%0.1f ns] miss_stall: lane credits of every bank spent, returned to idle lanes and spent again", $realtime);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int round = 0; round < 2; round++) begin
        miss_ready_pct[0] = 0;
        miss_ready_pct[1] = 0;
        for (int lane = 0; lane < LANES; lane++)
          for (int count = 0; count < 7; count++) lane_queue[lane].push_back(fresh_key(bank, -1));
        wait_cycles(80);
        miss_ready_pct[0] = 100;
        miss_ready_pct[1] = 100;
        wait_quiet(1500);
      end

    $display("[%0.1f ns] miss_stall: each lane alone against each bank behind held miss ports", $realtime);
    for (int round = 0; round < NUM_BANKS; round++) lane_against_bank(round);

    // Each lone miss and maintenance read returns into an idle miss merge. Six
    // misses a bank, more than its return credits, must all leave.
    $display("[%0.1f ns] miss_stall: lone misses and maintenance reads into an idle miss merge", $realtime);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int round = 0; round < 6; round++) begin
        longint prior;
        wait_cycles(20);
        prior = misses_total;
        lane_queue[(bank + round) % LANES].push_back(fresh_key(bank, -1));
        wait_quiet(100);
        wait_cycles(4);
        if (misses_total != prior + 1) fail($sformatf("bank %0d: lone miss %0d did not leave", bank, round));
      end
      wait_cycles(20);
      check_count_word(bank, find_slot(resident_of_bank(bank)) / 4);
    end

    $display("[%0.1f ns] miss_stall: misses each bank holds behind held miss ports, again", $realtime);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      miss_capacity(bank, taken);
      if (taken != capacity[bank]) fail($sformatf("bank %0d took %0d lookups behind held miss ports, %0d at the start of the run", bank, taken, capacity[bank]));
    end
    finish_run();
  endtask

  // AHB transfer started in the background
  int background_response = TIMEOUT;
  bit background_done = 1'b0;
  bit [31:0] background_data = '0;

  task automatic background_transfer(bit write, bit [11:0] offset, bit [31:0] data);
    background_done = 1'b0;
    fork
      begin
        ahb_transfer(write, offset, data, 3'd2, background_data, background_response);
        background_done = 1'b1;
      end
    join_none
    @(ahb_address_taken);
  endtask

  task automatic wait_background();
    int waited;
    waited = 0;
    while (!background_done) begin
      @(posedge hclk);
      if (++waited > 1000) begin
        fail("background AHB transfer never ended");
        return;
      end
    end
  endtask

  // Read a register once the slave takes transfers again after a reset.
  task automatic read_after_reset(bit [11:0] offset, output bit [31:0] data);
    int response;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ahb_transfer(1'b0, offset, 32'h0, 3'd2, data, response);
      if (response == OKAY) return;
    end
    fail($sformatf("read of %03h still refused long after the reset", offset));
  endtask

  // run: core_reset
  task automatic test_core_reset();
    bit [39:0] old_keys [$];
    entry_t interrupted [$];
    bit [31:0] value;
    bit [31:0] status;
    int credit_bank;
    longint reset_release;
    longint prior_misses;
    power_on_reset();
    install_rows(2);
    old_keys = resident_keys;

    $display("[%0.1f ns] core_reset: traffic, four fills held, an AHB write pending", $realtime);
    hit_pct = 60;
    set_lanes(LANE_MIXED, 100);
    plan_sync();
    list_fill_delay = 5000;
    for (int entry = 0; entry < 6; entry++) void'(plan_install(entry % NUM_BANKS, -1, -1));
    list_fill_delay = 20;
    interrupted = list_q;
    list_launch();
    while (fills_outstanding() < 4) begin
      @(posedge clk);
      if (cycle - release_cycle > 3000) begin
        fail("the swap engine never had four fills outstanding");
        break;
      end
    end
    wait_cycles(20);
    background_transfer(1'b1, SAMPLE_INTERVAL_ADDR, 32'h2B);
    @(posedge hclk);

    // Hold the lanes on keys that were resident, so each is accepted after the reset and must miss.
    key_set = old_keys;
    set_lanes(LANE_SET, 100);
    pulse_core_reset();
    reset_release = cycle;
    $display("[%0.1f ns] core_reset: rst_n released, stale rows return 200 cycles later and at the fill bound", $realtime);
    foreach (fill_returns[j]) fill_returns[j].due = j % 2 == 0 ? reset_release + 200 : fill_returns[j].requested + 999;
    wait_background();
    if (background_response != OKAY && background_response != ERROR) fail("AHB write across rst_n did not end");
    $display("[%0.1f ns] core_reset: AHB write across rst_n ended with outcome %0d", $realtime, background_response);
    wait_lanes_ready();
    read_after_reset(SAMPLE_INTERVAL_ADDR, value);
    if (value != 32'd16) fail($sformatf("SAMPLE_INTERVAL reads %08h after rst_n, expected its reset value", value));
    read_status(status);
    if (!status[DRAIN_BIT] || status[SWAP_BUSY]) fail($sformatf("STATUS %08h after rst_n, expected FILL_DRAIN", status));

    $display("[%0.1f ns] core_reset: a new list on the same ways and slots, started inside FILL_DRAIN", $realtime);
    plan_sync();
    foreach (interrupted[i])
      plan_add(make_entry(fresh_key(interrupted[i].bank, interrupted[i].bucket), interrupted[i].bank, interrupted[i].bucket, interrupted[i].way,
                          interrupted[i].slot));
    for (int entry = 0; entry < 6; entry++) void'(plan_install(entry % NUM_BANKS, -1, -1));
    list_run();
    if (fill_stale_returned != 4) fail($sformatf("%0d stale rows were taken, expected 4", fill_stale_returned));
    ahb_expect(SAMPLE_INTERVAL_ADDR, 32'd16, "SAMPLE_INTERVAL well after rst_n");
    foreach (resident_keys[i]) key_set.push_back(resident_keys[i]);
    wait_cycles(300);

    $display("[%0.1f ns] core_reset: return credits while a bank is idle", $realtime);
    lanes_stop(500);
    wait_quiet(500);
    credit_bank = NUM_BANKS - 1;
    for (int round = 0; round < 6; round++) begin
      miss_ready_pct[0] = 0;
      miss_ready_pct[1] = 0;
      for (int lane = 0; lane < 4; lane++) lane_queue[lane].push_back(fresh_key(credit_bank, -1));
      wait_cycles(60);
      miss_ready_pct[0] = 100;
      miss_ready_pct[1] = 100;
      wait_cycles(60);
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int count = 0; count < 3; count++) lane_queue[lane].push_back(fresh_key(credit_bank, -1));
    wait_cycles(100);
    wait_quiet(500);

    // The swap engine must start its fill drain on a reset that finds it idle, as on one that finds it busy.
    $display("[%0.1f ns] core_reset: rst_n with the swap engine idle, then a list started inside FILL_DRAIN", $realtime);
    pulse_core_reset();
    wait_lanes_ready();
    read_status(status);
    if (!status[DRAIN_BIT] || status[SWAP_BUSY]) fail($sformatf("STATUS %08h after an idle rst_n, expected FILL_DRAIN", status));
    plan_sync();
    for (int entry = 0; entry < 2; entry++) void'(plan_install(entry % NUM_BANKS, -1, -1));
    list_run();
    wait_quiet(500);

    // Test mode passes rst_n straight through the synchronizers, and the reset must still clear every bank.
    $display("[%0.1f ns] core_reset: rst_n with scan_mode high, then the old keys of every bank miss", $realtime);
    install_rows(1);
    old_keys = resident_keys;
    scan_mode = 1'b1;
    wait_cycles(4);
    pulse_core_reset();
    wait_lanes_ready();
    read_status(status);
    if (!status[DRAIN_BIT] || !status[BANKS_READY]) fail($sformatf("STATUS %08h after rst_n in test mode, expected FILL_DRAIN and BANKS_READY", status));
    scan_mode = 1'b0;
    prior_misses = misses_total;
    foreach (old_keys[i]) lane_queue[i % LANES].push_back(old_keys[i]);
    wait_cycles(40);
    wait_quiet(500);
    if (misses_total - prior_misses != old_keys.size())
      fail($sformatf("%0d of %0d old keys missed after rst_n in test mode", misses_total - prior_misses, old_keys.size()));
    finish_run();
  endtask

  // run: fabric_reset
  task automatic test_fabric_reset();
    bit [31:0] value;
    bit [31:0] first_value;
    bit [31:0] command;
    int response;
    power_on_reset();
    install_rows(2);
    write_ctrl(32'h100);
    ahb_write(SAMPLE_INTERVAL_ADDR, 32'd5);
    command = 32'h0001_0501;
    ahb_write(MREAD_CMD_ADDR, command);
    wait_cycles(100);
    hit_pct = 60;
    set_lanes(LANE_MIXED, 100);
    plan_sync();
    list_fill_delay = 60;
    for (int entry = 0; entry < 8; entry++) void'(plan_install(entry % NUM_BANKS, -1, -1));
    list_fill_delay = 20;
    list_launch();
    wait_cycles(30);

    $display("[%0.1f ns] fabric_reset: hresetn with a write pending, lookups and a swap running", $realtime);
    background_transfer(1'b1, SAMPLE_INTERVAL_ADDR, 32'h21);
    pulse_fabric_reset();
    wait_background();
    $display("[%0.1f ns] fabric_reset: the pending write ended with outcome %0d", $realtime, background_response);

    // access in the first hclk cycle after the release
    ahb_transfer(1'b0, SAMPLE_INTERVAL_ADDR, 32'h0, 3'd2, first_value, response);
    if (response == TIMEOUT || response == ABORTED) fail("the first AHB access after hresetn did not complete");
    if (response == OKAY && first_value != 32'd5 && first_value != 32'h21)
      fail($sformatf("first read after hresetn gives SAMPLE_INTERVAL %08h", first_value));
    ahb_read(SAMPLE_INTERVAL_ADDR, value);
    if (value != 32'd5 && value != 32'h21) fail($sformatf("SAMPLE_INTERVAL %08h after hresetn", value));
    if (response == OKAY && value != first_value) fail("SAMPLE_INTERVAL changed after hresetn ended");
    ahb_expect(CTRL_ADDR, 32'h100, "CTRL after hresetn");
    ahb_expect(MREAD_CMD_ADDR, command & MREAD_CMD_MASK, "MREAD_CMD after hresetn");
    ahb_expect(SWAP_COUNT_ADDR, 32'd8, "SWAP_COUNT after hresetn");
    list_finish(6000, 1'b1);
    wait_cycles(200);
    ahb_read(SAMPLE_INTERVAL_ADDR, first_value);
    if (first_value != value) fail("SAMPLE_INTERVAL changed long after hresetn");
    write_ctrl(32'h0);

    $display("[%0.1f ns] fabric_reset: transfers sampled at the first three hclk edges after a release", $realtime);
    release_cases();
    finish_run();
  endtask

  // Assert hresetn alone for its minimum length and drive one transfer on the
  // pins, its address phase sampled at the given hclk edge after the release.
  task automatic release_transfer(int edge_index, bit late, bit write, bit [11:0] offset, bit [31:0] wdata,
                                  output bit [31:0] rdata, output int response, output int waits);
    bit taken;
    bit error_first;
    response = TIMEOUT;
    rdata = '0;
    waits = 0;
    error_first = 1'b0;

    // hresetn alone, released after edge H0
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(late ? RELEASE_LATE : RELEASE_EARLY);
    hresetn = 1'b1;

    // A late release falls after the falling edge ahead of H1, so the
    // address phase for H1 is driven at the release itself.
    repeat (edge_index - 1) @(posedge hclk);
    if (edge_index > 1 || !late) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = AHB_BASE | 32'(offset);
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    taken = ahb_hready && hresetn;

    // data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    if (!taken) begin
      fail($sformatf("address phase of %03h not taken at edge %0d after hresetn rose: ahb_hready low", offset, edge_index));
      return;
    end
    forever begin
      @(posedge hclk);
      if (ahb_hready) begin
        if (ahb_hresp && !error_first) fail($sformatf("AHB ERROR on %03h without its first cycle", offset));
        response = ahb_hresp ? ERROR : OKAY;
        rdata = ahb_hrdata;
        break;
      end
      error_first = ahb_hresp;
      if (++waits > 400) begin
        fail($sformatf("AHB data phase of %03h never ended", offset));
        break;
      end
    end
  endtask

  task automatic release_cases();
    bit [31:0] value;
    bit [31:0] written;
    int response;
    int waits;
    string where;
    default_slave = 1'b1;

    for (int late = 0; late < 2; late++) begin
      for (int edge_index = 1; edge_index <= 3; edge_index++) begin
        where = $sformatf("sampled at hclk edge %0d after hresetn rose %0.1f ns after an edge", edge_index,
                          late ? RELEASE_LATE : RELEASE_EARLY);

        // Read SAMPLE_INTERVAL first, so that a dropped read of ID finds other data on ahb_hrdata.
        ahb_read(SAMPLE_INTERVAL_ADDR, value);
        release_transfer(edge_index, late[0], 1'b0, ID_ADDR, 32'h0, value, response, waits);
        $display("[%0.1f ns] fabric_reset: read of ID %s: outcome %0d, %08h after %0d wait cycles", $realtime, where,
                 response, value, waits);
        if (response != OKAY) fail($sformatf("read of ID %s ended with outcome %0d, expected OKAY", where, response));
        else if (value != ID_VALUE) fail($sformatf("read of ID %s returned %08h with OKAY, expected %08h", where, value, ID_VALUE));
        if (response == OKAY && waits == 0) fail($sformatf("read of ID %s ended OKAY with no wait cycle", where));

        // write a new SAMPLE_INTERVAL, then read it back
        written = 32'h20 + 32'(3 * late + edge_index);
        release_transfer(edge_index, late[0], 1'b1, SAMPLE_INTERVAL_ADDR, written, value, response, waits);
        $display("[%0.1f ns] fabric_reset: write of SAMPLE_INTERVAL %s: outcome %0d after %0d wait cycles", $realtime, where,
                 response, waits);
        if (response != OKAY) fail($sformatf("write of SAMPLE_INTERVAL %s ended with outcome %0d, expected OKAY", where, response));
        if (response == OKAY && waits == 0) fail($sformatf("write of SAMPLE_INTERVAL %s ended OKAY with no wait cycle", where));
        ahb_read(SAMPLE_INTERVAL_ADDR, value);
        if (value != written)
          fail($sformatf("SAMPLE_INTERVAL reads back %08h after the write of %08h %s", value, written, where));
      end
    end
    default_slave = 1'b0;
  endtask

  // run: both_resets
  task automatic short_function_check(string when);
    longint prior;
    bit [39:0] key;
    $display("[%0.1f ns] both_resets: function check %s", $realtime, when);
    ahb_expect(ID_ADDR, ID_VALUE, "ID");
    ahb_expect(SAMPLE_INTERVAL_ADDR, 32'd16, "SAMPLE_INTERVAL");
    install_rows(1);
    prior = hits_total;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      lane_queue[bank % LANES].push_back(resident_of_bank(bank));
      lane_queue[(bank + 3) % LANES].push_back(fresh_key(bank, -1));
    end
    wait_cycles(40);
    wait_quiet(200);
    if (hits_total != prior + NUM_BANKS) fail($sformatf("%0d hits after the resets, expected %0d", hits_total - prior, NUM_BANKS));
    key = resident_of_bank(0);
    check_count_word(0, find_slot(key) / 4);
  endtask

  task automatic test_both_resets();
    bit [39:0] old_keys [$];
    bit [31:0] value;
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("[%0.1f ns] both_resets: starting without a reset", $realtime);
    wait_cycles(6);
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_lanes_ready();
    short_function_check("after the first reset");
    old_keys = resident_keys;

    $display("[%0.1f ns] both_resets: both again in mid-traffic", $realtime);
    hit_pct = 70;
    set_lanes(LANE_MIXED, 100);
    plan_sync();
    list_fill_delay = 80;
    for (int entry = 0; entry < 6; entry++) void'(plan_install(entry % NUM_BANKS, -1, -1));
    list_fill_delay = 20;
    list_launch();
    wait_cycles(60);
    background_transfer(1'b1, SAMPLE_INTERVAL_ADDR, 32'h31);
    key_set = old_keys;
    set_lanes(LANE_SET, 100);
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_background();
    wait_lanes_ready();
    wait_cycles(50);
    lanes_stop(500);
    wait_quiet(500);
    read_after_reset(SAMPLE_INTERVAL_ADDR, value);
    if (value != 32'd16) fail($sformatf("SAMPLE_INTERVAL %08h after both resets", value));
    short_function_check("after the second reset");
    finish_run();
  endtask

  // run: reset_sweep
  task automatic sweep_point(bit core, bit hclk_steps, int step);
    bit [31:0] prior;
    bit [31:0] written;
    bit [31:0] value;
    bit [31:0] later;
    bit [31:0] first_before;
    bit [31:0] first_written;
    bit [31:0] ignored;
    int first_response;
    string which;
    which = {core ? "rst_n" : "hresetn", hclk_steps ? " (hclk steps)" : " (clk steps)"};
    read_after_reset(SWAP_KEY_ADDR + 12'h28, prior);
    read_after_reset(SWAP_KEY_ADDR + 12'h30, first_before);
    written = $urandom;
    first_written = $urandom;
    background_transfer(1'b1, SWAP_KEY_ADDR + 12'h28, written);
    repeat (step) begin
      if (hclk_steps) @(posedge hclk);
      else @(posedge clk);
    end
    if (core) pulse_core_reset();
    else pulse_fabric_reset();
    wait_background();

    // a write in the first cycle after the release
    ahb_transfer(1'b1, SWAP_KEY_ADDR + 12'h30, first_written, 3'd2, ignored, first_response);
    if (first_response == TIMEOUT || first_response == ABORTED) fail($sformatf("%s reset at step %0d: the first write after it did not complete", which, step));
    read_after_reset(SWAP_KEY_ADDR + 12'h30, value);
    if (first_response == OKAY && value != first_written) fail($sformatf("%s reset at step %0d: the first write after it got OKAY and took no effect", which, step));
    if (first_response == ERROR && value != first_before) fail($sformatf("%s reset at step %0d: the first write after it got ERROR and took effect", which, step));

    read_after_reset(SWAP_KEY_ADDR + 12'h28, value);
    if (background_response == OKAY && value != written)
      fail($sformatf("%s reset at step %0d: write ended OKAY but SWAP_KEY[5] reads %08h", which, step, value));
    if (!core && background_response == ERROR) fail($sformatf("%s reset at step %0d: the write ended in ERROR", which, step));
    if (value != written && value != prior) fail("SWAP_KEY[5] holds neither its old nor its new value");
    wait_cycles(40);
    read_after_reset(SWAP_KEY_ADDR + 12'h28, later);
    if (later != value) fail($sformatf("%s reset at step %0d: the write landed after the release", which, step));
  endtask

  task automatic test_reset_sweep();
    int length;
    int clk_points;
    int hclk_points;
    power_on_reset();
    ahb_write(SWAP_KEY_ADDR + 12'h28, 32'h1111_1111);
    length = ahb_data_cycles;
    clk_points = int'($ceil(real'(length + 1) * HCLK_PERIOD / clk_period)) + 1;
    hclk_points = length + 2;
    $display("[%0.1f ns] reset_sweep: a write takes %0d hclk cycles; %0d clk and %0d hclk offsets per reset", $realtime, length, clk_points,
             hclk_points);
    for (int core = 1; core >= 0; core--) begin
      for (int step = 0; step < clk_points; step++) sweep_point(core[0], 1'b0, step);
      for (int step = 0; step < hclk_points; step++) sweep_point(core[0], 1'b1, step);
      $display("[%0.1f ns] reset_sweep: %s sweep done", $realtime, core ? "rst_n" : "hresetn");
    end
    wait_lanes_ready();
    finish_run();
  endtask

  // run: sampler
  task automatic sampler_check(string when);
    bit [31:0] key_low;
    bit [31:0] info;
    $display("[%0.1f ns] sampler: reading the table %s", $realtime, when);
    for (int j = 0; j < 16; j++) begin
      ahb_read(SAMPLE_KEY_ADDR + 12'(8 * j), key_low);
      ahb_read(SAMPLE_KEY_ADDR + 12'(8 * j + 4), info);
      if (info[8] != sampler_valid[j]) fail($sformatf("sampler entry %0d valid %0d, expected %0d (%s)", j, info[8], sampler_valid[j], when));
      else if (sampler_valid[j] && ({info[7:0], key_low} != sampler_key[j] || int'(info[31:16]) != sampler_count[j]))
        fail($sformatf("sampler entry %0d holds %010h count %0d, expected %010h count %0d (%s)", j, {info[7:0], key_low}, info[31:16],
                       sampler_key[j], sampler_count[j], when));
      if (info[15:9] != 0) fail($sformatf("sampler entry %0d has reserved bits set", j));
    end
  endtask

  // Give the sampler count miss cycles with lanes on the keys of key_set.
  task automatic sampler_misses(int cycles, int ready_pct);
    miss_ready_pct[0] = ready_pct;
    miss_ready_pct[1] = ready_pct;
    set_lanes(LANE_SET, 60);
    wait_cycles(cycles);
    drain();
    wait_cycles(5);
  endtask

  task automatic sampler_setup(int interval);
    write_ctrl(32'h0);
    ahb_write(SAMPLE_INTERVAL_ADDR, 32'(interval));
    sampler_interval = interval;
    write_ctrl(32'h2);
    sampler_clear();
    write_ctrl(32'h100);
    sampler_on = 1'b1;
  endtask

  // Miss one key on two lanes into the first entry and another on two lanes into the last, and hit one row on the
  // other four, until all three counts have stood at 65535 for a while.
  task automatic saturate_counts();
    entry_t entry;
    bit [39:0] first_missed;
    bit [39:0] last_missed;
    longint start;
    longint saturated_at;
    $display("[%0.1f ns] sampler: two keys missed into entries 0 and 15 and one row hit until all three counts saturate", $realtime);
    plan_sync();
    entry = plan_install(0, -1, -1);
    list_run();
    first_missed = fresh_key(1 % NUM_BANKS, -1);
    last_missed = fresh_key(2 % NUM_BANKS, -1);
    sampler_setup(1);

    // fill entries 0 to 15 one key at a time
    for (int j = 0; j < 16; j++) begin
      lane_queue[0].push_back(j == 0 ? first_missed : j == 15 ? last_missed : fresh_key(-1, -1));
      wait_cycles(30);
      wait_quiet(200);
    end
    if (sampler_key[0] != first_missed || sampler_key[15] != last_missed) fail("the sampler model did not place the two keys in entries 0 and 15");

    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = LANE_FIXED;
      lane_fixed[lane] = lane < 2 ? first_missed : lane < 4 ? last_missed : entry.key;
    end
    lane_load = 100;

    // Hold port 1 at random, so that port 0, whose key is the one sampled, serves both banks in turn.
    miss_ready_pct[1] = 50;
    start = cycle;
    saturated_at = 0;
    while (saturated_at == 0 || cycle < saturated_at + 300) begin
      wait_cycles(100);
      if (saturated_at == 0 && sampler_count[0] == 65535 && sampler_count[15] == 65535 && hit_count[entry.bank][entry.slot] == 65535)
        saturated_at = cycle;
      if (cycle - start > 180000) begin
        fail($sformatf("counts still short of 65535 after %0d cycles (samples %0d and %0d, hit %0d)", cycle - start, sampler_count[0],
                       sampler_count[15], hit_count[entry.bank][entry.slot]));
        break;
      end
    end
    drain();
    $display("[%0.1f ns] sampler: all three counts saturated after %0d cycles", $realtime, saturated_at - start);
    sampler_check("after 65,535 samples in entries 0 and 15");
    check_count_word(entry.bank, entry.slot / 4);
  endtask

  task automatic test_sampler();
    power_on_reset();

    $display("[%0.1f ns] sampler: interval 3 over six repeating keys", $realtime);
    key_set.delete();
    for (int i = 0; i < 6; i++) key_set.push_back(fresh_key(-1, -1));
    sampler_setup(3);
    sampler_misses(300, 60);
    sampler_check("after interval 3");

    $display("[%0.1f ns] sampler: disabled, misses leave the table alone", $realtime);
    write_ctrl(32'h0);
    sampler_on = 1'b0;
    sampler_misses(100, 100);
    sampler_check("while disabled");

    $display("[%0.1f ns] sampler: clear, then interval 0 acts as 1", $realtime);
    sampler_setup(0);
    sampler_check("after clear");
    sampler_misses(150, 50);
    sampler_check("after interval 0");

    $display("[%0.1f ns] sampler: more than 16 distinct keys, one at a time", $realtime);
    sampler_setup(1);
    for (int i = 0; i < 16; i++) begin
      lane_queue[i % LANES].push_back(fresh_key(-1, -1));
      wait_cycles(30);
    end
    wait_quiet(200);
    sampler_check("with 16 keys");
    lane_queue[0].push_back(fresh_key(-1, -1));
    wait_cycles(30);
    wait_quiet(200);
    sampler_check("after a 17th key, which replaces entry 0");
    for (int i = 0; i < 20; i++) begin
      lane_queue[i % LANES].push_back(fresh_key(-1, -1));
      wait_cycles(30);
    end
    wait_quiet(200);
    sampler_check("after 20 replacements");

    $display("[%0.1f ns] sampler: counts of repeated keys with interval 2, both miss ports", $realtime);
    key_set.delete();
    for (int j = 0; j < 4; j++) key_set.push_back(sampler_key[(j * 5) % 16]);
    ahb_write(SAMPLE_INTERVAL_ADDR, 32'd2);
    sampler_interval = 2;
    write_ctrl(32'h102);
    sampler_clear();
    sampler_misses(400, 40);
    sampler_check("after repeated keys");
    saturate_counts();
    write_ctrl(32'h2);
    sampler_on = 1'b0;
    sampler_clear();
    sampler_check("after the last clear");
    finish_run();
  endtask

  // run: random
  task automatic random_list(int entries);
    int kind;
    int bank;
    int bucket;
    int way;
    way_t chosen;
    plan_sync();
    while (list_q.size() < entries) begin
      kind = $urandom_range(99);
      bank = $urandom_range(NUM_BANKS - 1);
      if (kind < 40 || resident_keys.size() < 4) begin
        void'(plan_install(bank, -1, -1));
        continue;
      end
      bucket = $urandom_range(63);
      way = $urandom_range(3);
      chosen = plan_remap[bank][bucket][way];
      if (!chosen.valid) continue;
      void'(plan_replace(bank, bucket, way, kind < 70));
    end
  endtask

  task automatic random_register_work();
    bit [31:0] value;
    bit [39:0] key;
    int slot;
    int pick;
    pick = $urandom_range(4);
    case (pick)
      0: ahb_expect(ID_ADDR, ID_VALUE, "ID");
      1: begin
        value = $urandom_range(255);
        ahb_write(SAMPLE_INTERVAL_ADDR, value);
        ahb_expect(SAMPLE_INTERVAL_ADDR, value, "SAMPLE_INTERVAL");
      end
      2: check_remap($urandom_range(NUM_BANKS - 1), $urandom_range(63), $urandom_range(3));
      3: if (resident_keys.size() != 0) begin
        key = resident_keys[$urandom_range(resident_keys.size() - 1)];
        slot = find_slot(key);
        if (slot >= 0) check_count_word(key_bank(key), slot / 4);
      end
      default: ahb_expect(CONFIG_ADDR, CONFIG_VALUE, "CONFIG");
    endcase
  endtask

  task automatic test_random();
    int seed;
    bit [31:0] status;
    longint start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("[%0.1f ns] random: seed %0d", $realtime, seed);
    power_on_reset();
    install_rows(3);
    hit_pct = 70;
    set_lanes(LANE_MIXED, 70);
    for (int round = 0; round < 10; round++) begin
      lane_load = 30 + $urandom_range(70);
      hit_pct = 40 + $urandom_range(50);
      miss_ready_pct[0] = $urandom_range(2) == 0 ? 30 : 100;
      miss_ready_pct[1] = $urandom_range(2) == 0 ? 0 : 80;
      fill_req_ready_pct = $urandom_range(1) == 0 ? 50 : 100;
      list_fill_delay = 5 + $urandom_range(300);

      // Every other round sends half the keys to one bank, so its lane queues and credits run near their limits.
      hot_bank = -1;
      if (round % 2 == 1) begin
        hot_keys = resident_keys.find(item) with (key_bank(item) == round % NUM_BANKS);
        if (hot_keys.size() != 0) hot_bank = round % NUM_BANKS;
      end
      random_list(6 + $urandom_range(14));
      $display("[%0.1f ns] random: round %0d, list of %0d, load %0d%%, hits %0d%%, hot bank %0d", $realtime, round, list_q.size(), lane_load, hit_pct,
               hot_bank);
      list_launch();
      start = cycle;
      forever begin
        random_register_work();
        read_status(status);
        if (!status[SWAP_BUSY]) break;
        if ($urandom_range(9) == 0) begin
          miss_ready_pct[0] = 0;
          miss_ready_pct[1] = 0;
          wait_cycles(150);
          miss_ready_pct[0] = 100;
          miss_ready_pct[1] = 60;
        end
        if (cycle - start > 20000) begin
          fail("random list never finished");
          break;
        end
      end
      list_finish(100, 1'b0);
      for (int step = 0; step < 4; step++) random_register_work();
    end
    fill_req_ready_pct = 100;
    hot_bank = -1;
    drain();
    for (int step = 0; step < 6; step++) random_register_work();
    finish_run();
  endtask

  // run selection
  bit bench_ready = 1'b0;

  // Start with both resets released, so that asserting them is an edge whatever the start state.
  initial begin : main
    rst_n = 1'b1;
    hresetn = 1'b1;
    void'($value$plusargs("test=%s", test));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = LANE_IDLE;
      lane_seq[lane] = 0;
      lane_taken[lane] = 1'b0;
      lane_fixed[lane] = '0;
      lane_bank[lane] = -1;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      rsp_pulses[bank] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        last_hit_seq[bank][lane] = -1;
        last_miss_seq[bank][lane] = -1;
      end
      for (int slot = 0; slot < 256; slot++) row_store[bank][slot] = '0;
    end
    for (int port = 0; port < 2; port++) begin
      miss_ready_pct[port] = 100;
      miss_waiting[port] = 1'b0;
      miss_held[port] = '0;
    end
    for (int id = 0; id < 4; id++) fill_outstanding[id] = 1'b0;
    fill_current = '{0, '0, 0, 0, 1'b1};
    clear_reference();
    sampler_clear();
    check_hash_vectors();
    $display("[%0.1f ns] run %s with %0d banks", $realtime, test, NUM_BANKS);
    if (!(test inside {"basic", "latency", "workload", "swap_bulk", "swap_race", "miss_stall", "core_reset", "fabric_reset", "both_resets", "reset_sweep", "sampler", "random"})) begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    bench_ready = 1'b1;
  end

  // Give every run a process of its own, so that each compiles as a separate function.

  initial begin : run_basic
    wait (bench_ready);
    if (test == "basic") begin
      watchdog_limit = 40000;
      test_basic();
    end
  end

  initial begin : run_latency
    wait (bench_ready);
    if (test == "latency") begin
      watchdog_limit = 20000;
      test_latency();
    end
  end

  initial begin : run_workload
    wait (bench_ready);
    if (test == "workload") begin
      watchdog_limit = 40000;
      test_workload();
    end
  end

  initial begin : run_swap_bulk
    wait (bench_ready);
    if (test == "swap_bulk") begin
      watchdog_limit = 30000;
      test_swap_bulk();
    end
  end

  initial begin : run_swap_race
    wait (bench_ready);
    if (test == "swap_race") begin
      watchdog_limit = 30000;
      test_swap_race();
    end
  end

  initial begin : run_miss_stall
    wait (bench_ready);
    if (test == "miss_stall") begin
      watchdog_limit = 30000;
      test_miss_stall();
    end
  end

  initial begin : run_core_reset
    wait (bench_ready);
    if (test == "core_reset") begin
      watchdog_limit = 40000;
      test_core_reset();
    end
  end

  initial begin : run_fabric_reset
    wait (bench_ready);
    if (test == "fabric_reset") begin
      watchdog_limit = 30000;
      test_fabric_reset();
    end
  end

  initial begin : run_both_resets
    wait (bench_ready);
    if (test == "both_resets") begin
      watchdog_limit = 30000;
      test_both_resets();
    end
  end

  initial begin : run_reset_sweep
    wait (bench_ready);
    if (test == "reset_sweep") begin
      watchdog_limit = 60000;
      test_reset_sweep();
    end
  end

  initial begin : run_sampler
    wait (bench_ready);
    if (test == "sampler") begin
      watchdog_limit = 200000;
      test_sampler();
    end
  end

  initial begin : run_random
    wait (bench_ready);
    if (test == "random") begin
      watchdog_limit = 80000;
      test_random();
    end
  end

endmodule
