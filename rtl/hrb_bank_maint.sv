// Maintenance operations and clearing sweep

module hrb_bank_maint (
  input  logic         clk,
  input  logic         rst,
  input  logic         maint_valid,
  input  logic [2:0]   maint_op,
  input  logic [5:0]   maint_bucket,
  input  logic [1:0]   maint_way,
  input  logic [7:0]   maint_slot,
  input  logic [39:0]  maint_key,
  input  logic [255:0] maint_data,
  output logic         maint_done,
  input  logic         grant,
  input  logic         e3_invalidate_read,
  input  logic         e3_write_row,
  input  logic         e3_read_remap,
  input  logic         e4_clear,
  input  logic         e4_read_count,
  input  logic [255:0] bucket_data,
  input  logic [63:0]  count_word,
  input  logic         read_sent,
  output logic         request,
  output logic         request_invalidate_read,
  output logic         request_write_row,
  output logic         request_validate,
  output logic         request_read_remap,
  output logic         request_read_count,
  output logic         remap_access,
  output logic         remap_write,
  output logic [5:0]   bucket,
  output logic [7:0]   slot,
  output logic [255:0] row_data,
  output logic [255:0] remap_data,
  output logic         sweep,
  output logic [5:0]   sweep_index,
  output logic         bank_ready,
  output logic         read_load,
  output logic [63:0]  read_data,
  output logic         busy
);

  localparam logic [2:0] OP_INVALIDATE = 3'd1;
  localparam logic [2:0] OP_WRITE_ROW = 3'd2;
  localparam logic [2:0] OP_VALIDATE = 3'd3;
  localparam logic [2:0] OP_READ_REMAP = 3'd4;
  localparam logic [2:0] OP_READ_COUNT = 3'd5;

  logic         capture;
  logic         known_op;
  logic         pending_q;
  logic         issued_q;
  logic         write_phase_q;
  logic         invalidate_q;
  logic         write_row_q;
  logic         validate_q;
  logic         read_remap_q;
  logic         read_count_q;
  logic [5:0]   bucket_q;
  logic [1:0]   way_q;
  logic [7:0]   slot_q;
  logic [39:0]  key_q;
  logic [255:0] data_q;
  logic [255:0] image_q;
  logic [63:0]  new_way;
  logic [63:0]  read_way;
  logic         finish;
  logic         done_q;
  logic         sweep_q;
  logic [5:0]   sweep_count_q;
  logic         ready_q;

  // Capture an operation at the east edge. The top raises maint_valid only for
  // the partition it addresses, so the valid alone enables the capture
  // registers, whose clock gates have little time after the pins.
  assign capture = maint_valid;
  assign known_op = (maint_op != 3'd0) && !(maint_op[2] && maint_op[1]);

  always_ff @(posedge clk) begin
    if (capture) begin
      invalidate_q <= maint_op == OP_INVALIDATE;
      write_row_q <= maint_op == OP_WRITE_ROW;
      validate_q <= maint_op == OP_VALIDATE;
      read_remap_q <= maint_op == OP_READ_REMAP;
      read_count_q <= maint_op == OP_READ_COUNT;
      bucket_q <= maint_bucket;
      way_q <= maint_way;
      slot_q <= maint_slot;
      key_q <= maint_key;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      data_q <= maint_data;
    end
  end

  // Finish on the edge at which the operation takes effect
  assign finish = (grant && invalidate_q && write_phase_q) || e3_write_row || e4_clear || read_sent;

  // INVALIDATE asks for a second slot once its image is loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      issued_q <= 1'b0;
      write_phase_q <= 1'b0;
    end else if (capture) begin
      pending_q <= known_op;
      issued_q <= 1'b0;
      write_phase_q <= 1'b0;
    end else begin
      if (finish) begin
        pending_q <= 1'b0;
      end
      if (grant) begin
        issued_q <= 1'b1;
      end else if (e3_invalidate_read) begin
        issued_q <= 1'b0;
        write_phase_q <= 1'b1;
      end
    end
  end

  assign request = pending_q && !issued_q;
  assign request_invalidate_read = invalidate_q && !write_phase_q;
  assign request_write_row = write_row_q;
  assign request_validate = validate_q;
  assign request_read_remap = read_remap_q;
  assign request_read_count = read_count_q;
  assign remap_access = invalidate_q || validate_q || read_remap_q;
  assign remap_write = (invalidate_q && write_phase_q) || validate_q;
  assign bucket = bucket_q;
  assign slot = slot_q;
  assign row_data = data_q;

  // Keep the bucket with the way already invalid
  always_ff @(posedge clk) begin
    if (e3_invalidate_read) begin
      image_q <= bucket_data & ~(256'd1 << {way_q, 6'd48});
    end
  end

  // Merge the new way for VALIDATE
  assign new_way = {15'd0, 1'b1, slot_q, key_q};

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign remap_data[64*way +: 64] = sweep_q ? 64'd0 : ((validate_q && (way_q == 2'(way))) ? new_way : image_q[64*way +: 64]);
  end

  // Read data for the return path
  always_comb begin
    read_way = '0;
    for (int way = 0; way < 4; way++) begin
      read_way = read_way | (bucket_data[64*way +: 64] & {64{way_q == 2'(way)}});
    end
  end

  assign read_load = e3_read_remap || e4_read_count;
  assign read_data = e3_read_remap ? read_way : count_word;

  // Done pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
    end
  end

  assign maint_done = done_q;

  // Clear both tables after reset, one bucket and one counter word a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b1;
      sweep_count_q <= '0;
      ready_q <= 1'b0;
    end else if (sweep_q) begin
      sweep_count_q <= sweep_count_q + 6'd1;
      if (&sweep_count_q) begin
        sweep_q <= 1'b0;
        ready_q <= 1'b1;
      end
    end
  end

  assign sweep = sweep_q && !rst;
  assign sweep_index = sweep_count_q;
  assign bank_ready = ready_q;
  assign busy = pending_q || done_q || sweep_q;

endmodule
