// Miss FIFO, read data and return bus

module hrb_bank_return #(
  parameter int RET_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        e3_probe,
  input  logic        miss_push,
  input  logic [54:0] miss_entry,
  input  logic        read_load,
  input  logic [63:0] read_data,
  input  logic        ret_credit,
  output logic        probe_allowed,
  output logic        read_sent,
  output logic        ret_valid,
  output logic        ret_kind,
  output logic [63:0] ret_data,
  output logic        busy
);

  logic [54:0]          entry [RET_DEPTH];
  logic [RET_DEPTH-1:0] read_ptr;
  logic [RET_DEPTH-1:0] write_ptr;
  logic [RET_DEPTH-1:0] fill;
  logic [RET_DEPTH-1:0] credits;
  logic [54:0]          head;
  logic                 credit_q;
  logic                 read_q;
  logic [63:0]          read_data_q;
  logic                 send_miss;

  // Admit a probe only if its miss has a place that no other probe holds
  assign probe_allowed = !fill[RET_DEPTH-1] && !(fill[RET_DEPTH-2] && e3_probe);

  // Miss FIFO
  always_ff @(posedge clk) begin
    for (int index = 0; index < RET_DEPTH; index++) begin
      if (miss_push && write_ptr[index]) begin
        entry[index] <= miss_entry;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < RET_DEPTH; index++) begin
      head = head | (entry[index] & {55{read_ptr[index]}});
    end
  end

  assign send_miss = !read_q && fill[0] && credits[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= RET_DEPTH'(1);
      write_ptr <= RET_DEPTH'(1);
      fill <= '0;
    end else begin
      if (send_miss) begin
        read_ptr <= {read_ptr[RET_DEPTH-2:0], read_ptr[RET_DEPTH-1]};
      end
      if (miss_push) begin
        write_ptr <= {write_ptr[RET_DEPTH-2:0], write_ptr[RET_DEPTH-1]};
      end
      if (miss_push && !send_miss) begin
        fill <= {fill[RET_DEPTH-2:0], 1'b1};
      end else if (send_miss && !miss_push) begin
        fill <= {1'b0, fill[RET_DEPTH-1:1]};
      end
    end
  end

  // Return credits, kept as a fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= ret_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '1;
    end else if (credit_q && !send_miss) begin
      credits <= {credits[RET_DEPTH-2:0], 1'b1};
    end else if (send_miss && !credit_q) begin
      credits <= {1'b0, credits[RET_DEPTH-1:1]};
    end
  end

  // Read data register, sent at the next edge ahead of any miss
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data_q <= read_data;
    end
  end

  assign read_sent = read_q;

  // Return bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_kind <= 1'b0;
    end else begin
      ret_valid <= read_q || send_miss;
      ret_kind <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q || send_miss) begin
      ret_data <= read_q ? read_data_q : {9'd0, head};
    end
  end

  assign busy = fill[0] || read_q || ret_valid || credit_q;

endmodule
