// Hit counters with forwarding

module hrb_hit_counter (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  read_word,
  input  logic        increment,
  input  logic        clear,
  input  logic [7:0]  slot,
  input  logic        sweep,
  input  logic [5:0]  sweep_word,
  output logic [63:0] word
);

  logic [63:0] read_data;
  logic [63:0] kept_word;
  logic [5:0]  kept_address;
  logic [15:0] count;
  logic [15:0] updated;
  logic [63:0] merged;
  logic [63:0] field_mask;
  logic        write;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // The macro returns the old word when the previous update wrote it on
  // the same edge, so take the kept copy of the last written word instead.
  assign word = (kept_address == slot[7:2]) ? kept_word : read_data;

  // Add one, saturating, or clear for a new row
  always_comb begin
    count = '0;
    for (int field = 0; field < 4; field++) begin
      count = count | (word[16*field +: 16] & {16{slot[1:0] == 2'(field)}});
    end
  end

  assign updated = clear ? 16'd0 : ((&count) ? count : count + 16'd1);

  // Merge the field into the word
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      field_mask[16*field +: 16] = {16{slot[1:0] == 2'(field)}};
    end
  end

  assign merged = (word & ~field_mask) | ({4{updated}} & field_mask);

  // Write port, shared with the clearing sweep
  assign write = sweep || increment || clear;
  assign write_address = sweep ? sweep_word : slot[7:2];
  assign write_data = sweep ? 64'd0 : merged;
  assign write_mask = sweep ? {64{1'b1}} : field_mask;

  always_ff @(posedge clk) begin
    if (write) begin
      kept_word <= write_data;
      kept_address <= write_address;
    end
  end

  fakeregfile_64x64 u_count (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read),
    .wen_in   (write),
    .raddr_in (read_word),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rdata_out(read_data)
  );

endmodule
