// Clock gate enable probe

module gate_probe (
  input logic clk,
  input logic enable
);

  int bank = -1;

  // Find the partition from the instance path, which keeps the same names
  // in the RTL and in a flattened netlist
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_bank" && path[index + 6] inside {["0":"7"]}) begin
        for (int tail = index + 7; tail + 11 < path.len(); tail++) begin
          if (path.substr(tail, tail + 11) == "u_clock_gate") bank = path[index + 6] - "0";
        end
      end
    end
    if (bank >= 0) hrb_top_power_tb.partition_probes[bank]++;
  end

  // Pass the enable up when it changes, and at every rising edge for an
  // enable that never changes
  always @(enable or posedge clk) begin
    if (bank >= 0) hrb_top_power_tb.partition_enable[bank] = enable;
  end

endmodule
