// Swap engine

module hrb_swap_engine #(
  parameter int NUM_BANKS = 8,
  parameter int LIST_ENTRIES = 32,
  parameter int SWAP_PACE = 64,
  parameter int FILL_DRAIN = 1024
) (
  input  logic                 clk,
  input  logic                 fill_clk,
  input  logic                 rst,

  input  logic                 list_write,
  input  logic                 list_write_entry,
  input  logic [4:0]           list_write_index,
  input  logic [31:0]          write_data,
  input  logic                 list_read_start,
  input  logic [4:0]           list_read_index,
  output logic [58:0]          list_rdata,
  input  logic                 count_write,
  input  logic                 start,
  output logic                 busy,
  output logic                 drain,
  output logic [5:0]           done_count,
  output logic [5:0]           count,

  input  logic                 mread_start,
  input  logic [2:0]           mread_bank,
  input  logic                 mread_kind,
  input  logic [5:0]           mread_index,
  input  logic [1:0]           mread_way,

  output logic                 fill_req_valid,
  input  logic                 fill_req_ready,
  output logic [39:0]          fill_req_key,
  output logic [1:0]           fill_req_id,
  input  logic                 fill_valid,
  input  logic [1:0]           fill_id,
  input  logic [255:0]         fill_data,

  input  logic [NUM_BANKS-1:0] bank_ready,
  input  logic [NUM_BANKS-1:0] maint_done,
  output logic [NUM_BANKS-1:0] maint_valid,
  output logic [1:0][2:0]      maint_op,
  output logic [1:0][5:0]      maint_bucket,
  output logic [1:0][1:0]      maint_way,
  output logic [1:0][7:0]      maint_slot,
  output logic [1:0][39:0]     maint_key,
  output logic [1:0][255:0]    maint_data,
  output logic [NUM_BANKS-1:0] wake_request,
  output logic                 fill_active,
  output logic                 read_outstanding,
  output logic                 active
);

  localparam int HALF = NUM_BANKS / 2;
  localparam int PACE_BITS = $clog2(SWAP_PACE);
  localparam int DRAIN_BITS = $clog2(FILL_DRAIN);
  localparam logic [2:0] OP_WRITE_ROW = 3'd2;
  localparam logic [2:0] OP_READ_REMAP = 3'd4;
  localparam logic [2:0] OP_READ_COUNT = 3'd5;

  // Entry fields: {bank, way, bucket, slot, key}
  logic [LIST_ENTRIES-1:0][31:0] list_key;
  logic [LIST_ENTRIES-1:0][26:0] list_entry;
  logic [4:0] read_index;
  logic index_walk;
  logic rdata_walk;

  logic [5:0] walk;
  logic [5:0] walk_next;
  logic [5:0] current;
  logic [1:0] current_slot;
  logic walk_step;
  logic walk_skip;

  logic [3:0] slot_live;
  logic [3:0] slot_skip;
  logic [3:0] slot_filled;
  logic [3:0] fill_outstanding;
  logic [3:0][58:0] slot_fields;
  logic [3:0][255:0] fill_buffer;
  logic fill_staged_valid;
  logic [1:0] fill_staged_id;
  logic [255:0] fill_staged_data;
  logic fill_accept;

  logic [2:0] entry_bank;
  logic [58:0] entry_fields;
  logic entry_live;
  logic entry_skip;
  logic [1:0] phase;
  logic swap_pending;
  logic swap_want;
  logic swap_issue;
  logic finish;

  logic mread_wait;
  logic mread_out;
  logic [2:0] mread_out_bank;
  logic mread_issue;

  logic [7:0] ready_padded;
  logic [7:0] done_q;
  logic [7:0] busy_bank;
  logic [7:0] pace_clear;
  logic [NUM_BANKS-1:0] pace_running;

  logic issue;
  logic [2:0] issue_bank;
  logic [2:0] issue_op;
  logic stage_a_valid;
  logic stage_a_mread;
  logic [2:0] stage_a_bank;
  logic [2:0] stage_a_op;
  logic stage_b_valid;
  logic stage_b_mread;
  logic [2:0] stage_b_bank;
  logic [2:0] stage_b_op;

  logic [DRAIN_BITS-1:0] drain_count;

  // Swap list, kept through reset
  always_ff @(posedge clk) begin
    if (list_write & ~busy & ~list_write_entry) begin
      list_key[list_write_index] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (list_write & ~busy & list_write_entry) begin
      list_entry[list_write_index] <= {write_data[30:28], write_data[25:24], write_data[21:16],
                                       write_data[15:8], write_data[7:0]};
    end
  end

  // One read port with its index and data registered. The register block
  // loads the index at the edge that takes its request, and otherwise the
  // index follows the walk. The walk may step only on data that was read
  // with its current index, so it waits an edge after each step, start or
  // register read.
  always_ff @(posedge clk) begin
    read_index <= list_read_start ? list_read_index : walk_next[4:0];
    list_rdata <= {list_entry[read_index], list_key[read_index]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_walk <= 1'b0;
      rdata_walk <= 1'b0;
    end else begin
      index_walk <= ~list_read_start;
      rdata_walk <= index_walk & ~walk_step & ~start;
    end
  end

  // Entry count, larger values stored as the list length
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (count_write & ~busy) begin
      count <= (write_data[5:0] > 6'(LIST_ENTRIES)) ? 6'(LIST_ENTRIES) : write_data[5:0];
    end
  end

  // Drop every fill return for FILL_DRAIN cycles after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b1;
      drain_count <= '0;
    end else if (drain) begin
      drain <= (drain_count != DRAIN_BITS'(FILL_DRAIN - 1));
      drain_count <= drain_count + 1'b1;
    end
  end

  // Walk the list ahead of the current entry, one fill buffer per entry
  assign walk_step = busy & ~drain & (walk < count) & ((walk - current) < 6'd4) & rdata_walk & ~fill_req_valid;
  assign walk_skip = ({1'b0, list_rdata[58:56]} >= 4'(NUM_BANKS));

  always_comb begin
    if (start & ~busy) begin
      walk_next = '0;
    end else if (walk_step) begin
      walk_next = walk + 1'b1;
    end else begin
      walk_next = walk;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= '0;
    end else begin
      walk <= walk_next;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      slot_fields[walk[1:0]] <= list_rdata;
    end
  end

  // Fill request register
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
    end else if (walk_step & ~walk_skip) begin
      fill_req_valid <= 1'b1;
    end else if (fill_req_ready) begin
      fill_req_valid <= 1'b0;
    end
  end

  // The request payload, fill buffers and launch registers stand at the east
  // edge, beside the fill port and the partitions' east pins. They have a
  // root gate of their own there, opened a cycle after fill_active.
  always_ff @(posedge fill_clk) begin
    if (walk_step & ~walk_skip) begin
      fill_req_key <= list_rdata[39:0];
      fill_req_id <= walk[1:0];
    end
  end

  // Register the fill port
  always_ff @(posedge fill_clk) begin
    if (rst) begin
      fill_staged_valid <= 1'b0;
    end else begin
      fill_staged_valid <= fill_valid;
    end
  end

  // The payload loads at every open edge without an enable, since nothing
  // reads it while fill_staged_valid is low.
  always_ff @(posedge fill_clk) begin
    fill_staged_id <= fill_id;
    fill_staged_data <= fill_data;
  end

  // Take a staged return only into a buffer that waits for one
  assign fill_accept = fill_staged_valid & fill_outstanding[fill_staged_id];

  always_ff @(posedge fill_clk) begin
    if (fill_accept) begin
      fill_buffer[fill_staged_id] <= fill_staged_data;
    end
  end

  // Buffer states
  assign current_slot = current[1:0];

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_live[slot] <= 1'b0;
        slot_skip[slot] <= 1'b0;
        slot_filled[slot] <= 1'b0;
        fill_outstanding[slot] <= 1'b0;
      end else begin
        if (walk_step & (walk[1:0] == 2'(slot))) begin
          slot_live[slot] <= 1'b1;
          slot_skip[slot] <= walk_skip;
          slot_filled[slot] <= 1'b0;
        end else if (finish & (current_slot == 2'(slot))) begin
          slot_live[slot] <= 1'b0;
          slot_filled[slot] <= 1'b0;
        end else if (fill_accept & (fill_staged_id == 2'(slot))) begin
          slot_filled[slot] <= 1'b1;
        end

        if (fill_req_valid & fill_req_ready & (fill_req_id == 2'(slot))) begin
          fill_outstanding[slot] <= 1'b1;
        end else if (fill_accept & (fill_staged_id == 2'(slot))) begin
          fill_outstanding[slot] <= 1'b0;
        end
      end
    end
  end

  // Current entry
  assign entry_fields = slot_fields[current_slot];
  assign entry_bank = entry_fields[58:56];
  assign entry_live = busy & (current != count) & slot_live[current_slot];
  assign entry_skip = entry_live & slot_skip[current_slot];

  // Bank state from the partitions
  assign ready_padded = 8'(bank_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
    end else begin
      done_q <= 8'(maint_done);
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_busy
    assign busy_bank[bank] = (swap_pending & (entry_bank == 3'(bank)))
                           | (mread_out & (mread_out_bank == 3'(bank)));
  end

  // Pace swaps per bank
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_pace
    logic [PACE_BITS-1:0] pace;

    assign pace_clear[bank] = (pace == '0);
    assign pace_running[bank] = (pace != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        pace <= '0;
      end else if (swap_issue & (phase == 2'd0) & (entry_bank == 3'(bank))) begin
        pace <= PACE_BITS'(SWAP_PACE - 1);
      end else if (pace != '0) begin
        pace <= pace - 1'b1;
      end
    end
  end

  for (genvar bank = NUM_BANKS; bank < 8; bank++) begin : gen_pace_absent
    assign pace_clear[bank] = 1'b0;
  end

  // Next operation of the current entry: INVALIDATE, WRITE_ROW, VALIDATE
  assign swap_want = entry_live & ~entry_skip & ~swap_pending & ~busy_bank[entry_bank] & ready_padded[entry_bank]
                   & ((phase != 2'd0) | (slot_filled[current_slot] & pace_clear[entry_bank]));
  assign swap_issue = swap_want & ~mread_issue;
  assign finish = entry_skip | (swap_pending & (phase == 2'd2) & done_q[entry_bank]);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      current <= '0;
      done_count <= '0;
      phase <= 2'd0;
      swap_pending <= 1'b0;
    end else if (start & ~busy) begin
      busy <= 1'b1;
      current <= '0;
      done_count <= '0;
      phase <= 2'd0;
      swap_pending <= 1'b0;
    end else begin
      if (busy & (current == count)) begin
        busy <= 1'b0;
      end

      if (finish) begin
        current <= current + 1'b1;
        done_count <= done_count + 1'b1;
      end

      if (swap_issue) begin
        swap_pending <= 1'b1;
      end else if (swap_pending & done_q[entry_bank]) begin
        swap_pending <= 1'b0;
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      end
    end
  end

  // Maintenance reads go first and wait only for their bank
  assign mread_issue = mread_wait & ~mread_out & ~busy_bank[mread_bank] & ready_padded[mread_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      mread_wait <= 1'b0;
      mread_out <= 1'b0;
      mread_out_bank <= '0;
    end else begin
      if (mread_start) begin
        mread_wait <= 1'b1;
      end else if (mread_issue) begin
        mread_wait <= 1'b0;
      end

      if (mread_issue) begin
        mread_out <= 1'b1;
        mread_out_bank <= mread_bank;
      end else if (done_q[mread_out_bank]) begin
        mread_out <= 1'b0;
      end
    end
  end

  // Issue pipeline, two stages ahead of the launch. The wake request comes
  // from the stages alone, so that the issue decision stays out of the top's
  // wake registers, and wake is still at the pins in the launch's cycle and
  // the cycle before.
  assign issue = mread_issue | swap_issue;
  assign issue_bank = mread_issue ? mread_bank : entry_bank;
  assign issue_op = mread_issue ? (mread_kind ? OP_READ_COUNT : OP_READ_REMAP) : {1'b0, phase} + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_a_mread <= mread_issue;
      stage_a_bank <= issue_bank;
      stage_a_op <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_a_valid) begin
      stage_b_mread <= stage_a_mread;
      stage_b_bank <= stage_a_bank;
      stage_b_op <= stage_a_op;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_wake
    assign wake_request[bank] = (stage_a_valid & (stage_a_bank == 3'(bank)))
                              | (stage_b_valid & (stage_b_bank == 3'(bank)));
  end

  // Decode the partition in the launch register, so that each partition can
  // use its own maint_valid as the enable of its capture registers
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_launch_valid
    always_ff @(posedge clk) begin
      if (rst) begin
        maint_valid[bank] <= 1'b0;
      end else begin
        maint_valid[bank] <= stage_b_valid & (stage_b_bank == 3'(bank));
      end
    end
  end

  // Maintenance launch registers, one per row of partitions
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic row_launch;

    assign row_launch = stage_b_valid & ((stage_b_bank >= 3'(HALF)) == row[0]);

    always_ff @(posedge fill_clk) begin
      if (row_launch) begin
        maint_op[row] <= stage_b_op;
        maint_bucket[row] <= stage_b_mread ? mread_index : entry_fields[53:48];
        maint_way[row] <= stage_b_mread ? mread_way : entry_fields[55:54];
        maint_slot[row] <= stage_b_mread ? {mread_index, 2'b00} : entry_fields[47:40];
        maint_key[row] <= entry_fields[39:0];
      end
    end

    always_ff @(posedge fill_clk) begin
      if (row_launch & (stage_b_op == OP_WRITE_ROW)) begin
        maint_data[row] <= fill_buffer[current_slot];
      end
    end
  end

  // Any load at the east edge in the next cycle. A walk step needs busy, and
  // so does a fill return and its buffer write an edge later, since the list
  // waits for every row it requested. A launch needs the second issue stage.
  // A stray return staged at the gate's last open edge stays in the stage
  // while the gate is shut. It is dropped, because no buffer is outstanding
  // then, and busy reopens the gate by the edge that takes the next request.
  assign fill_active = busy | start | stage_a_valid;

  // Maintenance read on its way, whose data returns on the return bus
  assign read_outstanding = mread_out;

  // Any register away from its idle value. A partition raises maint_done only
  // for an operation that swap_pending or mread_out still marks, and a staged
  // fill return is taken only into a buffer marked outstanding, so neither
  // needs a term of its own.
  assign active = busy | drain | |pace_running | fill_req_valid | |fill_outstanding | swap_pending
                | mread_wait | mread_out | |done_q | stage_a_valid | stage_b_valid | |maint_valid;

endmodule
