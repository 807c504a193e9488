module scan_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        scan_clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  wire         rate_sel;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  bit          passed;

  scan_stream #(.CHAINS(4)) u_stream (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // in shift mode the lane clock is scan_clk, every other input is held
  dmt_lane dut (
    .lane_clk       (scan_clk),
    .lane_rst_n     (1'b0),
    .dac_data       (),
    .adc_data       (16'h0),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_sel),
    .txm_ren        (),
    .txm_raddr      (),
    .txm_rdata      (64'h0),
    .rxm_wen        (),
    .rxm_waddr      (),
    .rxm_wdata      (),
    .tx_wptr        (5'h0),
    .tx_rptr        (),
    .rx_wptr        (),
    .rx_rptr        (5'h0),
    .cfg_rx_bitload (24'h0),
    .cfg_tx_train   (8'h0),
    .cfg_rx_train   (8'h0),
    .cfg_guard      (4'h0),
    .cfg_mu_shift   (4'h0),
    .ctl_rate       (1'b0),
    .ctl_rx_restart (1'b0),
    .ctl_tx_train   (1'b0),
    .sts_rate       (),
    .sts_busy       (),
    .sts_rx_locked  (),
    .sts_rx_trained (),
    .sts_ready      (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    u_stream.run(passed);
    if (passed) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

endmodule
