// Activity probe of the workload run

module power_probe;

  string  file;
  real    idle_from_ns;
  real    idle_to_ns;
  real    peak_from_ns;
  real    peak_to_ns;

  // Dump the block in two windows, the idle phase and a slice of the peak phase
  initial begin
    if (!$value$plusargs("probe_vcd=%s", file))
      file = "build/power/probe.vcd";
    if (!$value$plusargs("probe_idle_from=%f", idle_from_ns))
      idle_from_ns = 1300.0;
    if (!$value$plusargs("probe_idle_to=%f", idle_to_ns))
      idle_to_ns = 124300.0;
    if (!$value$plusargs("probe_peak_from=%f", peak_from_ns))
      peak_from_ns = 300000.0;
    if (!$value$plusargs("probe_peak_to=%f", peak_to_ns))
      peak_to_ns = 320000.0;
    $dumpfile(file);
    $dumpvars(0, cta_tb.dut);
    $dumpoff;
    #(idle_from_ns);
    $display("PROBE dump on at %0t for the idle phase", $time);
    $dumpon;
    #(idle_to_ns - idle_from_ns);
    $dumpoff;
    $display("PROBE dump off at %0t", $time);
    #(peak_from_ns - idle_to_ns);
    $display("PROBE dump on at %0t for the peak slice", $time);
    $dumpon;
    #(peak_to_ns - peak_from_ns);
    $dumpoff;
    $display("PROBE dump off at %0t", $time);
  end

endmodule

bind cta_tb power_probe u_power_probe ();
