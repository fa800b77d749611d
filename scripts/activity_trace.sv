// Testbench top that records switching activity of the engine over one window

`timescale 1ns/1ps

module activity_trace;

  conv_engine_tb bench ();

  real start_ns;
  real end_ns;
  string file_name;

  // Without the three settings the bench runs untraced, which is how the
  // window is found in the first place.
  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns)
        && $value$plusargs("trace_end_ns=%f", end_ns)
        && $value$plusargs("trace_file=%s", file_name)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("TRACE window %.1f to %.1f ns", start_ns, $realtime);
      $finish;
    end
  end

endmodule
