// Four-state reset check of the top

`timescale 1ns/1ps

module checks_xreset_tb;

  localparam int CHECK_CYCLES = 500;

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
  logic [3:0]     ahb_hprot = '0;
  logic [31:0]    ahb_hwdata = '0;
  logic           ahb_hready = 1'b1;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [55:0]    scan_in = '0;
  logic [55:0]    scan_out;

  integer core_edges = 0;
  integer fabric_edges = 0;
  integer core_checked = 0;
  integer fabric_checked = 0;
  integer unknown = 0;
  integer errors = 0;

  hrb_top dut (.*);

  always #0.5 clk = ~clk;
  always #0.833 hclk = ~hclk;

  // Report the first few unknown samples by name
  task automatic flag(input string name, input logic [7:0] value);
    unknown = unknown + 1;
    if (unknown <= 10) begin
      $display("xreset: %s unknown at %0.3f ns: %b", name, $realtime, value);
    end
  endtask

  // Sample the core-side controls mid-cycle once three edges in reset have passed
  always @(negedge clk) begin
    core_edges = core_edges + 1;
    if (core_edges > 3) begin
      core_checked = core_checked + 1;
      if ((^lane_ready) === 1'bx) flag("lane_ready", lane_ready);
      if ((^rsp_valid) === 1'bx) flag("rsp_valid", rsp_valid);
      if ((^miss_valid) === 1'bx) flag("miss_valid", miss_valid);
      if ((^fill_req_valid) === 1'bx) flag("fill_req_valid", fill_req_valid);
      if ((^fill_ready) === 1'bx) flag("fill_ready", fill_ready);
    end
  end

  // Sample the AHB controls the same way on hclk
  always @(negedge hclk) begin
    fabric_edges = fabric_edges + 1;
    if (fabric_edges > 3) begin
      fabric_checked = fabric_checked + 1;
      if ((^ahb_hreadyout) === 1'bx) flag("ahb_hreadyout", ahb_hreadyout);
      if ((^ahb_hresp) === 1'bx) flag("ahb_hresp", ahb_hresp);
    end
  end

  // Release the fabric reset after its minimum of 8 hclk cycles
  initial begin
    #13.328;
    hresetn = 1'b1;
    $display("xreset: hresetn released at %0.3f ns", $realtime);
  end

  initial begin
    $display("xreset: all state unknown, both resets asserted, inputs idle");

    // Release the core reset after its minimum of 16 clk cycles
    #16.0;
    rst_n = 1'b1;
    $display("xreset: rst_n released at %0.3f ns", $realtime);

    // Run idle and watch the controls
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("xreset: %0d clk and %0d hclk cycles checked, %0d unknown samples", core_checked, fabric_checked, unknown);
    $display("FIGURE xreset_unknown_samples %0d", unknown);

    // Expect every lane open once the partitions have swept their tables
    if (lane_ready !== 8'hff) begin
      $display("xreset: lane_ready is %b after %0d cycles, the partitions never became ready", lane_ready, CHECK_CYCLES);
      errors = errors + 1;
    end
    if (ahb_hreadyout !== 1'b1) begin
      $display("xreset: ahb_hreadyout is %b with the bus idle", ahb_hreadyout);
      errors = errors + 1;
    end

    if (unknown == 0 && errors == 0) begin
      $display("check-xreset: PASS, xreset_unknown_samples 0 in %0d clk and %0d hclk cycles", core_checked, fabric_checked);
    end else begin
      $display("check-xreset: FAIL, xreset_unknown_samples %0d, %0d other errors", unknown, errors);
    end
    $finish;
  end

endmodule
