// Bank partition

module hrb_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wake,
  input  logic [2:0]   bank_id,
  output logic         bank_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [7:0]   req_valid,
  input  logic [319:0] req_key,
  input  logic [95:0]  req_tag,
  input  logic [23:0]  req_bank,
  input  logic [47:0]  req_bucket,
  output logic [7:0]   credit,
  output logic         rsp_valid,
  output logic [2:0]   rsp_lane,
  output logic [11:0]  rsp_tag,
  output logic [255:0] rsp_data,
  input  logic         maint_valid,
  input  logic [2:0]   maint_op,
  input  logic [5:0]   maint_bucket,
  input  logic [1:0]   maint_way,
  input  logic [7:0]   maint_slot,
  input  logic [39:0]  maint_key,
  input  logic [255:0] maint_data,
  output logic         maint_done,
  output logic         ret_valid,
  output logic         ret_kind,
  output logic [63:0]  ret_data,
  input  logic         ret_credit
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RET_DEPTH = 4;

  logic         rst;
  logic         wake_q;
  logic [1:0]   hold_q;
  logic         clock_enable;
  logic         gclk;
  logic [2:0]   bank_id_q;
  logic         busy;

  logic         ingress_busy;
  logic         arb_busy;
  logic         match_busy;
  logic         maint_busy;
  logic         return_busy;

  logic [7:0]   lane_request;
  logic [319:0] lane_key;
  logic [95:0]  lane_tag;
  logic [47:0]  lane_bucket;
  logic [7:0]   lane_grant;
  logic         maint_grant;
  logic         probe_allowed;

  logic         maint_request;
  logic         request_invalidate_read;
  logic         request_write_row;
  logic         request_validate;
  logic         request_read_remap;
  logic         request_read_count;
  logic         maint_remap_access;
  logic         maint_remap_write;
  logic [5:0]   op_bucket;
  logic [7:0]   op_slot;
  logic [255:0] op_row_data;
  logic [255:0] remap_write_data;
  logic         sweep;
  logic [5:0]   sweep_index;
  logic         read_load;
  logic [63:0]  read_data;
  logic         read_sent;

  logic         remap_access;
  logic         remap_write;
  logic [5:0]   remap_bucket;
  logic [255:0] bucket_data;

  logic         e3_probe;
  logic         e3_invalidate_read;
  logic         e3_write_row;
  logic         e3_validate;
  logic         e3_read_remap;
  logic         e3_read_count;
  logic [39:0]  e3_key;
  logic [11:0]  e3_tag;
  logic [2:0]   e3_lane;

  logic         row_access;
  logic         row_write;
  logic [7:0]   row_slot;
  logic         count_read;
  logic [5:0]   count_word;
  logic [63:0]  count_data;
  logic         miss_push;
  logic [54:0]  miss_entry;

  logic         e4_hit;
  logic         e4_clear;
  logic         e4_read_count;
  logic [7:0]   e4_slot;
  logic [11:0]  e4_tag;
  logic [2:0]   e4_lane;

  // Core reset
  hrb_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  // Wake and reset hold on the free-running clock
  always_ff @(posedge clk) begin
    wake_q <= wake;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 2'b11;
    end else begin
      hold_q <= {hold_q[0], 1'b0};
    end
  end

  // Stop the partition clock when idle
  assign busy = ingress_busy || arb_busy || match_busy || rsp_valid || maint_busy || return_busy;
  assign clock_enable = wake_q || busy || rst || (|hold_q);

  hrb_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Strap register
  always_ff @(posedge gclk) begin
    bank_id_q <= bank_id;
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // E2 and lane queues
  hrb_bank_ingress #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_ingress (
    .clk         (gclk),
    .rst         (rst),
    .bank_id     (bank_id_q),
    .req_valid   (req_valid),
    .req_key     (req_key),
    .req_tag     (req_tag),
    .req_bank    (req_bank),
    .req_bucket  (req_bucket),
    .lane_grant  (lane_grant),
    .lane_request(lane_request),
    .lane_key    (lane_key),
    .lane_tag    (lane_tag),
    .lane_bucket (lane_bucket),
    .credit      (credit),
    .busy        (ingress_busy)
  );

  // Arbitration and E3
  hrb_probe_arb u_arb (
    .clk                  (gclk),
    .rst                  (rst),
    .sweep                (sweep),
    .probe_allowed        (probe_allowed),
    .lane_request         (lane_request),
    .lane_key             (lane_key),
    .lane_tag             (lane_tag),
    .lane_bucket          (lane_bucket),
    .maint_request        (maint_request),
    .maint_bucket         (op_bucket),
    .maint_remap_access   (maint_remap_access),
    .maint_remap_write    (maint_remap_write),
    .maint_invalidate_read(request_invalidate_read),
    .maint_write_row      (request_write_row),
    .maint_validate       (request_validate),
    .maint_read_remap     (request_read_remap),
    .maint_read_count     (request_read_count),
    .lane_grant           (lane_grant),
    .maint_grant          (maint_grant),
    .remap_access         (remap_access),
    .remap_write          (remap_write),
    .remap_bucket         (remap_bucket),
    .e3_probe             (e3_probe),
    .e3_invalidate_read   (e3_invalidate_read),
    .e3_write_row         (e3_write_row),
    .e3_validate          (e3_validate),
    .e3_read_remap        (e3_read_remap),
    .e3_read_count        (e3_read_count),
    .e3_key               (e3_key),
    .e3_tag               (e3_tag),
    .e3_lane              (e3_lane),
    .busy                 (arb_busy)
  );

  hrb_remap_table u_remap_table (
    .clk         (gclk),
    .access      (remap_access),
    .write       (remap_write),
    .bucket      (remap_bucket),
    .sweep       (sweep),
    .sweep_bucket(sweep_index),
    .write_data  (remap_write_data),
    .read_data   (bucket_data)
  );

  // Tag compare and E4
  hrb_tag_match u_tag_match (
    .clk          (gclk),
    .rst          (rst),
    .e3_probe     (e3_probe),
    .e3_write_row (e3_write_row),
    .e3_validate  (e3_validate),
    .e3_read_count(e3_read_count),
    .e3_key       (e3_key),
    .e3_tag       (e3_tag),
    .e3_lane      (e3_lane),
    .bucket       (bucket_data),
    .maint_slot   (op_slot),
    .row_access   (row_access),
    .row_write    (row_write),
    .row_slot     (row_slot),
    .count_read   (count_read),
    .count_word   (count_word),
    .miss_push    (miss_push),
    .miss_entry   (miss_entry),
    .e4_hit       (e4_hit),
    .e4_clear     (e4_clear),
    .e4_read_count(e4_read_count),
    .e4_slot      (e4_slot),
    .e4_tag       (e4_tag),
    .e4_lane      (e4_lane),
    .busy         (match_busy)
  );

  // Row store and E5 response register
  hrb_row_store u_row_store (
    .clk       (gclk),
    .rst       (rst),
    .access    (row_access),
    .write     (row_write),
    .slot      (row_slot),
    .write_data(op_row_data),
    .e4_hit    (e4_hit),
    .e4_lane   (e4_lane),
    .e4_tag    (e4_tag),
    .rsp_valid (rsp_valid),
    .rsp_lane  (rsp_lane),
    .rsp_tag   (rsp_tag),
    .rsp_data  (rsp_data)
  );

  hrb_hit_counter u_hit_counter (
    .clk       (gclk),
    .read      (count_read),
    .read_word (count_word),
    .increment (e4_hit),
    .clear     (e4_clear),
    .slot      (e4_slot),
    .sweep     (sweep),
    .sweep_word(sweep_index),
    .word      (count_data)
  );

  // Maintenance and sweep
  hrb_bank_maint u_maint (
    .clk                    (gclk),
    .rst                    (rst),
    .maint_valid            (maint_valid),
    .maint_op               (maint_op),
    .maint_bucket           (maint_bucket),
    .maint_way              (maint_way),
    .maint_slot             (maint_slot),
    .maint_key              (maint_key),
    .maint_data             (maint_data),
    .maint_done             (maint_done),
    .grant                  (maint_grant),
    .e3_invalidate_read     (e3_invalidate_read),
    .e3_write_row           (e3_write_row),
    .e3_read_remap          (e3_read_remap),
    .e4_clear               (e4_clear),
    .e4_read_count          (e4_read_count),
    .bucket_data            (bucket_data),
    .count_word             (count_data),
    .read_sent              (read_sent),
    .request                (maint_request),
    .request_invalidate_read(request_invalidate_read),
    .request_write_row      (request_write_row),
    .request_validate       (request_validate),
    .request_read_remap     (request_read_remap),
    .request_read_count     (request_read_count),
    .remap_access           (maint_remap_access),
    .remap_write            (maint_remap_write),
    .bucket                 (op_bucket),
    .slot                   (op_slot),
    .row_data               (op_row_data),
    .remap_data             (remap_write_data),
    .sweep                  (sweep),
    .sweep_index            (sweep_index),
    .bank_ready             (bank_ready),
    .read_load              (read_load),
    .read_data              (read_data),
    .busy                   (maint_busy)
  );

  // Miss FIFO and return bus
  hrb_bank_return #(
    .RET_DEPTH(RET_DEPTH)
  ) u_return (
    .clk          (gclk),
    .rst          (rst),
    .e3_probe     (e3_probe),
    .miss_push    (miss_push),
    .miss_entry   (miss_entry),
    .read_load    (read_load),
    .read_data    (read_data),
    .ret_credit   (ret_credit),
    .probe_allowed(probe_allowed),
    .read_sent    (read_sent),
    .ret_valid    (ret_valid),
    .ret_kind     (ret_kind),
    .ret_data     (ret_data),
    .busy         (return_busy)
  );

endmodule
