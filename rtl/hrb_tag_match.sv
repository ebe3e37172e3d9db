// Tag compare, slot select and E4 register

module hrb_tag_match (
  input  logic         clk,
  input  logic         rst,
  input  logic         e3_probe,
  input  logic         e3_write_row,
  input  logic         e3_validate,
  input  logic         e3_read_count,
  input  logic [39:0]  e3_key,
  input  logic [11:0]  e3_tag,
  input  logic [2:0]   e3_lane,
  input  logic [255:0] bucket,
  input  logic [7:0]   maint_slot,
  output logic         row_access,
  output logic         row_write,
  output logic [7:0]   row_slot,
  output logic         count_read,
  output logic [5:0]   count_word,
  output logic         miss_push,
  output logic [54:0]  miss_entry,
  output logic         e4_hit,
  output logic         e4_clear,
  output logic         e4_read_count,
  output logic [7:0]   e4_slot,
  output logic [11:0]  e4_tag,
  output logic [2:0]   e4_lane,
  output logic         busy
);

  logic [3:0] way_match;
  logic [3:0] way_select;
  logic       hit;
  logic [7:0] hit_slot;

  // Compare the four ways
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign way_match[way] = e3_probe && bucket[64*way + 48] && (bucket[64*way +: 40] == e3_key);
  end

  // Take the lowest matching way
  assign way_select[0] = way_match[0];
  assign way_select[1] = way_match[1] && !way_match[0];
  assign way_select[2] = way_match[2] && !(|way_match[1:0]);
  assign way_select[3] = way_match[3] && !(|way_match[2:0]);
  assign hit = |way_match;

  always_comb begin
    hit_slot = '0;
    for (int way = 0; way < 4; way++) begin
      hit_slot = hit_slot | (bucket[64*way + 40 +: 8] & {8{way_select[way]}});
    end
  end

  // Row and counter addresses at E4
  assign row_slot = hit_slot | (maint_slot & {8{e3_write_row || e3_validate || e3_read_count}});
  assign row_access = hit || e3_write_row;
  assign row_write = e3_write_row;
  assign count_read = hit || e3_validate || e3_read_count;
  assign count_word = row_slot[7:2];

  // Misses go to the return FIFO at E4
  assign miss_push = e3_probe && !hit;
  assign miss_entry = {e3_tag, e3_lane, e3_key};

  // E4 register
  always_ff @(posedge clk) begin
    if (rst) begin
      e4_hit <= 1'b0;
      e4_clear <= 1'b0;
      e4_read_count <= 1'b0;
    end else begin
      e4_hit <= hit;
      e4_clear <= e3_validate;
      e4_read_count <= e3_read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (count_read) begin
      e4_slot <= row_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      e4_tag <= e3_tag;
      e4_lane <= e3_lane;
    end
  end

  assign busy = e4_hit || e4_clear || e4_read_count;

endmodule
