module xreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int lane_failures;
  int dsp_failures;
  bit lane_done;
  bit dsp_done;

  xreset_lane u_lane_level (
    .failures (lane_failures),
    .done     (lane_done)
  );

  xreset_dsp u_dsp_level (
    .failures (dsp_failures),
    .done     (dsp_done)
  );

  initial begin
    fork
      wait (lane_done && dsp_done);
      #20000.0;
    join_any
    if (!(lane_done && dsp_done)) begin
      $display("%0.3f ns: run not finished", $realtime);
    end
    $display("dmt_lane: %0d unknown outputs, dmt_dsp: %0d unknown outputs", lane_failures, dsp_failures);
    if (lane_done && dsp_done && lane_failures == 0 && dsp_failures == 0) begin
      $display("XRESET PASS");
      $finish;
    end else begin
      $display("XRESET FAIL");
      $fatal(1);
    end
  end

endmodule
