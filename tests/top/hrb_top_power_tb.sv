// Gate and launch register checks

`timescale 1ns/1ps

module hrb_top_power_tb;

  localparam int NUM_BANKS = 8;
  localparam int LANES = 8;
  localparam int HALF = NUM_BANKS / 2;

  // A partition may stay busy for a few edges after the last activity at
  // the ports, at most 7 in every run of the bench, while a maintenance
  // operation or the last lookup leaves its pipeline. Allow 16.
  localparam int QUIET_EDGES = 16;

  // After a core reset a partition sweeps its 64 buckets behind its two
  // synchronizer stages with nothing at the ports, so count those edges as
  // activity.
  localparam int SWEEP_EDGES = 66;

  hrb_top_tb bench ();

  // Watch the enable of every clock gate cell. Sign-off flattens the top
  // for its mutants and keeps only the cells' names, so the cell is the one
  // place that both builds share.
  bind ICGx1_ASAP7_75t_L gate_probe u_probe (
    .clk   (CLK),
    .enable(ENA)
  );

  logic [NUM_BANKS-1:0] partition_enable = '1;
  int partition_probes[NUM_BANKS] = '{default: 0};
  longint quiet_checks[NUM_BANKS] = '{default: 0};
  logic [NUM_BANKS-1:0] closed_reported = '0;
  logic started = 1'b0;
  int quiet_edges = 0;
  int release_edges = 0;

  // Anything at the ports that can put work into a partition
  wire ports_active = !bench.rst_n || !bench.hresetn || |bench.lane_valid || |bench.rsp_valid || |bench.miss_valid
      || bench.fill_req_valid || bench.fill_valid || (bench.ahb_hsel && bench.ahb_htrans[1]) || !bench.ahb_hreadyout;

  // A quiet partition must stop its clock
  always @(negedge bench.clk) begin
    if (!bench.rst_n) begin
      started = 1'b1;
      release_edges = 0;
    end else if (release_edges < SWEEP_EDGES) begin
      release_edges++;
    end

    if (ports_active || release_edges < SWEEP_EDGES) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
    end

    if (started && quiet_edges >= QUIET_EDGES) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        quiet_checks[bank]++;
        if (partition_enable[bank]) begin
          bench.fail($sformatf("FAIL: partition %0d gate open %0d edges after the last activity", bank, quiet_edges));
        end else if (!closed_reported[bank]) begin
          $display("[%0.1f ns] partition %0d gate closed %0d edges after the last activity", $realtime, bank, quiet_edges);
          closed_reported[bank] = 1'b1;
        end
      end
    end
  end

`ifdef HRB_RTL_PROBES
  // Partition inputs, named as in the RTL
  logic [NUM_BANKS-1:0] inputs_present;

  assign inputs_present[0] = |bench.dut.u_bank0.req_valid | bench.dut.u_bank0.maint_valid | bench.dut.u_bank0.ret_credit;
  assign inputs_present[1] = |bench.dut.u_bank1.req_valid | bench.dut.u_bank1.maint_valid | bench.dut.u_bank1.ret_credit;
  assign inputs_present[2] = |bench.dut.u_bank2.req_valid | bench.dut.u_bank2.maint_valid | bench.dut.u_bank2.ret_credit;
  assign inputs_present[3] = |bench.dut.u_bank3.req_valid | bench.dut.u_bank3.maint_valid | bench.dut.u_bank3.ret_credit;
  assign inputs_present[4] = |bench.dut.u_bank4.req_valid | bench.dut.u_bank4.maint_valid | bench.dut.u_bank4.ret_credit;
  assign inputs_present[5] = |bench.dut.u_bank5.req_valid | bench.dut.u_bank5.maint_valid | bench.dut.u_bank5.ret_credit;
  assign inputs_present[6] = |bench.dut.gen_upper.u_bank6.req_valid | bench.dut.gen_upper.u_bank6.maint_valid
      | bench.dut.gen_upper.u_bank6.ret_credit;
  assign inputs_present[7] = |bench.dut.gen_upper.u_bank7.req_valid | bench.dut.gen_upper.u_bank7.maint_valid
      | bench.dut.gen_upper.u_bank7.ret_credit;

  // Lane launches, named as in the RTL
  logic [LANES-1:0] row_load[2];
  logic [LANES-1:0] own_launch[2];
  logic [2:0] lane_bank[LANES];
  logic [LANES-1:0] launch_seen[2] = '{'0, '0};
  logic [1:0] row_reported = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_bank[lane] = bench.dut.u_lane_ingress.gen_lane[lane].head_bank;

    for (genvar row = 0; row < 2; row++) begin : gen_row
      assign row_load[row][lane] = bench.dut.u_lane_ingress.gen_lane[lane].gen_row[row].row_launch;
      assign own_launch[row][lane] = bench.dut.u_lane_ingress.launch[lane] && ((lane_bank[lane] >= 3'(HALF)) == row[0]);
    end
  end

  always @(negedge bench.clk) begin
    if (started && bench.rst_n) begin
      // Every edge that captures a request, operation or credit must be passed
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (inputs_present[bank] && !partition_enable[bank]) begin
          bench.fail($sformatf("FAIL: partition %0d gate closed at an edge that captures its inputs", bank));
        end
      end

      // Launch registers load only for their own row
      for (int row = 0; row < 2; row++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (row_load[row][lane] != own_launch[row][lane]) begin
            bench.fail($sformatf("FAIL: lane %0d launch register of row %0d load %0b with the lane's head for bank %0d", lane, row,
                                 row_load[row][lane], lane_bank[lane]));
          end
        end

        launch_seen[row] |= row_load[row];
        if (!row_reported[row] && &launch_seen[row]) begin
          $display("[%0.1f ns] row %0d launch registers loaded from all eight lanes, none for the other row", $realtime, row);
          row_reported[row] = 1'b1;
        end
      end
    end
  end
`endif

  // A check that found no gate or judged nothing must fail the run. Skip it
  // after a failure, which may have ended the run early.
  final if (bench.errors == 0) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (partition_probes[bank] != 1) $display("BENCH FAIL: %0d clock gates found in partition %0d", partition_probes[bank], bank);
      if (quiet_checks[bank] == 0) $display("BENCH FAIL: partition %0d was never judged quiet", bank);
    end
`ifdef HRB_RTL_PROBES
    if (!(&launch_seen[0]) || !(&launch_seen[1])) begin
      $display("BENCH FAIL: launches to row 0 seen from %0d lanes, to row 1 from %0d", $countones(launch_seen[0]),
               $countones(launch_seen[1]));
    end
`endif
  end

endmodule
