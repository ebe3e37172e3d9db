// Bench activity over one window

`timescale 1ns/1ps

module checks_power_dump;

  real from_ns;
  real to_ns;
  string file;

  hrb_top_tb bench ();

  // Dump from the window's start and end the run at its end
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("power: dumping from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("power: dump ends at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
