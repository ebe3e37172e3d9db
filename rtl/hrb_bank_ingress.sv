// Bank request registers and lane queues

module hrb_bank_ingress #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   bank_id,
  input  logic [7:0]   req_valid,
  input  logic [319:0] req_key,
  input  logic [95:0]  req_tag,
  input  logic [23:0]  req_bank,
  input  logic [47:0]  req_bucket,
  input  logic [7:0]   lane_grant,
  output logic [7:0]   lane_request,
  output logic [319:0] lane_key,
  output logic [95:0]  lane_tag,
  output logic [47:0]  lane_bucket,
  output logic [7:0]   credit,
  output logic         busy
);

  localparam int ENTRY_BITS = 58;

  logic [7:0]   valid_q;
  logic [319:0] key_q;
  logic [95:0]  tag_q;
  logic [23:0]  bank_q;
  logic [47:0]  bucket_q;
  logic [7:0]   match;
  logic [7:0]   nonempty;
  logic [7:0]   credit_q;

  // Request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= req_key;
    tag_q <= req_tag;
    bank_q <= req_bank;
    bucket_q <= req_bucket;
  end

  // Lane queues
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [ENTRY_BITS-1:0]  entry [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] read_ptr;
    logic [QUEUE_DEPTH-1:0] write_ptr;
    logic [QUEUE_DEPTH-1:0] fill;
    logic [ENTRY_BITS-1:0]  incoming;
    logic [ENTRY_BITS-1:0]  head;
    logic [ENTRY_BITS-1:0]  candidate;
    logic                   enqueue;
    logic                   dequeue;

    assign match[lane] = valid_q[lane] && (bank_q[3*lane +: 3] == bank_id);
    assign incoming = {key_q[40*lane +: 40], tag_q[12*lane +: 12], bucket_q[6*lane +: 6]};
    assign nonempty[lane] = fill[0];

    // A request is written into the free entry even when it bypasses the
    // queue, because only the pointers decide whether it stays there.
    always_ff @(posedge clk) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (match[lane] && write_ptr[index]) begin
          entry[index] <= incoming;
        end
      end
    end

    // Select the head entry
    always_comb begin
      head = '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        head = head | (entry[index] & {ENTRY_BITS{read_ptr[index]}});
      end
    end

    // Offer the head, or the new request when the queue is empty
    assign candidate = fill[0] ? head : incoming;
    assign lane_request[lane] = fill[0] || match[lane];
    assign lane_key[40*lane +: 40] = candidate[57:18];
    assign lane_tag[12*lane +: 12] = candidate[17:6];
    assign lane_bucket[6*lane +: 6] = candidate[5:0];

    assign dequeue = lane_grant[lane] && fill[0];
    assign enqueue = match[lane] && (fill[0] || !lane_grant[lane]);

    // Move the pointers and the fill level
    always_ff @(posedge clk) begin
      if (rst) begin
        read_ptr <= QUEUE_DEPTH'(1);
        write_ptr <= QUEUE_DEPTH'(1);
        fill <= '0;
      end else begin
        if (dequeue) begin
          read_ptr <= {read_ptr[QUEUE_DEPTH-2:0], read_ptr[QUEUE_DEPTH-1]};
        end
        if (enqueue) begin
          write_ptr <= {write_ptr[QUEUE_DEPTH-2:0], write_ptr[QUEUE_DEPTH-1]};
        end
        if (enqueue && !dequeue) begin
          fill <= {fill[QUEUE_DEPTH-2:0], 1'b1};
        end else if (dequeue && !enqueue) begin
          fill <= {1'b0, fill[QUEUE_DEPTH-1:1]};
        end
      end
    end
  end

  // Return a credit for every granted request
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= lane_grant;
    end
  end

  assign credit = credit_q;
  assign busy = (|match) || (|nonempty) || (|credit_q);

endmodule
