// Power activity windows of the workload
`timescale 1ns/1ps

module power_dump_tb;
  meaford_lsr_tb bench();

  real from_ns = 0.0;
  real to_ns = 0.0;
  string file = "";

  // Dump the design's activity over one window, when a run names one
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_saif=%s", file)) begin
      if (to_ns <= from_ns) $fatal(1, "power window from %0.1f to %0.1f ns is empty", from_ns, to_ns);
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("POWER dump from %0.1f ns into %s", $realtime, file);
      #(to_ns - from_ns);
      $finish;
    end
  end

  // Give the window's real end, which the bench may bring forward
  final begin
    if (file != "") $display("POWER window %0.1f to %0.1f ns in %s", from_ns, $realtime, file);
  end
endmodule
