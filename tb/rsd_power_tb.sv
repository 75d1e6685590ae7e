// Activity window around the bench
`timescale 1ns/1ps

module rsd_power_tb;

  rsd_tb bench ();

  // Trace from time 0 and stop at the end of the window
  initial begin
    string trace_file;
    real stop_ns;
    if ($value$plusargs("power_trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER STOP %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
