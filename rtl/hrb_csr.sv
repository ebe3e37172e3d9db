// Control and status registers

module hrb_csr #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 4,
  parameter int LIST_ENTRIES = 32,
  parameter int SAMPLER_ENTRIES = 16,
  parameter int RESET_INTERVAL = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    fabric_up,

  input  logic                    req_seen,
  input  logic [9:0]              addr,
  input  logic                    write,
  input  logic [31:0]             wdata,
  output logic                    ack,
  output logic [31:0]             rdata,

  output logic                    list_write,
  output logic                    list_write_entry,
  output logic [4:0]              list_write_index,
  output logic [31:0]             write_data,
  output logic                    list_read_start,
  output logic [4:0]              list_read_index,
  input  logic [58:0]             list_rdata,
  output logic                    count_write,
  output logic                    swap_start,
  input  logic                    swap_busy,
  input  logic                    fill_drain,
  input  logic [5:0]              swap_done,
  input  logic [5:0]              swap_count,

  output logic                    mread_start,
  output logic [2:0]              mread_bank,
  output logic                    mread_kind,
  output logic [5:0]              mread_index,
  output logic [1:0]              mread_way,
  input  logic                    read_valid,
  input  logic [63:0]             read_data,
  input  logic                    banks_ready,

  output logic                    sampler_enable,
  output logic [7:0]              sample_interval,
  output logic                    sampler_clear,
  output logic [3:0]              sample_index,
  input  logic [39:0]             sample_key,
  input  logic                    sample_valid,
  input  logic [15:0]             sample_count,
  output logic                    busy
);

  localparam logic [31:0] ID_VALUE = 32'h4852_4201;
  localparam logic [31:0] CONFIG_VALUE = {8'(SAMPLER_ENTRIES), 8'(LIST_ENTRIES), 8'd0,
                                          4'(QUEUE_DEPTH), 4'(NUM_BANKS)};

  logic access;
  logic write_access;
  logic read_access;
  logic list_access;
  logic list_read;
  logic list_read_done;
  logic list_read_entry;
  logic sample_access;
  logic sample_read;
  logic [31:0] sample_value_q;
  logic is_ctrl;
  logic is_count;
  logic is_interval;
  logic is_mread_cmd;
  logic is_list;
  logic is_sample;
  logic mread_busy;
  logic mread_accept;
  logic [63:0] mread_data;
  logic [31:0] read_value;
  logic [31:0] list_value;
  logic [31:0] sample_value;

  // Take each request once, then hold the acknowledge until the request falls.
  // A list read is acknowledged two edges later, at the edge that loads its
  // data, and a sampler read one edge later.
  assign access = req_seen & ~ack & ~list_read & ~list_read_done & ~sample_read & fabric_up;
  assign write_access = access & write;
  assign read_access = access & ~write;
  assign list_access = read_access & is_list;
  assign sample_access = read_access & is_sample;

  always_ff @(posedge clk) begin
    if (rst | ~fabric_up) begin
      ack <= 1'b0;
    end else if ((access & ~list_access & ~sample_access) | list_read_done | sample_read) begin
      ack <= 1'b1;
    end else if (~req_seen) begin
      ack <= 1'b0;
    end
  end

  // Decode the word address
  assign is_ctrl = (addr == 10'h002);
  assign is_count = (addr == 10'h004);
  assign is_interval = (addr == 10'h005);
  assign is_mread_cmd = (addr == 10'h006);
  assign is_list = (addr[9:6] == 4'b0001);
  assign is_sample = (addr[9:5] == 5'b00100);

  // Commands to the swap engine and sampler, one cycle after the write
  assign mread_accept = write_access & is_mread_cmd & ~mread_busy & (4'(wdata[2:0]) < 4'(NUM_BANKS));

  always_ff @(posedge clk) begin
    if (rst) begin
      list_write <= 1'b0;
      count_write <= 1'b0;
      swap_start <= 1'b0;
      sampler_clear <= 1'b0;
      mread_start <= 1'b0;
    end else begin
      list_write <= write_access & is_list;
      count_write <= write_access & is_count;
      swap_start <= write_access & is_ctrl & wdata[0];
      sampler_clear <= write_access & is_ctrl & wdata[1];
      mread_start <= mread_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (write_access) begin
      write_data <= wdata;
      list_write_entry <= addr[0];
      list_write_index <= addr[5:1];
    end
  end

  // Sampler settings
  always_ff @(posedge clk) begin
    if (rst) begin
      sampler_enable <= 1'b0;
      sample_interval <= 8'(RESET_INTERVAL);
    end else if (write_access & is_ctrl) begin
      sampler_enable <= wdata[8];
    end else if (write_access & is_interval) begin
      sample_interval <= wdata[7:0];
    end
  end

  // Maintenance read command
  always_ff @(posedge clk) begin
    if (rst) begin
      mread_bank <= '0;
      mread_kind <= 1'b0;
      mread_index <= '0;
      mread_way <= '0;
    end else if (mread_accept) begin
      mread_bank <= wdata[2:0];
      mread_kind <= wdata[4];
      mread_index <= wdata[13:8];
      mread_way <= wdata[17:16];
    end
  end

  // Take the read result. The busy flag holds the root gate open until the
  // result comes, so read_valid from the east strip needs no term of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      mread_busy <= 1'b0;
      mread_data <= '0;
    end else if (mread_accept) begin
      mread_busy <= 1'b1;
    end else if (mread_busy & read_valid) begin
      mread_busy <= 1'b0;
      mread_data <= read_data;
    end
  end

  // List read. The swap engine registers the index at the edge that takes
  // the request and the entry at the next edge, so that the list's 32-to-1
  // mux runs from flop to flop. The data is loaded one edge after that.
  assign list_read_start = list_access;
  assign list_read_index = addr[5:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      list_read <= 1'b0;
      list_read_done <= 1'b0;
    end else begin
      list_read <= list_access;
      list_read_done <= list_read;
    end
  end

  always_ff @(posedge clk) begin
    if (list_access) begin
      list_read_entry <= addr[0];
    end
  end

  // Read ports of the list and the sampler
  assign list_value = list_read_entry ? {1'b0, list_rdata[58:56], 2'b00, list_rdata[55:54], 2'b00,
                                          list_rdata[53:48], list_rdata[47:40], list_rdata[39:32]}
                                       : list_rdata[31:0];
  assign sample_index = addr[4:1];
  assign sample_value = addr[0] ? {sample_count, 7'd0, sample_valid, sample_key[39:32]} : sample_key[31:0];

  // Sampler read. The entry is taken at the edge that takes the request, as
  // before, into a register of its own, and loaded into the read data one
  // edge later with the acknowledge. The sampler's entry mux runs in the east
  // strip and the read data register in the north strip: in one cycle the
  // path missed setup at SS by up to 142.9 ps on 24 read data endpoints (run
  // top-40, u_miss_sampler/valid[1] into u_csr/rdata[1]).
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_read <= 1'b0;
    end else begin
      sample_read <= sample_access;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_access) begin
      sample_value_q <= sample_value;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (addr)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = CONFIG_VALUE;
      10'h002: read_value = {23'd0, sampler_enable, 8'd0};
      10'h003: read_value = {18'd0, swap_done, 4'd0, banks_ready, mread_busy, fill_drain, swap_busy};
      10'h004: read_value = {26'd0, swap_count};
      10'h005: read_value = {24'd0, sample_interval};
      10'h006: read_value = {14'd0, mread_way, 2'd0, mread_index, 3'd0, mread_kind, 1'b0, mread_bank};
      10'h007: read_value = mread_data[31:0];
      10'h008: read_value = mread_data[63:32];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (list_read_done) begin
      rdata <= list_value;
    end else if (sample_read) begin
      rdata <= sample_value_q;
    end else if (read_access & ~is_list & ~is_sample) begin
      rdata <= read_value;
    end
  end

  // Acknowledge, list or sampler read, command pulses still to clear, or a read result awaited
  assign busy = ack | list_read | list_read_done | sample_read | list_write | count_write | swap_start | sampler_clear | mread_start | mread_busy;

endmodule
