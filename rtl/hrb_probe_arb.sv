// Probe arbiter and E3 register

module hrb_probe_arb (
  input  logic         clk,
  input  logic         rst,
  input  logic         sweep,
  input  logic         probe_allowed,
  input  logic [7:0]   lane_request,
  input  logic [319:0] lane_key,
  input  logic [95:0]  lane_tag,
  input  logic [47:0]  lane_bucket,
  input  logic         maint_request,
  input  logic [5:0]   maint_bucket,
  input  logic         maint_remap_access,
  input  logic         maint_remap_write,
  input  logic         maint_invalidate_read,
  input  logic         maint_write_row,
  input  logic         maint_validate,
  input  logic         maint_read_remap,
  input  logic         maint_read_count,
  output logic [7:0]   lane_grant,
  output logic         maint_grant,
  output logic         remap_access,
  output logic         remap_write,
  output logic [5:0]   remap_bucket,
  output logic         e3_probe,
  output logic         e3_invalidate_read,
  output logic         e3_write_row,
  output logic         e3_validate,
  output logic         e3_read_remap,
  output logic         e3_read_count,
  output logic [39:0]  e3_key,
  output logic [11:0]  e3_tag,
  output logic [2:0]   e3_lane,
  output logic         busy
);

  logic [8:0]  request;
  logic [8:0]  masked;
  logic [8:0]  grant;
  logic [8:0]  above_q;
  logic [8:0]  above;
  logic        probe_grant;
  logic [39:0] grant_key;
  logic [11:0] grant_tag;
  logic [5:0]  grant_bucket;
  logic [2:0]  grant_lane;

  function automatic logic [8:0] lowest(input logic [8:0] bits);
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < 9; index++) begin
      lowest[index] = bits[index] && !seen;
      seen = seen || bits[index];
    end
  endfunction

  // Requesters, maintenance in the last position
  assign request = {maint_request, lane_request & {8{probe_allowed}}} & {9{!sweep}};

  // Round robin from the requester after the last grant
  assign masked = request & above_q;
  assign grant = (|masked) ? lowest(masked) : lowest(request);
  assign lane_grant = grant[7:0];
  assign maint_grant = grant[8];
  assign probe_grant = |grant[7:0];

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < 9; index++) begin
      above[index] = seen;
      seen = seen || grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_q <= '0;
    end else if (|request) begin
      above_q <= above;
    end
  end

  // Select the granted lane's fields
  always_comb begin
    grant_key = '0;
    grant_tag = '0;
    grant_bucket = maint_bucket & {6{maint_grant}};
    grant_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      grant_key = grant_key | (lane_key[40*lane +: 40] & {40{grant[lane]}});
      grant_tag = grant_tag | (lane_tag[12*lane +: 12] & {12{grant[lane]}});
      grant_bucket = grant_bucket | (lane_bucket[6*lane +: 6] & {6{grant[lane]}});
      grant_lane = grant_lane | (3'(lane) & {3{grant[lane]}});
    end
  end

  // Remap access at E3
  assign remap_access = probe_grant || (maint_grant && maint_remap_access);
  assign remap_write = maint_grant && maint_remap_write;
  assign remap_bucket = grant_bucket;

  // E3 register
  always_ff @(posedge clk) begin
    if (rst) begin
      e3_probe <= 1'b0;
      e3_invalidate_read <= 1'b0;
      e3_write_row <= 1'b0;
      e3_validate <= 1'b0;
      e3_read_remap <= 1'b0;
      e3_read_count <= 1'b0;
    end else begin
      e3_probe <= probe_grant;
      e3_invalidate_read <= maint_grant && maint_invalidate_read;
      e3_write_row <= maint_grant && maint_write_row;
      e3_validate <= maint_grant && maint_validate;
      e3_read_remap <= maint_grant && maint_read_remap;
      e3_read_count <= maint_grant && maint_read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_grant) begin
      e3_key <= grant_key;
      e3_tag <= grant_tag;
      e3_lane <= grant_lane;
    end
  end

  assign busy = e3_probe || e3_invalidate_read || e3_write_row || e3_validate || e3_read_remap || e3_read_count;

endmodule
