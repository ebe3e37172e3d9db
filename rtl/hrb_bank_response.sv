// Response register

module hrb_bank_response (
  input  logic         clk,
  input  logic         rst,
  input  logic         e4_hit,
  input  logic [2:0]   e4_lane,
  input  logic [11:0]  e4_tag,
  input  logic [255:0] row_data,
  output logic         rsp_valid,
  output logic [2:0]   rsp_lane,
  output logic [11:0]  rsp_tag,
  output logic [255:0] rsp_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= e4_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (e4_hit) begin
      rsp_lane <= e4_lane;
      rsp_tag <= e4_tag;
      rsp_data <= row_data;
    end
  end

endmodule
