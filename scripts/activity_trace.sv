// Testbench top that records the engine's switching activity over one window

`timescale 1ns/1ps

module activity_trace;

  conv_engine_tb bench ();

  real start_ns;
  real end_ns;
  real stop_ns;
  string file_name;

  // With a file and a window the activity is written over exactly that
  // window, and the run ends with it. With stop_ns alone the run ends
  // untraced, which is how the window is found in the first place.
  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns)
        && $value$plusargs("trace_end_ns=%f", end_ns)
        && $value$plusargs("trace_file=%s", file_name)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      $display("TRACE from %.1f ns", $realtime);
      #(end_ns - start_ns);
      $display("TRACE window %.1f to %.1f ns", start_ns, $realtime);
      $finish;
    end else if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("STOP at %.1f ns", $realtime);
      $finish;
    end
  end

endmodule
