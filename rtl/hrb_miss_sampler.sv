// Miss sampler

module hrb_miss_sampler #(
  parameter int ENTRIES = 16,
  parameter int RESET_INTERVAL = 16
) (
  input  logic                       clk,
  input  logic                       free_clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic [7:0]                 interval,
  input  logic                       clear,
  input  logic [1:0]                 miss_valid,
  input  logic [1:0]                 miss_ready,
  input  logic [79:0]                miss_key,
  input  logic [$clog2(ENTRIES)-1:0] read_index,
  output logic [39:0]                read_key,
  output logic                       read_entry_valid,
  output logic [15:0]                read_count,
  output logic                       busy
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [1:0] handshake;
  logic seen;
  logic [39:0] seen_key;
  logic [7:0] countdown;
  logic [7:0] reload;
  logic sample;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][39:0] key;
  logic [ENTRIES-1:0][15:0] count;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] allocate;
  logic [INDEX_BITS-1:0] pointer;
  logic hit;
  logic clear_clk;

  // Register the port handshakes, lowest port first
  assign handshake = miss_valid & miss_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else begin
      seen <= enable & (handshake != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (handshake != 2'b00) begin
      seen_key <= handshake[0] ? miss_key[39:0] : miss_key[79:40];
    end
  end

  // Busy while a handshake is registered. Otherwise only a handshake or a
  // clear moves a register, and the registers that a clear moves have a
  // gate of their own, so the clear from the north strip needs no root term.
  assign busy = seen;

  // Gate beside the clear's registers. It sees the clock with them, unlike
  // the root gate's copies, so the clear arrives in time for its enable.
  hrb_clock_gate u_clear_gate (
    .clk        (free_clk),
    .enable     (rst | clear | seen),
    .test_enable(scan_en),
    .gclk       (clear_clk)
  );

  // Count miss cycles down to the next sample
  assign reload = (interval == 8'd0) ? 8'd0 : interval - 8'd1;
  assign sample = seen & (countdown == 8'd0) & ~clear;

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      countdown <= 8'(RESET_INTERVAL - 1);
    end else if (clear) begin
      countdown <= reload;
    end else if (seen) begin
      countdown <= (countdown == 8'd0) ? reload : countdown - 8'd1;
    end
  end

  // Choose the entry: the holder of the key, else the first free one, else the pointer
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_match
    assign match[index] = valid[index] & (key[index] == seen_key);
  end

  assign hit = (match != '0);
  assign free = ~valid;

  always_comb begin
    if (hit) begin
      allocate = '0;
    end else if (free != '0) begin
      allocate = free & (~free + 1'b1);
    end else begin
      allocate = '0;
      allocate[pointer] = 1'b1;
    end
  end

  always_ff @(posedge clear_clk) begin
    if (rst | clear) begin
      pointer <= '0;
    end else if (sample & ~hit & (free == '0)) begin
      pointer <= pointer + 1'b1;
    end
  end

  // Update the table
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    always_ff @(posedge clear_clk) begin
      if (rst | clear) begin
        valid[index] <= 1'b0;
      end else if (sample & allocate[index]) begin
        valid[index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (sample & allocate[index]) begin
        key[index] <= seen_key;
      end
    end

    always_ff @(posedge clk) begin
      if (sample & allocate[index]) begin
        count[index] <= 16'd1;
      end else if (sample & match[index] & (count[index] != 16'hFFFF)) begin
        count[index] <= count[index] + 16'd1;
      end
    end
  end

  // Register read port, an empty entry reads as zero
  assign read_entry_valid = valid[read_index];
  assign read_key = read_entry_valid ? key[read_index] : 40'd0;
  assign read_count = read_entry_valid ? count[read_index] : 16'd0;

endmodule
