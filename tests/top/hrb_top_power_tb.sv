// Gate and launch register checks

`timescale 1ns/1ps

// One partition's root gate against its pins
module partition_gate_check #(
  parameter int BANK = 0,
  parameter int QUIET_EDGES = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       ports_active,
  input logic       reset,
  input logic       clock_enable,
  input logic       wake,
  input logic       bank_ready,
  input logic [7:0] req_valid,
  input logic       maint_valid,
  input logic       ret_credit,
  input logic       rsp_valid,
  input logic [7:0] credit,
  input logic       maint_done,
  input logic       ret_valid
);

  logic started = 1'b0;
  logic closed_reported = 1'b0;
  int quiet_edges = 0;
  longint quiet_checks = 0;
  longint capture_checks = 0;

  wire inputs_present = |req_valid | maint_valid | ret_credit;
  wire pins_active = wake | ~bank_ready | inputs_present | rsp_valid | |credit | maint_done | ret_valid;

  always @(negedge clk) begin
    // Judge nothing before the first reset ends
    if (!rst_n) begin
      started <= 1'b1;
    end

    if (!rst_n || reset || ports_active || pins_active) begin
      quiet_edges <= 0;
    end else begin
      quiet_edges <= quiet_edges + 1;
    end

    // Every edge that captures a request, operation or credit must be passed
    if (started && rst_n && inputs_present) begin
      capture_checks <= capture_checks + 1;
      if (!clock_enable) begin
        hrb_top_power_tb.bench.fail($sformatf("FAIL: partition %0d gate closed at an edge that captures its inputs", BANK));
      end
    end

    // A quiet partition must stop its clock
    if (started && !reset && quiet_edges >= QUIET_EDGES) begin
      quiet_checks <= quiet_checks + 1;
      if (clock_enable) begin
        hrb_top_power_tb.bench.fail($sformatf("FAIL: partition %0d gate open %0d edges after its last activity", BANK, quiet_edges));
      end else if (!closed_reported) begin
        $display("[%0.1f ns] partition %0d gate closed %0d edges after its last activity", $realtime, BANK, quiet_edges);
        closed_reported <= 1'b1;
      end
    end
  end

endmodule

module hrb_top_power_tb;

  localparam int LANES = 8;
  localparam int HALF = 4;

  // A maintenance read keeps its partition busy for up to four edges after
  // the last activity at its pins, through the grant, both read stages and
  // the done and return registers. Allow twice that before a gate must close.
  localparam int QUIET_EDGES = 8;

  hrb_top_tb bench ();

  wire clk = bench.clk;
  wire rst_n = bench.rst_n;
  wire ports_active = |bench.lane_valid | |bench.rsp_valid | |bench.miss_valid;

  // Attach one check to every partition
  partition_gate_check #(.BANK(0), .QUIET_EDGES(QUIET_EDGES)) u_gate_check0 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.u_bank0.rst), .clock_enable(bench.dut.u_bank0.clock_enable), .wake(bench.dut.u_bank0.wake), .bank_ready(bench.dut.u_bank0.bank_ready),
    .req_valid(bench.dut.u_bank0.req_valid), .maint_valid(bench.dut.u_bank0.maint_valid), .ret_credit(bench.dut.u_bank0.ret_credit),
    .rsp_valid(bench.dut.u_bank0.rsp_valid), .credit(bench.dut.u_bank0.credit), .maint_done(bench.dut.u_bank0.maint_done),
    .ret_valid(bench.dut.u_bank0.ret_valid));

  partition_gate_check #(.BANK(1), .QUIET_EDGES(QUIET_EDGES)) u_gate_check1 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.u_bank1.rst), .clock_enable(bench.dut.u_bank1.clock_enable), .wake(bench.dut.u_bank1.wake), .bank_ready(bench.dut.u_bank1.bank_ready),
    .req_valid(bench.dut.u_bank1.req_valid), .maint_valid(bench.dut.u_bank1.maint_valid), .ret_credit(bench.dut.u_bank1.ret_credit),
    .rsp_valid(bench.dut.u_bank1.rsp_valid), .credit(bench.dut.u_bank1.credit), .maint_done(bench.dut.u_bank1.maint_done),
    .ret_valid(bench.dut.u_bank1.ret_valid));

  partition_gate_check #(.BANK(2), .QUIET_EDGES(QUIET_EDGES)) u_gate_check2 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.u_bank2.rst), .clock_enable(bench.dut.u_bank2.clock_enable), .wake(bench.dut.u_bank2.wake), .bank_ready(bench.dut.u_bank2.bank_ready),
    .req_valid(bench.dut.u_bank2.req_valid), .maint_valid(bench.dut.u_bank2.maint_valid), .ret_credit(bench.dut.u_bank2.ret_credit),
    .rsp_valid(bench.dut.u_bank2.rsp_valid), .credit(bench.dut.u_bank2.credit), .maint_done(bench.dut.u_bank2.maint_done),
    .ret_valid(bench.dut.u_bank2.ret_valid));

  partition_gate_check #(.BANK(3), .QUIET_EDGES(QUIET_EDGES)) u_gate_check3 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.u_bank3.rst), .clock_enable(bench.dut.u_bank3.clock_enable), .wake(bench.dut.u_bank3.wake), .bank_ready(bench.dut.u_bank3.bank_ready),
    .req_valid(bench.dut.u_bank3.req_valid), .maint_valid(bench.dut.u_bank3.maint_valid), .ret_credit(bench.dut.u_bank3.ret_credit),
    .rsp_valid(bench.dut.u_bank3.rsp_valid), .credit(bench.dut.u_bank3.credit), .maint_done(bench.dut.u_bank3.maint_done),
    .ret_valid(bench.dut.u_bank3.ret_valid));

  partition_gate_check #(.BANK(4), .QUIET_EDGES(QUIET_EDGES)) u_gate_check4 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.u_bank4.rst), .clock_enable(bench.dut.u_bank4.clock_enable), .wake(bench.dut.u_bank4.wake), .bank_ready(bench.dut.u_bank4.bank_ready),
    .req_valid(bench.dut.u_bank4.req_valid), .maint_valid(bench.dut.u_bank4.maint_valid), .ret_credit(bench.dut.u_bank4.ret_credit),
    .rsp_valid(bench.dut.u_bank4.rsp_valid), .credit(bench.dut.u_bank4.credit), .maint_done(bench.dut.u_bank4.maint_done),
    .ret_valid(bench.dut.u_bank4.ret_valid));

  partition_gate_check #(.BANK(5), .QUIET_EDGES(QUIET_EDGES)) u_gate_check5 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.u_bank5.rst), .clock_enable(bench.dut.u_bank5.clock_enable), .wake(bench.dut.u_bank5.wake), .bank_ready(bench.dut.u_bank5.bank_ready),
    .req_valid(bench.dut.u_bank5.req_valid), .maint_valid(bench.dut.u_bank5.maint_valid), .ret_credit(bench.dut.u_bank5.ret_credit),
    .rsp_valid(bench.dut.u_bank5.rsp_valid), .credit(bench.dut.u_bank5.credit), .maint_done(bench.dut.u_bank5.maint_done),
    .ret_valid(bench.dut.u_bank5.ret_valid));

  partition_gate_check #(.BANK(6), .QUIET_EDGES(QUIET_EDGES)) u_gate_check6 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.gen_upper.u_bank6.rst), .clock_enable(bench.dut.gen_upper.u_bank6.clock_enable), .wake(bench.dut.gen_upper.u_bank6.wake),
    .bank_ready(bench.dut.gen_upper.u_bank6.bank_ready), .req_valid(bench.dut.gen_upper.u_bank6.req_valid),
    .maint_valid(bench.dut.gen_upper.u_bank6.maint_valid), .ret_credit(bench.dut.gen_upper.u_bank6.ret_credit),
    .rsp_valid(bench.dut.gen_upper.u_bank6.rsp_valid), .credit(bench.dut.gen_upper.u_bank6.credit),
    .maint_done(bench.dut.gen_upper.u_bank6.maint_done), .ret_valid(bench.dut.gen_upper.u_bank6.ret_valid));

  partition_gate_check #(.BANK(7), .QUIET_EDGES(QUIET_EDGES)) u_gate_check7 (
    .clk(clk), .rst_n(rst_n), .ports_active(ports_active),
    .reset(bench.dut.gen_upper.u_bank7.rst), .clock_enable(bench.dut.gen_upper.u_bank7.clock_enable), .wake(bench.dut.gen_upper.u_bank7.wake),
    .bank_ready(bench.dut.gen_upper.u_bank7.bank_ready), .req_valid(bench.dut.gen_upper.u_bank7.req_valid),
    .maint_valid(bench.dut.gen_upper.u_bank7.maint_valid), .ret_credit(bench.dut.gen_upper.u_bank7.ret_credit),
    .rsp_valid(bench.dut.gen_upper.u_bank7.rsp_valid), .credit(bench.dut.gen_upper.u_bank7.credit),
    .maint_done(bench.dut.gen_upper.u_bank7.maint_done), .ret_valid(bench.dut.gen_upper.u_bank7.ret_valid));

  // Launch registers load only for their own row
  logic [LANES-1:0] row_load[2];
  logic [LANES-1:0] own_launch[2];
  logic [2:0] lane_bank[LANES];
  logic [LANES-1:0] launch_seen[2] = '{'0, '0};
  logic [1:0] row_reported = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_bank[lane] = bench.dut.u_lane_ingress.gen_lane[lane].bank;

    for (genvar row = 0; row < 2; row++) begin : gen_row
      assign row_load[row][lane] = bench.dut.u_lane_ingress.gen_lane[lane].gen_row[row].row_launch;
      assign own_launch[row][lane] = bench.dut.u_lane_ingress.launch[lane] && ((lane_bank[lane] >= 3'(HALF)) == row[0]);
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int row = 0; row < 2; row++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (row_load[row][lane] != own_launch[row][lane]) begin
            bench.fail($sformatf("FAIL: lane %0d launch register of row %0d load %0b with the lane's head for bank %0d", lane, row,
                                 row_load[row][lane], lane_bank[lane]));
          end
        end

        // Report each row once every lane has loaded it
        launch_seen[row] |= row_load[row];
        if (!row_reported[row] && &launch_seen[row]) begin
          $display("[%0.1f ns] row %0d launch registers loaded from all eight lanes, none for the other row", $realtime, row);
          row_reported[row] = 1'b1;
        end
      end
    end
  end

  // A check that never judged a quiet partition or a load of each row must
  // fail the run. Skip it after a failure, which may have ended the run early.
  final if (bench.errors == 0) begin
    int quiet_partitions;
    int lanes_seen[2];
    quiet_partitions = 0;
    if (u_gate_check0.quiet_checks != 0) quiet_partitions++;
    if (u_gate_check1.quiet_checks != 0) quiet_partitions++;
    if (u_gate_check2.quiet_checks != 0) quiet_partitions++;
    if (u_gate_check3.quiet_checks != 0) quiet_partitions++;
    if (u_gate_check4.quiet_checks != 0) quiet_partitions++;
    if (u_gate_check5.quiet_checks != 0) quiet_partitions++;
    if (u_gate_check6.quiet_checks != 0) quiet_partitions++;
    if (u_gate_check7.quiet_checks != 0) quiet_partitions++;
    lanes_seen = '{$countones(launch_seen[0]), $countones(launch_seen[1])};
    if (quiet_partitions != 8) $display("BENCH FAIL: only %0d of 8 partitions were judged quiet", quiet_partitions);
    if (lanes_seen[0] != LANES || lanes_seen[1] != LANES) begin
      $display("BENCH FAIL: launches to row 0 seen from %0d lanes, to row 1 from %0d", lanes_seen[0], lanes_seen[1]);
    end
  end

endmodule
