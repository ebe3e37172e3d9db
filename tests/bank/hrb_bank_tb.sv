// Bank partition unit testbench

module hrb_bank_tb;

  localparam logic [2:0] BANK = 3'd5;
  localparam int LANES = 8;
  localparam int TAGS = 4096;
  localparam int ALTS = 6;

  localparam logic [2:0] OP_INVALIDATE = 3'd1;
  localparam logic [2:0] OP_WRITE_ROW = 3'd2;
  localparam logic [2:0] OP_VALIDATE = 3'd3;
  localparam logic [2:0] OP_READ_REMAP = 3'd4;
  localparam logic [2:0] OP_READ_COUNT = 3'd5;

  typedef struct packed {
    logic [39:0] key;
    logic        check_latency;
  } send_t;

  typedef struct packed {
    logic [2:0]   op;
    logic [5:0]   bucket;
    logic [1:0]   way;
    logic [7:0]   slot;
    logic [39:0]  key;
    logic [255:0] data;
  } maint_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wake = 1'b0;
  logic [2:0]   bank_id = BANK;
  logic         bank_ready;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;
  logic [7:0]   req_valid = '0;
  logic [319:0] req_key = '0;
  logic [95:0]  req_tag = '0;
  logic [23:0]  req_bank = '0;
  logic [47:0]  req_bucket = '0;
  logic [7:0]   credit;
  logic         rsp_valid;
  logic [2:0]   rsp_lane;
  logic [11:0]  rsp_tag;
  logic [255:0] rsp_data;
  logic         maint_valid = 1'b0;
  logic [2:0]   maint_op = '0;
  logic [5:0]   maint_bucket = '0;
  logic [1:0]   maint_way = '0;
  logic [7:0]   maint_slot = '0;
  logic [39:0]  maint_key = '0;
  logic [255:0] maint_data = '0;
  logic         maint_done;
  logic         ret_valid;
  logic         ret_kind;
  logic [63:0]  ret_data;
  logic         ret_credit = 1'b0;

  hrb_bank dut (.*);

  always #0.5 clk = ~clk;

  // Reference state
  logic         remap_valid [64][4];
  logic [39:0]  remap_key [64][4];
  logic [7:0]   remap_slot [64][4];
  logic [255:0] rows [256];
  int           counts [256];

  // Scoreboard, indexed by tag
  logic         pending [TAGS];
  logic [2:0]   entry_lane [TAGS];
  logic [39:0]  entry_key [TAGS];
  int           entry_seq [TAGS];
  int           entry_sent [TAGS];
  logic         entry_latency [TAGS];
  logic         allow_miss [TAGS];
  int           alt_count [TAGS];
  logic [255:0] alt_row [TAGS][ALTS];
  logic [7:0]   alt_slot [TAGS][ALTS];
  int           outstanding = 0;
  logic [11:0]  next_tag = '0;

  // Bench state
  send_t        send_queue [LANES][$];
  maint_t       maint_queue [$];
  maint_t       maint_current;
  logic         maint_busy = 1'b0;
  int           credit_due [$];
  int           lane_credits [LANES];
  int           lane_seq [LANES];
  int           last_hit_seq [LANES];
  int           last_miss_seq [LANES];
  int           ret_credits_mirror = 4;
  int           cycle = 0;
  int           errors = 0;
  int           hits_seen = 0;
  int           misses_seen = 0;
  int           reads_seen = 0;
  int           latency_checked = 0;
  logic [63:0]  last_read = '0;
  logic         hold_credits = 1'b0;
  int           credit_delay = 3;
  logic         noise = 1'b1;
  logic         force_wake = 1'b0;
  logic         wake_prev1 = 1'b0;
  logic         wake_prev2 = 1'b0;
  int           reset_edges = 0;
  logic         drive_enable = 1'b0;
  logic         ignore_ready = 1'b0;
  logic         swap_running = 1'b0;
  logic         stray_pending = 1'b0;
  logic [2:0]   stray_op = '0;
  int           release_cycle = 0;
  logic [63:0]  random_state = 64'h2545_f491_4f6c_dd1d;
  int           gclk_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge dut.gclk) begin
    gclk_edges <= gclk_edges + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [255:0] random_row();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic logic [5:0] bucket_of(logic [39:0] key);
    return key[5:0] ^ key[11:6] ^ key[17:12] ^ key[37:32];
  endfunction

  // Make a key that falls into the given bucket
  function automatic logic [39:0] key_in_bucket(logic [5:0] bucket);
    logic [39:0] key;
    key = 40'(random64());
    key[5:0] = 6'd0;
    key[5:0] = bucket ^ bucket_of(key);
    return key;
  endfunction

  // Look a key up in the reference, with the operation in flight applied or not
  task automatic lookup_state(input logic [39:0] key, input logic with_pending, output logic found, output logic [7:0] slot, output logic [255:0] row);
    logic [5:0] bucket;
    logic       valid;
    logic [39:0] way_key;
    logic [7:0]  way_slot;
    bucket = bucket_of(key);
    found = 1'b0;
    slot = '0;
    row = '0;
    for (int way = 3; way >= 0; way--) begin
      valid = remap_valid[bucket][way];
      way_key = remap_key[bucket][way];
      way_slot = remap_slot[bucket][way];
      if (with_pending && maint_busy && maint_current.bucket == bucket && maint_current.way == 2'(way)) begin
        if (maint_current.op == OP_INVALIDATE) begin
          valid = 1'b0;
        end
        if (maint_current.op == OP_VALIDATE) begin
          valid = 1'b1;
          way_key = maint_current.key;
          way_slot = maint_current.slot;
        end
      end
      if (valid && way_key == key) begin
        found = 1'b1;
        slot = way_slot;
      end
    end
    if (found) begin
      row = rows[slot];
      if (with_pending && maint_busy && maint_current.op == OP_WRITE_ROW && maint_current.slot == slot) begin
        row = maint_current.data;
      end
    end
  endtask

  task automatic add_outcome(input logic [11:0] tag, input logic with_pending);
    logic         found;
    logic [7:0]   slot;
    logic [255:0] row;
    logic         known;
    lookup_state(entry_key[tag], with_pending, found, slot, row);
    if (!found) begin
      allow_miss[tag] = 1'b1;
    end else begin
      known = 1'b0;
      for (int index = 0; index < alt_count[tag]; index++) begin
        if (alt_row[tag][index] == row && alt_slot[tag][index] == slot) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        if (alt_count[tag] == ALTS) begin
          $display("BENCH FAIL: too many outcomes for tag %0d", tag);
          errors++;
        end else begin
          alt_row[tag][alt_count[tag]] = row;
          alt_slot[tag][alt_count[tag]] = slot;
          alt_count[tag]++;
        end
      end
    end
  endtask

  // Every state that a queued probe can still meet is a legal outcome
  task automatic widen_outcomes();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (pending[tag]) begin
        add_outcome(12'(tag), 1'b1);
      end
    end
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic clear_reference();
    for (int bucket = 0; bucket < 64; bucket++) begin
      for (int way = 0; way < 4; way++) begin
        remap_valid[bucket][way] = 1'b0;
        remap_key[bucket][way] = '0;
        remap_slot[bucket][way] = '0;
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      counts[slot] = 0;
    end
  endtask

  task automatic clear_bench();
    for (int tag = 0; tag < TAGS; tag++) begin
      pending[tag] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      send_queue[lane].delete();
      lane_credits[lane] = 4;
      last_hit_seq[lane] = -1;
      last_miss_seq[lane] = -1;
    end
    outstanding = 0;
    maint_queue.delete();
    maint_busy = 1'b0;
    credit_due.delete();
    ret_credits_mirror = 4;
  endtask

  // Monitor
  task automatic check_outputs();
    logic [63:0] expected;
    logic        matched;
    logic [11:0] tag;

    if (reset_edges >= 1) begin
      if (rsp_valid || ret_valid || maint_done || (|credit)) begin
        fail("an output is active after the first edge in reset");
      end
      return;
    end

    // Maintenance completion
    if (maint_done) begin
      if (!maint_busy) begin
        fail("maint_done without an operation");
      end else begin
        case (maint_current.op)
          OP_INVALIDATE: begin
            remap_valid[maint_current.bucket][maint_current.way] = 1'b0;
          end
          OP_WRITE_ROW: begin
            rows[maint_current.slot] = maint_current.data;
          end
          OP_VALIDATE: begin
            remap_valid[maint_current.bucket][maint_current.way] = 1'b1;
            remap_key[maint_current.bucket][maint_current.way] = maint_current.key;
            remap_slot[maint_current.bucket][maint_current.way] = maint_current.slot;
            counts[maint_current.slot] = 0;
          end
          default: begin
            if (!(ret_valid && ret_kind)) begin
              fail("read done without its data on the return bus");
            end
          end
        endcase
        maint_busy = 1'b0;
      end
    end

    // Return bus
    if (ret_valid && ret_kind) begin
      reads_seen++;
      last_read = ret_data;
      if (!maint_done) begin
        fail("read data without maint_done");
      end
      if (maint_current.op == OP_READ_REMAP) begin
        expected = {15'd0, remap_valid[maint_current.bucket][maint_current.way], remap_slot[maint_current.bucket][maint_current.way], remap_key[maint_current.bucket][maint_current.way]};
      end else begin
        for (int field = 0; field < 4; field++) begin
          expected[16*field +: 16] = 16'(counts[{maint_current.slot[7:2], 2'(field)}]);
        end
      end
      if (ret_data != expected) begin
        fail($sformatf("read op %0d returned %h, expected %h", maint_current.op, ret_data, expected));
      end
    end

    if (ret_valid && !ret_kind) begin
      misses_seen++;
      ret_credits_mirror--;
      if (ret_credits_mirror < 0) begin
        fail("miss sent without a return credit");
      end
      if (!hold_credits) begin
        credit_due.push_back(cycle + 1 + random_below(credit_delay));
      end
      tag = ret_data[54:43];
      if (ret_data[63:55] != 9'd0) begin
        fail("miss upper bits not zero");
      end
      if (!pending[tag]) begin
        fail($sformatf("miss for tag %0d that is not outstanding", tag));
      end else begin
        if (ret_data[42:40] != entry_lane[tag] || ret_data[39:0] != entry_key[tag]) begin
          fail($sformatf("miss for tag %0d has the wrong lane or key", tag));
        end
        if (!allow_miss[tag]) begin
          fail($sformatf("tag %0d key %h missed but must hit", tag, entry_key[tag]));
        end
        if (entry_seq[tag] <= last_miss_seq[entry_lane[tag]]) begin
          fail($sformatf("miss of lane %0d out of order", entry_lane[tag]));
        end
        last_miss_seq[entry_lane[tag]] = entry_seq[tag];
        pending[tag] = 1'b0;
        outstanding--;
      end
    end

    // Responses
    if (rsp_valid) begin
      hits_seen++;
      tag = rsp_tag;
      if (!pending[tag]) begin
        fail($sformatf("response for tag %0d that is not outstanding", tag));
      end else begin
        if (rsp_lane != entry_lane[tag]) begin
          fail($sformatf("response for tag %0d on lane %0d, sent on %0d", tag, rsp_lane, entry_lane[tag]));
        end
        matched = 1'b0;
        for (int index = 0; index < alt_count[tag]; index++) begin
          if (!matched && alt_row[tag][index] == rsp_data) begin
            matched = 1'b1;
            if (counts[alt_slot[tag][index]] < 65535) begin
              counts[alt_slot[tag][index]]++;
            end
          end
        end
        if (!matched) begin
          fail($sformatf("tag %0d key %h returned a row it may not see", tag, entry_key[tag]));
        end
        if (entry_latency[tag]) begin
          latency_checked++;
          if (cycle - (entry_sent[tag] + 1) != 3) begin
            fail($sformatf("hit latency E2 to E5 is %0d edges", cycle - (entry_sent[tag] + 1)));
          end
        end
        if (entry_seq[tag] <= last_hit_seq[entry_lane[tag]]) begin
          fail($sformatf("response of lane %0d out of order", entry_lane[tag]));
        end
        last_hit_seq[entry_lane[tag]] = entry_seq[tag];
        pending[tag] = 1'b0;
        outstanding--;
      end
    end

    if (scan_out != 5'd0) begin
      fail("scan_out is not tied low before scan insertion");
    end

    // Lane credits, none before the sweep is done
    if ((|credit) && !bank_ready) begin
      fail("a request was granted before bank_ready");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (credit[lane]) begin
        lane_credits[lane]++;
        if (lane_credits[lane] > 4) begin
          fail($sformatf("lane %0d got a credit it never spent", lane));
        end
      end
    end
  endtask

  function automatic logic work_waiting();
    logic waiting;
    waiting = (maint_queue.size() != 0) || (credit_due.size() != 0) || stray_pending;
    for (int lane = 0; lane < LANES; lane++) begin
      waiting = waiting || (send_queue[lane].size() != 0);
    end
    return waiting;
  endfunction

  // Driver, acting like the top's launch registers
  task automatic drive_inputs();
    logic  wake_now;
    logic  can_send;
    send_t request;
    logic [11:0] tag;

    req_valid = '0;
    maint_valid = 1'b0;
    ret_credit = 1'b0;

    wake_now = drive_enable && (force_wake || work_waiting());
    can_send = wake_now && wake_prev1 && wake_prev2 && rst_n && (bank_ready || ignore_ready);

    for (int lane = 0; lane < LANES; lane++) begin
      if (can_send && send_queue[lane].size() != 0 && lane_credits[lane] > 0) begin
        request = send_queue[lane].pop_front();
        while (pending[next_tag]) begin
          next_tag++;
        end
        tag = next_tag;
        next_tag++;
        pending[tag] = 1'b1;
        outstanding++;
        entry_lane[tag] = 3'(lane);
        entry_key[tag] = request.key;
        entry_seq[tag] = lane_seq[lane];
        entry_sent[tag] = cycle;
        entry_latency[tag] = request.check_latency;
        allow_miss[tag] = 1'b0;
        alt_count[tag] = 0;
        add_outcome(tag, 1'b0);
        add_outcome(tag, 1'b1);
        lane_seq[lane]++;
        lane_credits[lane]--;
        req_valid[lane] = 1'b1;
        req_bank[3*lane +: 3] = BANK;
        req_key[40*lane +: 40] = request.key;
        req_tag[12*lane +: 12] = tag;
        req_bucket[6*lane +: 6] = bucket_of(request.key);
      end else if (noise && random_below(4) == 0) begin
        // Requests for other banks share the row bus
        req_valid[lane] = 1'b1;
        req_bank[3*lane +: 3] = BANK ^ 3'(1 + random_below(7));
        req_key[40*lane +: 40] = 40'(random64());
        req_tag[12*lane +: 12] = 12'(random64());
        req_bucket[6*lane +: 6] = 6'(random64());
      end
    end

    if (can_send && !maint_busy && maint_queue.size() != 0) begin
      maint_current = maint_queue.pop_front();
      maint_busy = 1'b1;
      maint_valid = 1'b1;
      maint_op = maint_current.op;
      maint_bucket = maint_current.bucket;
      maint_way = maint_current.way;
      maint_slot = maint_current.slot;
      maint_key = maint_current.key;
      maint_data = maint_current.data;
      widen_outcomes();
    end else if (can_send && !maint_busy && stray_pending) begin
      // An operation code that the partition must ignore, with maint_valid
      maint_valid = 1'b1;
      maint_op = stray_op;
      maint_bucket = 6'(random64());
      maint_way = 2'(random64());
      maint_slot = 8'(random64());
      stray_pending = 1'b0;
    end else if (noise && random_below(8) == 0) begin
      // Operations for other banks share the payload wires, without maint_valid
      maint_op = 3'(1 + random_below(5));
      maint_data = random_row();
    end

    if (can_send && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      ret_credit = 1'b1;
      ret_credits_mirror++;
    end

    wake = wake_now;
    wake_prev2 = wake_prev1;
    wake_prev1 = wake_now;
  endtask

  always @(negedge clk) begin
    check_outputs();
    drive_inputs();
  end

  // Test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_maint(input maint_t operation);
    int start;
    start = cycle;
    maint_queue.push_back(operation);
    @(posedge clk);
    while (maint_busy || maint_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail("maintenance operation did not finish");
        return;
      end
    end
  endtask

  task automatic maint_op_run(input logic [2:0] op, input logic [5:0] bucket, input logic [1:0] way, input logic [7:0] slot, input logic [39:0] key, input logic [255:0] data);
    maint_t operation;
    operation.op = op;
    operation.bucket = bucket;
    operation.way = way;
    operation.slot = slot;
    operation.key = key;
    operation.data = data;
    run_maint(operation);
  endtask

  task automatic swap(input logic [5:0] bucket, input logic [1:0] way, input logic [7:0] slot, input logic [39:0] key, input logic [255:0] data);
    maint_op_run(OP_INVALIDATE, bucket, way, '0, '0, '0);
    maint_op_run(OP_WRITE_ROW, '0, '0, slot, '0, data);
    maint_op_run(OP_VALIDATE, bucket, way, slot, key, '0);
  endtask

  task automatic read_remap(input logic [5:0] bucket, input logic [1:0] way);
    maint_op_run(OP_READ_REMAP, bucket, way, '0, '0, '0);
  endtask

  task automatic read_count(input logic [7:0] slot);
    maint_op_run(OP_READ_COUNT, '0, '0, slot, '0, '0);
  endtask

  task automatic lookup(input int lane, input logic [39:0] key, input logic check_latency);
    send_t request;
    request.key = key;
    request.check_latency = check_latency;
    send_queue[lane].push_back(request);
  endtask

  task automatic drain(input string phase);
    int start;
    logic busy_bench;
    start = cycle;
    busy_bench = 1'b1;
    while (busy_bench) begin
      @(posedge clk);
      busy_bench = work_waiting() || maint_busy || (outstanding != 0);
      for (int lane = 0; lane < LANES; lane++) begin
        busy_bench = busy_bench || (lane_credits[lane] != 4);
      end
      busy_bench = busy_bench || (ret_credits_mirror != 4 && !hold_credits);
      if (cycle - start > 20000) begin
        fail($sformatf("%s did not drain: %0d outstanding", phase, outstanding));
        busy_bench = 1'b0;
      end
    end
  endtask

  task automatic apply_reset(input int length);
    // Assert between edges, as an outside reset would
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    drive_enable = 1'b0;
    repeat (length) @(posedge clk);
    clear_bench();
    clear_reference();
    #0.3;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // The synchronizer releases at the second edge, or at once in scan_mode, and
  // the sweep then takes one edge for each of the 64 buckets.
  task automatic wait_ready();
    int expected;
    expected = scan_mode ? 64 : 66;
    while (!bank_ready) begin
      @(posedge clk);
      if (cycle - release_cycle > 200) begin
        fail("bank_ready never rose");
        return;
      end
    end
    if (cycle - release_cycle != expected) begin
      fail($sformatf("bank_ready rose %0d cycles after release, expected %0d", cycle - release_cycle, expected));
    end
    $display("  bank_ready %0d cycles after release", cycle - release_cycle);
    drive_enable = 1'b1;
  endtask

  // Resident keys installed by the bench
  logic [39:0]  resident_key [$];
  logic [7:0]   resident_slot [$];

  task automatic install(input logic [5:0] bucket, input logic [1:0] way, input logic [7:0] slot);
    logic [39:0] key;
    key = key_in_bucket(bucket);
    swap(bucket, way, slot, key, random_row());
    resident_key.push_back(key);
    resident_slot.push_back(slot);
  endtask

  function automatic logic [39:0] absent_key();
    logic [39:0] key;
    logic        found;
    found = 1'b1;
    while (found) begin
      key = 40'(random64());
      found = 1'b0;
      for (int index = 0; index < resident_key.size(); index++) begin
        found = found || (resident_key[index] == key);
      end
    end
    return key;
  endfunction

  // Tests
  task automatic test_sweep();
    $display("test sweep: tables cleared after reset, nothing granted before ready");
    apply_reset(16);
    // Send one request during the sweep, which must wait for bank_ready
    drive_enable = 1'b1;
    ignore_ready = 1'b1;
    lookup(2, 40'h12_3456_789a, 1'b0);
    while (send_queue[2].size() != 0) begin
      @(posedge clk);
    end
    ignore_ready = 1'b0;
    if (bank_ready) begin
      fail("request was not sent during the sweep");
    end
    wait_ready();
    drain("sweep");
    // Read a spread of buckets and counter words back as zero
    for (int bucket = 0; bucket < 64; bucket += 9) begin
      read_remap(6'(bucket), 2'(bucket % 4));
    end
    for (int slot = 0; slot < 256; slot += 37) begin
      read_count(8'(slot));
    end
  endtask

  task automatic test_install();
    $display("test install: fill buckets, install into a middle way last");
    for (int index = 0; index < 24; index++) begin
      install(6'(index * 5 + 3), 2'(index % 4), 8'(index * 7 + 1));
    end
    // Ways 0, 1 and 3 first, then way 2 of the same bucket
    install(6'd40, 2'd0, 8'd200);
    install(6'd40, 2'd1, 8'd201);
    install(6'd40, 2'd3, 8'd203);
    install(6'd40, 2'd2, 8'd202);
    for (int way = 0; way < 4; way++) begin
      read_remap(6'd40, 2'(way));
    end
  endtask

  task automatic test_unknown_ops();
    logic [2:0] codes [3];
    int timed;
    $display("test unknown ops: codes 0, 6 and 7 with maint_valid take no slot and give no maint_done");
    codes = '{3'd0, 3'd6, 3'd7};
    timed = latency_checked;
    for (int code = 0; code < 3; code++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // Grant the last lane first, so that the maintenance slot is next in the round robin
        lookup(LANES - 1, resident_key[random_below(resident_key.size())], 1'b0);
        drain("unknown op lead");
        stray_op = codes[code];
        stray_pending = 1'b1;
        lookup(lane, resident_key[random_below(resident_key.size())], 1'b1);
        drain("unknown op");
      end
    end
    if (latency_checked - timed != 3 * LANES) begin
      fail("a lookup beside an unknown operation was not timed");
    end
    read_remap(6'd40, 2'd2);
  endtask

  task automatic test_duplicate();
    logic [39:0] key;
    $display("test duplicate: a key in several ways hits the lowest");
    key = key_in_bucket(6'd61);
    for (int way = 3; way >= 0; way--) begin
      swap(6'd61, 2'(way), 8'(228 + way), key, random_row());
    end
    for (int way = 0; way < 4; way++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lookup(lane, key, 1'b0);
      end
      drain("duplicate");
      maint_op_run(OP_INVALIDATE, 6'd61, 2'(way), '0, '0, '0);
    end
    read_count(8'd228);
  endtask

  task automatic test_lanes();
    $display("test lanes: a hit and a miss on every lane, latency E2 to E5 is 3 edges");
    for (int lane = 0; lane < LANES; lane++) begin
      lookup(lane, resident_key[random_below(resident_key.size())], 1'b1);
      drain("hit");
      lookup(lane, absent_key(), 1'b0);
      drain("miss");
    end
    if (latency_checked < LANES) begin
      fail("not every lane had its latency checked");
    end
  endtask

  task automatic test_counter();
    int base;
    logic [39:0] keys [4];
    $display("test counter: back-to-back hits on one counter word");
    // Four slots of one word, one per lane, then one slot from every lane
    base = 240;
    for (int way = 0; way < 4; way++) begin
      keys[way] = key_in_bucket(6'd20 + 6'(way));
      swap(6'd20 + 6'(way), 2'(way), 8'(base + way), keys[way], random_row());
    end
    for (int round = 0; round < 6; round++) begin
      for (int way = 0; way < 4; way++) begin
        lookup(way, keys[way], 1'b0);
        lookup(way + 4, keys[way], 1'b0);
      end
    end
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lookup(lane, keys[2], 1'b0);
      end
    end
    drain("counter");
    read_count(8'(base));
    if (last_read != {16'd12, 16'd44, 16'd12, 16'd12}) begin
      fail($sformatf("count word %h", last_read));
    end
  endtask

  task automatic test_traffic(input int requests);
    int sent;
    $display("test traffic: %0d random lookups with reads in between", requests);
    sent = 0;
    while (sent < requests) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (send_queue[lane].size() < 3 && random_below(8) != 0) begin
          if (random_below(10) < 7) begin
            lookup(lane, resident_key[random_below(resident_key.size())], 1'b0);
          end else begin
            lookup(lane, absent_key(), 1'b0);
          end
          sent++;
        end
      end
      if (random_below(40) == 0) begin
        if (random_below(2) == 0) begin
          read_count(resident_slot[random_below(resident_slot.size())]);
        end else begin
          read_remap(6'(random_below(64)), 2'(random_below(4)));
        end
      end
      @(posedge clk);
    end
    drain("traffic");
  endtask

  task automatic test_swap_race(input int rounds);
    logic [7:0]   slot;
    logic [39:0]  old_key;
    logic [39:0]  new_key;
    logic [39:0]  other_key;
    logic [255:0] new_row;
    int           index;
    int           ways [4];
    $display("test swap race: probes of the old and new key during a swap into the same slot");
    // Resident entries 24 to 27 hold ways 0, 1, 3 and 2 of bucket 40
    ways = '{0, 1, 3, 2};
    for (int round = 0; round < rounds; round++) begin
      index = 24 + random_below(4);
      old_key = resident_key[index];
      slot = resident_slot[index];
      other_key = resident_key[24 + ((index - 24 + 1) % 4)];
      new_key = key_in_bucket(6'd40);
      new_row = ~rows[slot] ^ (random_row() & random_row());
      // Give the old row some hits first
      for (int lane = 0; lane < LANES; lane++) begin
        lookup(lane, old_key, 1'b0);
      end
      drain("race warm-up");
      swap_running = 1'b1;
      fork
        begin
          swap(6'd40, 2'(ways[index - 24]), slot, new_key, new_row);
          swap_running = 1'b0;
        end
        begin
          while (swap_running) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (send_queue[lane].size() < 2) begin
                case (random_below(3))
                  0: lookup(lane, old_key, 1'b0);
                  1: lookup(lane, new_key, 1'b0);
                  default: lookup(lane, other_key, 1'b0);
                endcase
              end
            end
            @(posedge clk);
          end
        end
      join
      // Hits right after VALIDATE count from zero
      for (int lane = 0; lane < LANES; lane++) begin
        lookup(lane, new_key, 1'b0);
      end
      drain("race");
      read_count(slot);
      resident_key[index] = new_key;
    end
  endtask

  task automatic test_backpressure();
    int misses_before;
    int credits_before;
    $display("test backpressure: misses with no return credit, read data goes first");
    hold_credits = 1'b1;
    misses_before = misses_seen;
    for (int round = 0; round < 5; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lookup(lane, absent_key(), 1'b0);
      end
    end
    wait_cycles(120);
    if (misses_seen - misses_before != 4) begin
      fail($sformatf("%0d misses sent on 4 return credits", misses_seen - misses_before));
    end
    credits_before = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      credits_before += lane_credits[lane];
    end
    // Read data never waits behind the stalled misses
    begin
      int start;
      start = cycle;
      read_remap(6'd40, 2'd1);
      if (cycle - start > 12) begin
        fail("read data waited behind misses");
      end
    end
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      credits_before -= lane_credits[lane];
    end
    if (credits_before != 0) begin
      fail("lane credits moved while the miss FIFO was full");
    end
    // Return the credits slowly
    hold_credits = 1'b0;
    credit_delay = 6;
    for (int count = 0; count < 4; count++) begin
      credit_due.push_back(cycle + 5 * count);
    end
    drain("backpressure");
    credit_delay = 3;
  endtask

  task automatic test_idle();
    int edges;
    $display("test idle: the gated clock stops with every output idle");
    noise = 1'b1;
    drain("idle");
    wait_cycles(10);
    edges = gclk_edges;
    wait_cycles(50);
    if (gclk_edges != edges) begin
      fail($sformatf("gated clock ran %0d edges while idle", gclk_edges - edges));
    end
    $display("  gated clock edges in 50 idle cycles: %0d", gclk_edges - edges);
    if (rsp_valid || ret_valid || maint_done || (|credit)) begin
      fail("an output is active while the clock is stopped");
    end
    // Return credits one at a time while idle
    hold_credits = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lookup(lane, absent_key(), 1'b0);
    end
    wait_cycles(40);
    for (int count = 0; count < 4; count++) begin
      credit_due.push_back(cycle);
      wait_cycles(30);
      edges = gclk_edges;
      wait_cycles(10);
      if (gclk_edges != edges) begin
        fail("gated clock did not stop between credits");
      end
    end
    hold_credits = 1'b0;
    // Wake and probe from the stopped state: latency unchanged
    edges = latency_checked;
    for (int lane = 0; lane < LANES; lane++) begin
      lookup(lane, absent_key(), 1'b0);
      drain("idle miss");
      wait_cycles(20);
      lookup(lane, resident_key[random_below(resident_key.size())], 1'b1);
      drain("idle hit");
      wait_cycles(20);
    end
    if (ret_credits_mirror != 4) begin
      fail("return credits lost while idle");
    end
    if (latency_checked - edges != LANES) begin
      fail("a hit from the stopped state was not timed");
    end
  endtask

  task automatic test_reset();
    maint_t operation;
    $display("test reset: core reset in mid-traffic and mid-swap, then lookups miss");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int count = 0; count < 3; count++) begin
        lookup(lane, resident_key[random_below(resident_key.size())], 1'b0);
      end
    end
    operation.bucket = 6'd40;
    operation.way = 2'd1;
    operation.slot = 8'd250;
    operation.key = key_in_bucket(6'd40);
    operation.data = random_row();
    operation.op = OP_INVALIDATE;
    maint_queue.push_back(operation);
    operation.op = OP_WRITE_ROW;
    maint_queue.push_back(operation);
    operation.op = OP_VALIDATE;
    maint_queue.push_back(operation);
    wait_cycles(4 + random_below(8));
    apply_reset(16);
    wait_ready();
    for (int lane = 0; lane < LANES; lane++) begin
      lookup(lane, resident_key[random_below(resident_key.size())], 1'b0);
    end
    drain("after reset");
    read_count(resident_slot[0]);
    read_remap(6'd40, 2'd1);
    resident_key.delete();
    resident_slot.delete();
  endtask

  task automatic test_scan_reset();
    $display("test scan reset: rst_n straight through in scan_mode, then lookups miss");
    scan_mode = 1'b1;
    wait_cycles(4);
    apply_reset(16);
    wait_ready();
    wait_cycles(4);
    scan_mode = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lookup(lane, resident_key[random_below(resident_key.size())], 1'b0);
    end
    drain("after scan reset");
    read_remap(6'd40, 2'd2);
    resident_key.delete();
    resident_slot.delete();
  endtask

  task automatic test_saturation();
    $display("test saturation: 65,600 hits on one slot");
    install(6'd62, 2'd0, 8'd17);
    for (int round = 0; round < 8200; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lookup(lane, resident_key[resident_key.size() - 1], 1'b0);
      end
      while (send_queue[0].size() > 2) begin
        @(posedge clk);
      end
    end
    drain("saturation");
    read_count(8'd17);
    if (last_read[16 +: 16] != 16'hffff) begin
      fail($sformatf("count of slot 17 is %0d", last_read[16 +: 16]));
    end
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    string test;
    longint seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    clear_bench();
    clear_reference();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_seq[lane] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      pending[tag] = 1'b0;
    end
    $display("hrb_bank unit test, seed %0d, test %s", seed, test);

    test_sweep();
    test_install();
    test_lanes();
    test_unknown_ops();
    test_duplicate();
    test_counter();
    test_traffic(3000);
    test_swap_race(6);
    test_backpressure();
    test_idle();
    if (test == "all" || test == "saturation") begin
      test_saturation();
    end
    test_reset();
    test_install();
    test_traffic(500);
    test_scan_reset();

    $display("hits %0d, misses %0d, reads %0d, latency checks %0d", hits_seen, misses_seen, reads_seen, latency_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
