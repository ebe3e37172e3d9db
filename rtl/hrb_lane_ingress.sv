// Lane ingress

module hrb_lane_ingress #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   launch_clk,
  input  logic                   rst,
  input  logic [NUM_BANKS-1:0]   bank_ready,
  input  logic [7:0]             lane_valid,
  output logic [7:0]             lane_ready,
  input  logic [319:0]           lane_key,
  input  logic [95:0]            lane_tag,
  input  logic [8*NUM_BANKS-1:0] bank_credit,
  output logic [1:0][7:0]        req_valid,
  (* no_clock_gate *)
  output logic [1:0][319:0]      req_key,
  (* no_clock_gate *)
  output logic [1:0][95:0]       req_tag,
  (* no_clock_gate *)
  output logic [1:0][23:0]       req_bank,
  (* no_clock_gate *)
  output logic [1:0][47:0]       req_bucket,
  output logic                   active,
  output logic [NUM_BANKS-1:0]   bank_wake,
  output logic                   outstanding,
  output logic                   busy
);

  localparam int HALF = NUM_BANKS / 2;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [NUM_BANKS-1:0] bank_ready_copy;
  logic banks_ready_q;
  logic [7:0] head_valid;
  logic [7:0] second_held;
  logic [7:0] ready_held;
  logic [7:0] launch;
  logic [8*NUM_BANKS-1:0] credit_q;
  logic [8*NUM_BANKS-1:0] credit_outstanding;

  // Copy each partition's ready flag here, then register their AND beside
  // lane_ready, since lane_ready has only its output budget left after that
  // register. The top's flags stand beside the partitions' pins and the swap
  // engine, most of the die's width away, so the wire gets a cycle of its own.
  always_ff @(posedge free_clk) begin
    if (rst) begin
      bank_ready_copy <= '0;
      banks_ready_q <= 1'b0;
    end else begin
      bank_ready_copy <= bank_ready;
      banks_ready_q <= &bank_ready_copy;
    end
  end

  // Credit pulses from the partitions
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= bank_credit;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic ready_q;
    logic second_valid;
    logic push;
    logic [39:0] head_key;
    logic [11:0] head_tag;
    logic [39:0] second_key;
    logic [11:0] second_tag;
    logic [2:0] lane_bank;
    logic [5:0] lane_bucket;
    logic [2:0] head_bank;
    logic [5:0] head_bucket;
    logic [2:0] second_bank;
    logic [5:0] second_bucket;
    logic [NUM_BANKS-1:0] bank_select;
    logic [NUM_BANKS-1:0] credit_available;
    logic remain_second;
    logic row;

    // Accept a key
    assign lane_ready[lane] = ready_q & ~rst & banks_ready_q;
    assign push = lane_valid[lane] & lane_ready[lane];

    // Skid state, where a push never meets a full buffer. The skid takes
    // lane_valid, which arrives 400 ps into the cycle, so it runs on the
    // ungated clock and keeps lane_valid out of the root gate's enable.
    assign remain_second = (second_valid | (push & head_valid[lane])) & ~launch[lane];

    always_ff @(posedge free_clk) begin
      if (rst) begin
        head_valid[lane] <= 1'b0;
        second_valid <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        head_valid[lane] <= second_valid | push | (head_valid[lane] & ~launch[lane]);
        second_valid <= remain_second;
        ready_q <= ~remain_second;
      end
    end

    assign second_held[lane] = second_valid;
    assign ready_held[lane] = ready_q;

    // Hash the key as it arrives. The skid keeps the bank and bucket beside
    // the key, so that only the credit check stands before the launch.
    hrb_hash #(
      .NUM_BANKS(NUM_BANKS)
    ) u_hash (
      .key   (lane_key[40*lane +: 40]),
      .bank  (lane_bank),
      .bucket(lane_bucket)
    );

    // Skid payload
    always_ff @(posedge free_clk) begin
      if (launch[lane] & second_valid) begin
        head_key <= second_key;
        head_tag <= second_tag;
        head_bank <= second_bank;
        head_bucket <= second_bucket;
      end else if (push & (~head_valid[lane] | launch[lane])) begin
        head_key <= lane_key[40*lane +: 40];
        head_tag <= lane_tag[12*lane +: 12];
        head_bank <= lane_bank;
        head_bucket <= lane_bucket;
      end
    end

    always_ff @(posedge free_clk) begin
      if (push & head_valid[lane] & ~launch[lane]) begin
        second_key <= lane_key[40*lane +: 40];
        second_tag <= lane_tag[12*lane +: 12];
        second_bank <= lane_bank;
        second_bucket <= lane_bucket;
      end
    end

    // Launch when the head's bank holds a credit for this lane
    for (genvar target = 0; target < NUM_BANKS; target++) begin : gen_credit
      logic [COUNT_BITS-1:0] count;

      assign bank_select[target] = (head_bank == 3'(target));
      assign credit_available[target] = (count != '0);
      assign credit_outstanding[8*target + lane] = (count != COUNT_BITS'(QUEUE_DEPTH));

      always_ff @(posedge clk) begin
        if (rst) begin
          count <= COUNT_BITS'(QUEUE_DEPTH);
        end else if (credit_q[8*target + lane] & ~(launch[lane] & bank_select[target])) begin
          count <= count + 1'b1;
        end else if (~credit_q[8*target + lane] & launch[lane] & bank_select[target]) begin
          count <= count - 1'b1;
        end
      end
    end

    assign launch[lane] = head_valid[lane] & |(credit_available & bank_select);
    assign row = (head_bank >= 3'(HALF));

    // Launch registers, one per row of partitions. The rows are kept apart in
    // synthesis because each drives its own long bus. The payload has a root
    // gate of its own, opened by the registered lane activity, because
    // placement spreads it along the bus into other strips. The payload's
    // enable comes through the credit check, too late for a leaf
    // gate, so its flops keep the enable mux (no_clock_gate on the ports).
    for (genvar target_row = 0; target_row < 2; target_row++) begin : gen_row
      logic row_launch;

      assign row_launch = launch[lane] & (row == target_row[0]);

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          req_valid[target_row][lane] <= 1'b0;
        end else begin
          req_valid[target_row][lane] <= row_launch;
        end
      end

      (* keep *)
      always_ff @(posedge launch_clk) begin
        if (row_launch) begin
          req_key[target_row][40*lane +: 40] <= head_key;
          req_tag[target_row][12*lane +: 12] <= head_tag;
          req_bank[target_row][3*lane +: 3] <= head_bank;
          req_bucket[target_row][6*lane +: 6] <= head_bucket;
        end
      end
    end
  end

  // Lane activity for the partitions' wake
  assign active = |lane_valid | |head_valid | |req_valid;

  // One register of lane activity for each partition's wake pin, so that
  // each drives only its own gate at the strip point nearest its pin. They
  // stand in this unit, with its own reset gate, so that the placer keeps
  // them and their reset in the west strip beside the activity that loads
  // them. As registers of the top, their reset came from the top's shared
  // lane reset inverter, which placement put near the north strip beside
  // the copies' first places, and the reset then reached the copies over
  // the die (run top-42: -492.7 ps at SS at the copy for u_bank2). Each
  // holds the same value as the top's lane_wake at every edge.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_wake
    (* keep *)
    always_ff @(posedge free_clk) begin
      if (rst) begin
        bank_wake[bank] <= 1'b0;
      end else begin
        bank_wake[bank] <= active;
      end
    end
  end

  // Lookups that a partition can still answer
  assign outstanding = |credit_q | |credit_outstanding;

  // Any register away from its idle value. The skid terms hold the gate open
  // for the launch that follows a push. A partition sends a credit only
  // for a request that it holds, and the pair's count stays below
  // QUEUE_DEPTH from that request's launch until the edge after the credit
  // is taken, so the counts stand in for the late credit inputs.
  assign busy = |head_valid | |second_held | ~&ready_held | |req_valid | |credit_q | |credit_outstanding;

endmodule
