// Partition model for the top's unit tests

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

  // Keys with bit 39 set miss, all others hit with a row made from the key
  typedef struct packed {
    logic [39:0] key;
    logic [11:0] tag;
    logic [2:0]  lane;
  } request_t;

  logic rst_meta;
  logic rst;
  int ready_count;
  int errors;
  int lane_wake_errors;
  int lane_short_leads;
  int maint_wake_errors;
  int credit_wake_errors;
  int requests;
  int operations;
  logic [2:0] wake_history;
  request_t queue [8][$];
  request_t miss_fifo [$];
  request_t stage3;
  request_t stage4;
  logic stage3_valid;
  logic stage4_valid;
  int pointer;
  int return_credits;
  logic op_pending;
  int op_delay;
  logic [2:0] op_code;
  logic [63:0] op_result;
  logic [2:0] last_op;
  longint last_invalidate;
  longint cycle;

  assign scan_out = '0;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta <= 1'b1;
      rst <= 1'b1;
    end else begin
      rst_meta <= 1'b0;
      rst <= rst_meta;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    wake_history <= {wake_history[1:0], wake};
    if (rst) begin
      bank_ready <= 1'b0;
      ready_count <= 0;
      credit <= '0;
      rsp_valid <= 1'b0;
      maint_done <= 1'b0;
      ret_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      return_credits <= 4;
      op_pending <= 1'b0;
      last_op <= 3'd3;
      last_invalidate <= -1000;
      for (int lane = 0; lane < 8; lane++) queue[lane].delete();
      miss_fifo.delete();
    end else begin
      // Sweep, then report ready. Each bank takes one cycle less than the
      // one before, so that lane_ready must wait for bank 0.
      if (ready_count < 70 - int'(bank_id)) begin
        ready_count <= ready_count + 1;
      end else begin
        bank_ready <= 1'b1;
      end

      // Grant one request queued at an earlier edge, round robin
      credit <= '0;
      stage3_valid <= 1'b0;
      for (int step = 0; step < 8; step++) begin
        automatic int lane = (pointer + step) % 8;
        if (queue[lane].size() > 0) begin
          stage3 <= queue[lane].pop_front();
          stage3_valid <= 1'b1;
          credit[lane] <= 1'b1;
          pointer <= (lane + 1) % 8;
          break;
        end
      end

      // Each row bus carries the requests of its own row of partitions
      for (int lane = 0; lane < 8; lane++) begin
        if (req_valid[lane] && int'(req_bank[3*lane +: 3]) / (top_test_pkg::NUM_BANKS / 2) != int'(bank_id) / (top_test_pkg::NUM_BANKS / 2)) begin
          $display("BANK %0d: lane %0d request for bank %0d on this row's bus", bank_id, lane, req_bank[3*lane +: 3]);
          errors++;
        end
      end

      // Requests of this bank
      for (int lane = 0; lane < 8; lane++) begin
        if (req_valid[lane] && req_bank[3*lane +: 3] == bank_id) begin
          requests++;
          if (!(wake && wake_history[0])) lane_wake_errors++;
          if (!(wake && wake_history[0] && wake_history[1])) lane_short_leads++;
          if (top_test_pkg::bank_of(req_key[40*lane +: 40], top_test_pkg::NUM_BANKS) != bank_id) begin
            $display("BANK %0d: key %h sent to the wrong bank", bank_id, req_key[40*lane +: 40]);
            errors++;
          end
          if (queue[lane].size() >= 4) begin
            $display("BANK %0d: lane %0d overran its queue", bank_id, lane);
            errors++;
          end
          queue[lane].push_back('{req_key[40*lane +: 40], req_tag[12*lane +: 12], 3'(lane)});
        end
      end

      stage4 <= stage3;
      stage4_valid <= stage3_valid;
      rsp_valid <= 1'b0;
      if (stage4_valid) begin
        if (stage4.key[39]) begin
          miss_fifo.push_back(stage4);
        end else begin
          rsp_valid <= 1'b1;
          rsp_lane <= stage4.lane;
          rsp_tag <= stage4.tag;
          rsp_data <= {6{stage4.key, 3'(bank_id)}};
        end
      end

      // Maintenance operations, one outstanding
      maint_done <= 1'b0;
      if (maint_valid) begin
        operations++;
        if (!(wake && wake_history[0])) maint_wake_errors++;
        if (op_pending) begin
          $display("BANK %0d: operation %0d while another was outstanding", bank_id, maint_op);
          errors++;
        end
        if (maint_op == 3'd1) begin
          if (last_op != 3'd3) begin
            $display("BANK %0d: INVALIDATE after operation %0d", bank_id, last_op);
            errors++;
          end
          if (cycle - last_invalidate < 64) begin
            $display("BANK %0d: swaps %0d cycles apart", bank_id, cycle - last_invalidate);
            errors++;
          end
          last_invalidate <= cycle;
        end
        if (maint_op == 3'd2 && last_op != 3'd1) begin
          $display("BANK %0d: WRITE_ROW after operation %0d", bank_id, last_op);
          errors++;
        end
        if (maint_op == 3'd3 && last_op != 3'd2) begin
          $display("BANK %0d: VALIDATE after operation %0d", bank_id, last_op);
          errors++;
        end
        if (maint_op == 3'd2 && maint_data != top_test_pkg::row_of(maint_key)) begin
          $display("BANK %0d: WRITE_ROW data is not the row of key %h", bank_id, maint_key);
          errors++;
        end
        if (maint_op <= 3'd3) last_op <= maint_op;
        top_test_pkg::operation_log.push_back('{bank_id, maint_op, maint_bucket, maint_way, maint_slot, maint_key});
        op_pending <= 1'b1;
        op_delay <= 3 + ($urandom % 6);
        op_code <= maint_op;
        op_result <= {8'hA5, 5'(bank_id), maint_op, maint_way, maint_bucket, maint_slot, 32'hC0DE_0000};
      end else if (op_pending) begin
        if (op_delay > 0) begin
          op_delay <= op_delay - 1;
        end else if (op_code < 3'd4) begin
          op_pending <= 1'b0;
          maint_done <= 1'b1;
        end
      end

      // Return bus: read data first, misses on credit
      ret_valid <= 1'b0;
      if (ret_credit) begin
        if (!(wake && wake_history[0])) credit_wake_errors++;
        if (return_credits >= 4) begin
          $display("BANK %0d: return credit beyond four", bank_id);
          errors++;
        end
      end
      if (op_pending && op_delay == 0 && op_code >= 3'd4) begin
        op_pending <= 1'b0;
        maint_done <= 1'b1;
        ret_valid <= 1'b1;
        ret_kind <= 1'b1;
        ret_data <= op_result;
        return_credits <= return_credits + int'(ret_credit);
      end else if (miss_fifo.size() > 0 && return_credits > 0) begin
        automatic request_t miss = miss_fifo.pop_front();
        ret_valid <= 1'b1;
        ret_kind <= 1'b0;
        ret_data <= {9'd0, miss.tag, miss.lane, miss.key};
        return_credits <= return_credits - 1 + int'(ret_credit);
      end else begin
        return_credits <= return_credits + int'(ret_credit);
      end
    end
  end

  // Unused in the model
  logic unused;
  assign unused = ^{scan_en, scan_mode, scan_in, req_bucket};

endmodule
