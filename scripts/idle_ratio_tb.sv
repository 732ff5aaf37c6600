// Top-level bench with its activity traced over one window: +trace=FILE +trace_from_ns=N +trace_to_ns=N
`timescale 1ns/1ps

module idle_ratio_tb;

  grenadier_tb bench ();

  string trace;
  longint from_ns;
  longint to_ns;
  longint park_ns;

  // Parked after traffic
  // Every strobe stops for good a few bit times after +park_from_ns, as the distributor parks an instance. The
  // bench's own idle run never starts the strobes, so its lanes stay in reset throughout.
  initial begin
    if ($value$plusargs("park_from_ns=%d", park_ns)) begin
      #(park_ns * 1ns);
      for (int lane = 0; lane < 3; lane++)
        for (int slot = bench.cycle + 8; slot < bench.SLOTS; slot++)
          bench.slot_run[lane][slot] = 1'b0;
      $display("PARKED %0d", park_ns);

      // The bench reads its counters at the end, which ends the parked stretch
      wait (bench.dut.s_axil_arvalid || bench.dut.s_axil_awvalid);
      $display("PARKED ACCESS %0d", longint'($realtime));
    end
  end

  // The run ends with the window, so the trace covers it exactly
  initial begin
    if ($value$plusargs("trace=%s", trace)) begin
      if (!$value$plusargs("trace_from_ns=%d", from_ns) || !$value$plusargs("trace_to_ns=%d", to_ns)
          || to_ns <= from_ns) begin
        $display("TRACE ERROR window not given");
        $finish;
      end
      #(from_ns * 1ns);
      $dumpfile(trace);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("TRACE DONE %0d %0d", from_ns, to_ns);
      $finish;
    end
  end

  final $display("RUN END %0d", longint'($realtime));

endmodule
