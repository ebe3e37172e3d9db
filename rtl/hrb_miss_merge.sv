// Miss merge

module hrb_miss_merge #(
  parameter int NUM_BANKS = 8,
  parameter int RET_CREDITS = 4
) (
  input  logic                    clk,
  input  logic                    stage_clk,
  input  logic                    rst,
  input  logic [NUM_BANKS-1:0]    ret_valid,
  input  logic [NUM_BANKS-1:0]    ret_kind,
  input  logic [64*NUM_BANKS-1:0] ret_data,
  output logic [NUM_BANKS-1:0]    ret_credit,
  output logic [NUM_BANKS-1:0]    wake_request,
  output logic                    credit_returning,
  output logic                    read_valid,
  output logic [63:0]             read_data,
  output logic [1:0]              miss_valid,
  input  logic [1:0]              miss_ready,
  output logic [79:0]             miss_key,
  output logic [5:0]              miss_lane,
  output logic [23:0]             miss_tag,
  output logic                    busy
);

  localparam int POINTER_BITS = $clog2(RET_CREDITS);

  logic [NUM_BANKS-1:0] stage_valid;
  logic [NUM_BANKS-1:0] stage_kind;
  logic [NUM_BANKS-1:0][63:0] stage_data;
  logic [NUM_BANKS-1:0] waiting;
  logic [NUM_BANKS-1:0] pop;
  logic [NUM_BANKS-1:0][54:0] head;
  logic [NUM_BANKS-1:0] credit_stage1;
  logic [NUM_BANKS-1:0] credit_stage2;
  logic [NUM_BANKS-1:0] priority_mask;
  logic [1:0][NUM_BANKS-1:0] owner;
  logic [1:0][54:0] port_miss;
  logic [NUM_BANKS-1:0] eligible0;
  logic [NUM_BANKS-1:0] eligible1;
  logic [NUM_BANKS-1:0] first0;
  logic [NUM_BANKS-1:0] first1_after0;
  logic [NUM_BANKS-1:0] first1_alone;
  logic [NUM_BANKS-1:0] grant0;
  logic [NUM_BANKS-1:0] grant1;
  logic [1:0] space;
  logic [1:0] full;
  logic [1:0] handshake;
  logic [NUM_BANKS-1:0] read_select;
  logic [NUM_BANKS-1:0][63:0] read_word;
  logic [63:0] read_merged;
  logic [1:0] taken;

  function automatic logic [NUM_BANKS-1:0] lowest(input logic [NUM_BANKS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [NUM_BANKS-1:0] highest(input logic [NUM_BANKS-1:0] vector);
    logic [NUM_BANKS-1:0] result;
    result = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (vector[index]) begin
        result = '0;
        result[index] = 1'b1;
      end
    end
    return result;
  endfunction

  // Pointer after a set of grants: past the last one in round-robin order
  function automatic logic [NUM_BANKS-1:0] next_mask(input logic [NUM_BANKS-1:0] grants,
                                                     input logic [NUM_BANKS-1:0] mask);
    logic [NUM_BANKS-1:0] wrapped;
    logic [NUM_BANKS-1:0] final_grant;
    wrapped = grants & ~mask;
    final_grant = (wrapped != '0) ? highest(wrapped) : highest(grants);
    return (grants != '0) ? ~((final_grant << 1) - 1'b1) : mask;
  endfunction

  // First requester at or above the pointer, else the first overall
  function automatic logic [NUM_BANKS-1:0] first_from(input logic [NUM_BANKS-1:0] vector,
                                                      input logic [NUM_BANKS-1:0] mask);
    logic [NUM_BANKS-1:0] upper;
    upper = vector & mask;
    return (upper != '0) ? lowest(upper) : lowest(vector);
  endfunction

  // Return stage on a clock of its own, open whenever a return can arrive.
  // The kind and data load at every edge of that clock, because ret_valid
  // arrives too late across the array to enable a gate beside them, and
  // nothing reads them while the valid bit is low.
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= ret_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_kind <= ret_kind;
    stage_data <= ret_data;
  end

  // The stage stands as the newest entry of its bank's FIFO, so a miss can
  // leave in the cycle after its return, as it did when the FIFO took the
  // bus. It moves into the FIFO unless it leaves at once.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [RET_CREDITS-1:0][54:0] entry;
    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] read_pointer;
    logic stage_miss;
    logic stored;
    logic push;
    logic read_return;

    assign stage_miss = stage_valid[bank] & ~stage_kind[bank];
    assign stored = (write_pointer != read_pointer);
    assign push = stage_miss & (stored | ~pop[bank]);
    assign read_return = stage_valid[bank] & stage_kind[bank];

    // Miss FIFO, sized to the partition's return credits
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + (POINTER_BITS+1)'(push);
        read_pointer <= read_pointer + (POINTER_BITS+1)'(pop[bank] & stored);
      end
    end

    // Write the slot at the write pointer for every miss in the stage, and
    // let push, which waits for miss_ready, move only the pointer. The slot
    // is always free then: a partition sends a miss only on one of its
    // RET_CREDITS return credits, and a credit goes back only after its miss
    // has left, so the stage and the FIFO hold at most RET_CREDITS misses.
    always_ff @(posedge clk) begin
      if (stage_miss) begin
        entry[write_pointer[POINTER_BITS-1:0]] <= stage_data[bank][54:0];
      end
    end

    assign waiting[bank] = stored | stage_miss;
    assign head[bank] = stored ? entry[read_pointer[POINTER_BITS-1:0]] : stage_data[bank][54:0];

    assign read_select[bank] = read_return;
    assign read_word[bank] = stage_data[bank] & {64{read_return}};
  end

  // Maintenance read data straight from the stage, one place for all banks
  // since one read is outstanding at a time
  always_comb begin
    read_merged = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_merged = read_merged | read_word[bank];
    end
  end

  assign read_valid = |read_select;
  assign read_data = read_merged;

  // Return credits trail the pop by three edges. The wake request comes from
  // the two stages between, so that no grant reaches the top's wake
  // registers, and wake is still at the pins in the credit's cycle and the
  // cycle before.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stage1 <= '0;
      credit_stage2 <= '0;
      ret_credit <= '0;
    end else begin
      credit_stage1 <= pop;
      credit_stage2 <= credit_stage1;
      ret_credit <= credit_stage2;
    end
  end

  assign wake_request = credit_stage1 | credit_stage2;

  // A bank that holds a miss for want of a credit sends it on the third
  // edge after ret_credit, so the return stage's clock must outlast these
  assign credit_returning = |credit_stage1 | |credit_stage2 | |ret_credit;

  // Keep a bank out of one port while the other holds one of its misses in
  // either entry, so that misses of one bank leave in FIFO order
  assign eligible0 = waiting & ~owner[1];
  assign eligible1 = waiting & ~owner[0];

  // Round robin, port 0 first
  assign first0 = first_from(eligible0, priority_mask);
  assign first1_after0 = first_from(eligible1 & ~first0, priority_mask);
  assign first1_alone = first_from(eligible1, priority_mask);

  // Grant a port only while its buffer has a free entry, as registered
  assign space = ~full;
  assign grant0 = space[0] ? first0 : '0;
  assign grant1 = space[1] ? (space[0] ? first1_after0 : first1_alone) : '0;
  assign pop = grant0 | grant1;
  assign taken = {grant1 != '0, grant0 != '0};

  // Move the pointer past the last grant in round-robin order
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else begin
      priority_mask <= next_mask(pop, priority_mask);
    end
  end

  always_comb begin
    port_miss = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      port_miss[0] = port_miss[0] | ({55{grant0[index]}} & head[index]);
      port_miss[1] = port_miss[1] | ({55{grant1[index]}} & head[index]);
    end
  end

  // Two-entry buffer at each miss port. A grant writes the entry at the write
  // slot, and the port shows the entry at the read slot. miss_ready reaches
  // only the offered, both and read slot flops, so it stays out of the grant,
  // the payload and the entry enables.
  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic [1:0][54:0] entry;
    logic [1:0][NUM_BANKS-1:0] entry_bank;
    logic offered;
    logic both;
    logic write_slot;
    logic read_slot;
    logic [54:0] shown;

    assign handshake[port] = offered & miss_ready[port];

    // Count the entries as offered (one or two) and both (two)
    always_ff @(posedge clk) begin
      if (rst) begin
        offered <= 1'b0;
        both <= 1'b0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
      end else begin
        offered <= both | taken[port] | (offered & ~miss_ready[port]);
        both <= (both | (offered & taken[port])) & ~miss_ready[port];
        write_slot <= write_slot ^ taken[port];
        read_slot <= read_slot ^ handshake[port];
      end
    end

    // Load the free entry with the granted miss and its bank
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      always_ff @(posedge clk) begin
        if (taken[port] & (write_slot == 1'(slot))) begin
          entry[slot] <= port_miss[port];
          entry_bank[slot] <= port == 0 ? grant0 : grant1;
        end
      end
    end

    // Banks with a miss in either entry
    assign owner[port] = both ? (entry_bank[0] | entry_bank[1]) : (offered ? entry_bank[read_slot] : '0);
    assign full[port] = both;
    assign miss_valid[port] = offered;

    assign shown = entry[read_slot];
    assign miss_key[40*port +: 40] = shown[39:0];
    assign miss_lane[3*port +: 3] = shown[42:40];
    assign miss_tag[12*port +: 12] = shown[54:43];
  end

  // Any register away from its idle value. A miss in the stage counts as
  // waiting, and a read return in it moves no gated register. The pointer
  // mask moves only with a grant, and the port entries and their bank bits
  // are read only while offered, so they need no term.
  assign busy = |waiting | |credit_stage1 | |credit_stage2 | |ret_credit | |miss_valid;

endmodule
