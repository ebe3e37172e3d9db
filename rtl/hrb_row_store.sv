// Row store, two 128-bit halves

module hrb_row_store (
  input  logic         clk,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   slot,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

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

endmodule
