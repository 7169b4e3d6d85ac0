`timescale 1ns / 1ps

module power_trace;

  sinu_tsp_tb bench ();

  string vcd_file = "";
  real from_ns = 0.0;
  real to_ns = 0.0;

  // The bench prints its window only when the run ends, so the window comes from an earlier run of
  // the same test. The dump stops the run at the end of the window, before the bench's own checks.
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, power_trace.bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
