// Test sequence of the top's unit tests

  logic [31:0] value;
  logic [39:0] swap_keys [32];
  logic [31:0] swap_entries [32];

  task automatic reset_lane_checks();
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 8; lane++) begin
        last_response[bank][lane] = -1;
        last_miss[bank][lane] = -1;
      end
    end
    for (int lane = 0; lane < 8; lane++) lane_sequence[lane] = 0;
  endtask

  task automatic check_registers();
    $display("registers: ID, CONFIG, errors, read-back");
    expect_register(32'h000, 32'h4852_4201);
    expect_register(32'h004, (NB == 8) ? 32'h1020_0048 : 32'h1020_0046);
    expect_register(32'h014, 32'd16);
    expect_error(1'b0, 32'h024, 3'd2);
    expect_error(1'b0, 32'h300, 3'd2);
    expect_error(1'b1, 32'h27C + 32'h4, 3'd2);
    expect_error(1'b0, 32'h000, 3'd1);
    expect_error(1'b0, 32'h002, 3'd2);
    write_register(32'h014, 32'h0000_0105);
    expect_register(32'h014, 32'h0000_0005);
    write_register(32'h010, 32'd40);
    expect_register(32'h010, 32'd32);
    write_register(32'h010, 32'd0);
    write_register(32'h118, 32'h1234_5678);
    write_register(32'h11C, 32'hFFFF_FFFF);
    expect_register(32'h118, 32'h1234_5678);
    expect_register(32'h11C, 32'h733F_FFFF);
    write_register(32'h1F0, 32'h5A5A_0F0F);
    expect_register(32'h1F0, 32'h5A5A_0F0F);
    write_register(32'h1F4, 32'hA5A5_F0F0);
    expect_register(32'h1F4, 32'h2125_F0F0);
    expect_register(32'h118, 32'h1234_5678);
    expect_register(32'h1F0, 32'h5A5A_0F0F);
    write_register(32'h000, 32'h0);
    expect_register(32'h000, 32'h4852_4201);
    expect_register(32'h008, 32'h0);
    write_register(32'h008, 32'h0000_0103);
    expect_register(32'h008, 32'h0000_0100);
    write_register(32'h008, 32'h0);
    expect_register(32'h200, 32'h0);
    expect_register(32'h204, 32'h0);
  endtask

  task automatic check_latency();
    $display("latency: one hit per lane on quiet banks");
    latency_min = 1000;
    latency_max = 0;
    for (int lane = 0; lane < 8; lane++) begin
      push_lookup(lane, key_for_bank(lane % NB, 1'b0));
      repeat (12) @(posedge clk);
    end
    drain_lookups(200);
    if (latency_min != 7 || latency_max != 7) begin
      $display("FAIL: hit latency %0d to %0d, expected 7", latency_min, latency_max);
      errors++;
    end
  endtask

  task automatic queue_traffic(input int count, input int miss_percent, input int ready_percent);
    $display("traffic: %0d lookups a lane, %0d%% misses, miss ports ready %0d%%", count, miss_percent,
             ready_percent);
    miss_ready_percent = ready_percent;
    for (int lane = 0; lane < 8; lane++) begin
      for (int index = 0; index < count; index++) begin
        automatic int bank = $urandom % NB;
        push_lookup(lane, key_for_bank(bank, ($urandom % 100) < miss_percent));
      end
    end
  endtask

  task automatic run_traffic(input int count, input int miss_percent, input int ready_percent);
    queue_traffic(count, miss_percent, ready_percent);
    drain_lookups(count * 400);
    miss_ready_percent = 100;
  endtask

  task automatic check_sampler();
    logic [39:0] keys [4];
    int miss_cycles;
    int total;
    $display("sampler: interval 1, four keys");
    for (int index = 0; index < 4; index++) keys[index] = key_for_bank(index % NB, 1'b1);
    write_register(32'h014, 32'd1);
    write_register(32'h008, 32'h0000_0102);
    miss_cycles = miss_cycle_count;
    for (int index = 0; index < 40; index++) push_lookup(index % 8, keys[index % 4]);
    drain_lookups(4000);
    miss_cycles = miss_cycle_count - miss_cycles;
    repeat (10) @(posedge clk);
    total = 0;
    for (int entry = 0; entry < 16; entry++) begin
      logic [31:0] low;
      logic [31:0] info;
      read_register(32'h200 + 8 * entry, low);
      read_register(32'h204 + 8 * entry, info);
      if (info[8]) begin
        automatic bit known = 1'b0;
        for (int index = 0; index < 4; index++) begin
          if ({info[7:0], low} == keys[index]) known = 1'b1;
        end
        if (!known || entry >= 4) begin
          $display("FAIL: sampler entry %0d holds %h", entry, {info[7:0], low});
          errors++;
        end
        total += int'(info[31:16]);
      end
    end
    if (total != miss_cycles) begin
      $display("FAIL: sampler counted %0d of %0d miss cycles", total, miss_cycles);
      errors++;
    end
    write_register(32'h008, 32'h0000_0002);
    expect_register(32'h204, 32'h0);
  endtask

  task automatic run_swap_list(input int count, input bit with_mread);
    int first;
    int cursor;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    $display("swap: %0d entries%s", count, with_mread ? " with a maintenance read" : "");
    first = operation_log.size();
    for (int index = 0; index < count; index++) begin
      automatic int bank = (index * 3 + 1) % 8;
      swap_keys[index] = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
      swap_entries[index] = {1'b0, 3'(bank), 2'b00, 2'(index), 2'b00, 6'(index * 5), 8'(index * 7),
                             swap_keys[index][39:32]};
      write_register(32'h100 + 8 * index, swap_keys[index][31:0]);
      write_register(32'h104 + 8 * index, swap_entries[index]);
    end
    write_register(32'h010, count);
    for (int index = 0; index < count; index++) begin
      if (int'(swap_entries[index][30:28]) < NB) expected_ids.push_back(2'(index));
    end
    write_register(32'h008, 32'h1);
    read_register(32'h00C, status);
    if (!status[0] && count > 0) begin
      $display("FAIL: SWAP_BUSY did not rise");
      errors++;
    end
    if (count > 0) begin
      write_register(32'h010, 32'd3);
      expect_register(32'h010, count);
      expect_register(32'h100, swap_keys[0][31:0]);
      expect_register(32'h104, swap_entries[0]);
    end
    if (with_mread) begin
      write_register(32'h018, 32'h0002_2D01 | 32'h10);
      do read_register(32'h00C, status); while (status[2]);
      read_register(32'h01C, low);
      read_register(32'h020, high);
      if ({high, low} != {8'hA5, 5'd1, 3'd5, 2'd2, 6'h2D, 6'h2D, 2'b00, 32'hC0DE_0000}) begin
        $display("FAIL: maintenance read returned %h", {high, low});
        errors++;
      end
    end
    wait_swap_done();
    read_register(32'h00C, status);
    if (status[13:8] != 6'(count)) begin
      $display("FAIL: SWAP_DONE %0d, expected %0d", status[13:8], count);
      errors++;
    end

    // Operations of each valid entry, in list order
    cursor = first;
    for (int index = 0; index < count; index++) begin
      automatic int bank = int'(swap_entries[index][30:28]);
      if (bank >= NB) continue;
      for (int op = 1; op <= 3; op++) begin
        while (cursor < operation_log.size() && operation_log[cursor].op > 3'd3) cursor++;
        if (cursor >= operation_log.size()) begin
          $display("FAIL: entry %0d operation %0d missing", index, op);
          errors++;
          break;
        end
        if (operation_log[cursor].op != 3'(op) || operation_log[cursor].bank != 3'(bank)
            || operation_log[cursor].bucket != swap_entries[index][21:16]
            || operation_log[cursor].way != swap_entries[index][25:24]
            || (op != 1 && operation_log[cursor].slot != swap_entries[index][15:8])
            || (op == 3 && operation_log[cursor].key != swap_keys[index])) begin
          $display("FAIL: entry %0d operation %0d is %p", index, op, operation_log[cursor]);
          errors++;
        end
        cursor++;
      end
    end
  endtask

  task automatic check_core_reset();
    logic [31:0] data;
    logic response;
    longint released;
    $display("core reset: mid-traffic, with fills outstanding");
    for (int index = 0; index < 8; index++) begin
      swap_keys[index] = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
      swap_entries[index] = {1'b0, 3'(index % NB), 2'b00, 2'd1, 2'b00, 6'd9, 8'(index), swap_keys[index][39:32]};
      write_register(32'h100 + 8 * index, swap_keys[index][31:0]);
      write_register(32'h104 + 8 * index, swap_entries[index]);
    end
    write_register(32'h010, 32'd8);
    for (int index = 0; index < 8; index++) expected_ids.push_back(2'(index));
    fill_ready_percent = 100;
    write_register(32'h008, 32'h1);
    for (int lane = 0; lane < 8; lane++) begin
      for (int index = 0; index < 20; index++) push_lookup(lane, key_for_bank($urandom % NB, $urandom % 2));
    end
    repeat (30) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (lane_ready != 8'd0 || fill_ready) begin
      $display("FAIL: lane_ready %h fill_ready %b just after rst_n fell", lane_ready, fill_ready);
      errors++;
    end
    fill_stale_check = 1'b1;
    ahb_transfer(1'b1, 32'h014, 32'd77, 3'd2, data, response);
    if (!response) begin
      $display("FAIL: write during core reset got OKAY");
      errors++;
    end
    repeat (16) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    released = cycle;
    for (int lane = 0; lane < 8; lane++) lane_queue[lane].delete();
    outstanding.delete();
    reset_lane_checks();
    expected_ids.delete();
    for (int index = 0; index < 8; index++) expected_ids.push_back(2'(index));
    repeat (8) @(posedge clk);
    expect_register(32'h014, 32'd16);
    read_register(32'h00C, data);
    if (!data[1]) begin
      $display("FAIL: FILL_DRAIN low after core reset");
      errors++;
    end
    write_register(32'h010, 32'd8);
    write_register(32'h008, 32'h1);
    wait (fills.size() == 0);
    fill_stale_check = 1'b0;
    do read_register(32'h00C, data); while (data[1]);
    if (cycle - released < 1024 || cycle - released > 1100) begin
      $display("FAIL: FILL_DRAIN fell %0d cycles after release", cycle - released);
      errors++;
    end
    wait_swap_done();
    expect_register(32'h00C, {18'd0, 6'd8, 4'd0, 4'b1000});
  endtask

  task automatic check_fabric_reset();
    $display("fabric reset: registers kept, ready high");
    write_register(32'h014, 32'd33);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    #0.01;
    if (!ahb_hreadyout || ahb_hresp) begin
      $display("FAIL: hreadyout %b hresp %b in fabric reset", ahb_hreadyout, ahb_hresp);
      errors++;
    end
    repeat (8) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    expect_register(32'h014, 32'd33);
  endtask

  // Release one reset copy an edge after the others, with lookups waiting on
  // every lane and a fill return at every edge around the release, then run
  // lookups and a swap list. A copy releases at the second edge after rst_n,
  // and the south copy two edges after the west copy.
  task automatic check_late_copy(input int copy);
    string names [5] = '{"west", "south", "east", "north", "core"};
    int natural_edge;
    longint released;
    longint fill_edge;
    longint lane_edge;
    $display("late copy: %s reset copy released one edge after the others", names[copy]);
    natural_edge = (copy == 1) ? 4 : 2;
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_lane_checks();
    for (int lane = 0; lane < 8; lane++) begin
      for (int index = 0; index < 10; index++) push_lookup(lane, key_for_bank($urandom % NB, $urandom % 2));
    end
    repeat (10) @(posedge clk);
    fill_flood = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    released = cycle;
    fork
      begin
        while (!fill_ready) @(negedge clk);
        fill_edge = cycle - released;
      end
      begin
        while (lane_ready == 8'd0) @(negedge clk);
        lane_edge = cycle - released;
      end
    join_none
    case (copy)
      0: force dut.lane_rst = 1'b1;
      1: force dut.south_rst = 1'b1;
      2: force dut.fill_rst = 1'b1;
      3: force dut.north_rst = 1'b1;
      default: force dut.rst = 1'b1;
    endcase
    repeat (natural_edge + 1) @(posedge clk);
    #0.2;
    case (copy)
      0: release dut.lane_rst;
      1: release dut.south_rst;
      2: release dut.fill_rst;
      3: release dut.north_rst;
      default: release dut.rst;
    endcase
    repeat (8) @(posedge clk);
    fill_flood = 1'b0;
    drain_lookups(4000);
    $display("late copy: fill_ready after %0d edges, lane_ready after %0d edges", fill_edge, lane_edge);
    wait_banks_ready();
    run_traffic(10, 30, 70);
    run_swap_list(4, 1'b0);
  endtask

  initial begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    lane_valid = '0;
    lane_key = '0;
    lane_tag = '0;
    miss_ready = '1;
    fill_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    miss_ready_percent = 100;
    fill_ready_percent = 70;
    fill_stale_check = 1'b0;
    fill_flood = 1'b0;
    errors = 0;
    cycle = 0;
    reset_lane_checks();

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_banks_ready();

    check_registers();
    check_latency();
    run_traffic(60, 0, 100);
    run_traffic(60, 50, 30);
    check_sampler();
    run_swap_list(10, 1'b0);
    run_swap_list(6, 1'b1);
    run_swap_list(0, 1'b0);
    queue_traffic(100, 30, 60);
    run_swap_list(12, 1'b0);
    drain_lookups(40000);
    miss_ready_percent = 100;
    check_core_reset();
    wait_banks_ready();
    check_fabric_reset();
    run_traffic(20, 20, 80);
    for (int copy = 0; copy < 5; copy++) check_late_copy(copy);

    collect_bank_counts();
    $display("lookups: %0d responses, %0d misses, %0d requests at the partitions", responses, misses,
             bank_requests);
    $display("operations: %0d, fill requests %0d, most fills outstanding %0d", bank_operations,
             fill_requests, fill_outstanding_max);
    $display("wake: %0d lane requests without a one-cycle lead, %0d with less than two cycles",
             lane_wake, lane_short);
    $display("handshake: %0d payload captures checked, %0d without the same payload at the %0d edges before",
             payload_captures, payload_misses, PAYLOAD_HOLD_EDGES);
    $display("handshake: %0d reads acknowledged, %0d of them list reads, %0d with rdata changed under the acknowledge",
             read_acks, list_reads, rdata_misses);
    $display("reset: %0d port transfers taken with the unit behind the port in reset", reset_handshakes);
    $display("reset: %0d lane transfers taken before every bank was ready", sweep_handshakes);
    $display("fill: %0d returns offered for an ID with no request outstanding", fill_strays);
    $display("fifo: %0d misses in a return stage with a full miss FIFO, at most %0d misses of a bank held",
             fifo_overruns, fifo_most);
    if (payload_captures == 0) begin
      $display("FAIL: the register block never took a payload");
      errors++;
    end
    if (list_reads == 0) begin
      $display("FAIL: the register block never read the swap list");
      errors++;
    end
    if (bank_errors != 0 || lane_wake != 0 || maint_wake != 0 || credit_wake != 0
        || fill_outstanding_max > 4) begin
      $display("FAIL: partition model errors %0d, wake misses maintenance %0d credit %0d", bank_errors,
               maint_wake, credit_wake);
      errors += bank_errors + lane_wake + maint_wake + credit_wake + 1;
    end
    if (errors == 0) begin
      $display("TOP TEST PASS");
    end else begin
      $display("TOP TEST FAIL: %0d errors", errors);
    end
    $finish;
  end
