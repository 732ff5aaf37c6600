// Top-level bench with its activity traced over one window: +trace=FILE +trace_from_ns=N +trace_to_ns=N
`timescale 1ns/1ps

module idle_ratio_tb;

  grenadier_tb bench ();

  string trace;
  longint from_ns;
  longint to_ns;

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

endmodule
