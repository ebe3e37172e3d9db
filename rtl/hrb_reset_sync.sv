// Reset synchronizer

module hrb_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Test mode takes the pin directly so that the tester controls reset.
  assign rst = scan_mode ? ~rst_n_raw : ~stage2_n;

endmodule
