// Remap table

module hrb_remap_table (
  input  logic         clk,
  input  logic         access,
  input  logic         write,
  input  logic [5:0]   bucket,
  input  logic         sweep,
  input  logic [5:0]   sweep_bucket,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_remap (
    .clk    (clk),
    .ce_in  (access || sweep),
    .we_in  (write || sweep),
    .addr_in(sweep ? sweep_bucket : bucket),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
