// Row store and response register

module hrb_row_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   slot,
  input  logic [255:0] write_data,
  input  logic         e4_hit,
  input  logic [2:0]   e4_lane,
  input  logic [11:0]  e4_tag,
  output logic         rsp_valid,
  output logic [2:0]   rsp_lane,
  output logic [11:0]  rsp_tag,
  output logic [255:0] rsp_data
);

  logic [255:0] read_data;

  // Low and high halves, always accessed together
  fakeram_256x128 u_row_lo (
    .clk    (clk),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(slot),
    .wd_in  (write_data[127:0]),
    .rd_out (read_data[127:0])
  );

  fakeram_256x128 u_row_hi (
    .clk    (clk),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(slot),
    .wd_in  (write_data[255:128]),
    .rd_out (read_data[255:128])
  );

  // E5 response register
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
      rsp_data <= read_data;
    end
  end

endmodule
