// Bank partition four-state reset check

`timescale 1ns/1ps

module hrb_bank_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wake = 1'b0;
  logic [2:0]   bank_id = 3'd2;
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
  integer       errors = 0;
  integer       edges = 0;

  hrb_bank dut (.*);

  always #0.5 clk = ~clk;

  // Check every control output once the first edge in reset has passed
  always @(negedge clk) begin
    edges = edges + 1;
    if (edges > 1) begin
      if ((^{bank_ready, credit, rsp_valid, maint_done, ret_valid, ret_kind, scan_out}) === 1'bx) begin
        $display("BENCH FAIL: control output unknown at %0t: ready %b credit %b rsp %b done %b ret %b kind %b", $time, bank_ready, credit, rsp_valid, maint_done, ret_valid, ret_kind);
        errors = errors + 1;
      end
    end
  end

  initial begin
    $display("hrb_bank four-state check: reset, sweep, one miss and one read");
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (90) @(posedge clk);
    if (bank_ready !== 1'b1) begin
      $display("BENCH FAIL: bank_ready is %b after the sweep", bank_ready);
      errors = errors + 1;
    end

    // Wake, then one lookup on lane 3 and a remap read
    @(negedge clk);
    wake = 1'b1;
    repeat (2) @(negedge clk);
    req_valid = 8'b0000_1000;
    req_bank[9 +: 3] = 3'd2;
    req_key[120 +: 40] = 40'h01_2345_6789;
    req_tag[36 +: 12] = 12'h5a5;
    req_bucket[18 +: 6] = 6'd9;
    maint_valid = 1'b1;
    maint_op = 3'd4;
    maint_bucket = 6'd9;
    maint_way = 2'd1;
    @(negedge clk);
    req_valid = '0;
    maint_valid = 1'b0;
    wake = 1'b0;
    repeat (30) @(negedge clk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Show the return bus traffic
  always @(negedge clk) begin
    if (ret_valid === 1'b1) begin
      $display("  return kind %b data %h", ret_kind, ret_data);
    end
  end

endmodule
