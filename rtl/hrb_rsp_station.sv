// Response station

module hrb_rsp_station (
  input  logic         clk,
  input  logic         stage_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [2:0]   in_lane,
  input  logic [11:0]  in_tag,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [2:0]   out_lane,
  output logic [11:0]  out_tag,
  output logic [255:0] out_data,
  output logic         busy
);

  logic payload_clk;
  logic out_clk;
  logic stage_valid;
  logic [2:0] stage_lane;
  logic [11:0] stage_tag;
  logic [255:0] stage_data;

  // The station stage runs on a clock that is open whenever a response can
  // arrive, so that rsp_valid, which arrives late from across the array,
  // stays out of every root gate's enable. The port stage's valid sees every
  // edge of the stations' clock, which runs while any station valid is high,
  // so a lone response leaves exactly once.
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  assign busy = stage_valid | out_valid;

  // Station stage (E6)
  hrb_clock_gate u_stage_gate (
    .clk        (stage_clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    stage_lane <= in_lane;
    stage_tag <= in_tag;
    stage_data <= in_data;
  end

  // Port stage (E7)
  hrb_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_lane <= stage_lane;
    out_tag <= stage_tag;
    out_data <= stage_data;
  end

endmodule
