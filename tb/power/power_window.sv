`timescale 1ns/1ps

module power_window;

  dmt_dsp_tb bench ();

  real stop_ns;

  // The run ends with its window, because the simulator writes the activity
  // from the start of the window to the end of the run.
  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER window end %0.3f ns, load from %0.3f ns to %0.3f ns", $realtime,
               bench.load_start_ns, bench.load_end_ns);
      $finish;
    end
  end

endmodule
