module xreset_lane (
  output int failures,
  output bit done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real LANE_NS = 0.8889;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 2600;

  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  wire  [15:0] dac_data;
  wire  [15:0] adc_data;
  wire         rate_sel;
  wire         txm_ren;
  wire  [5:0]  txm_raddr;
  wire         rxm_wen;
  wire  [5:0]  rxm_waddr;
  wire  [63:0] rxm_wdata;
  wire  [4:0]  tx_rptr;
  wire  [4:0]  rx_wptr;
  wire         sts_rate;
  wire         sts_busy;
  wire         sts_rx_locked;
  wire         sts_rx_trained;
  wire         sts_ready;
  wire  [3:0]  scan_out;

  // an empty TX FIFO and reset values on every fabric input
  dmt_lane u_lane (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .dac_data       (dac_data),
    .adc_data       (adc_data),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_sel),
    .txm_ren        (txm_ren),
    .txm_raddr      (txm_raddr),
    .txm_rdata      (64'd0),
    .rxm_wen        (rxm_wen),
    .rxm_waddr      (rxm_waddr),
    .rxm_wdata      (rxm_wdata),
    .tx_wptr        (5'd0),
    .tx_rptr        (tx_rptr),
    .rx_wptr        (rx_wptr),
    .rx_rptr        (5'd0),
    .cfg_rx_bitload (24'hFF_FFFF),
    .cfg_tx_train   (8'd64),
    .cfg_rx_train   (8'd32),
    .cfg_guard      (4'd4),
    .cfg_mu_shift   (4'd4),
    .ctl_rate       (1'b0),
    .ctl_rx_restart (1'b0),
    .ctl_tx_train   (1'b0),
    .sts_rate       (sts_rate),
    .sts_busy       (sts_busy),
    .sts_rx_locked  (sts_rx_locked),
    .sts_rx_trained (sts_rx_trained),
    .sts_ready      (sts_ready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  assign adc_data = dac_data;

  always #(LANE_NS / 2.0) lane_clk = !lane_clk;

  bit checking = 1'b0;
  bit reported [string];

  initial begin
    failures = 0;
    done = 1'b0;
  end

  // each output is reported when it first turns unknown and when it is first known again
  function automatic void note(string name, bit unknown, bit counts = 1'b1);
    if (!counts) begin
      return;
    end
    if (unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      if (failures == 0) begin
        $display("%0.3f ns: dmt_lane: first unknown output is %s", $realtime, name);
      end else begin
        $display("%0.3f ns: dmt_lane: %s unknown", $realtime, name);
      end
      failures = failures + 1;
    end else if (!unknown && reported.exists(name) && reported[name]) begin
      reported[name] = 1'b0;
      $display("%0.3f ns: dmt_lane: %s known again", $realtime, name);
    end
  endfunction

  // every output stays known from the release of lane_rst_n, and the write data while rxm_wen is high
  always @(checking, rate_sel, txm_ren, txm_raddr, rxm_wen, rxm_waddr, rxm_wdata, tx_rptr, rx_wptr,
           sts_rate, sts_busy, sts_rx_locked, sts_rx_trained, sts_ready, dac_data) begin
    if (checking) begin
      note("rate_sel", $isunknown(rate_sel));
      note("txm_ren", $isunknown(txm_ren));
      note("txm_raddr", $isunknown(txm_raddr));
      note("rxm_wen", $isunknown(rxm_wen));
      note("rxm_waddr", $isunknown(rxm_waddr));
      note("rxm_wdata while rxm_wen is high", $isunknown(rxm_wdata), rxm_wen === 1'b1);
      note("tx_rptr", $isunknown(tx_rptr));
      note("rx_wptr", $isunknown(rx_wptr));
      note("sts_rate", $isunknown(sts_rate));
      note("sts_busy", $isunknown(sts_busy));
      note("sts_rx_locked", $isunknown(sts_rx_locked));
      note("sts_rx_trained", $isunknown(sts_rx_trained));
      note("sts_ready", $isunknown(sts_ready));
      note("dac_data", $isunknown(dac_data));
    end
  end

  // the shortest lane reset, as LANE_CTRL.reset gives it, with the clock running
  initial begin
    repeat (RESET_CYCLES) @(posedge lane_clk);
    #(LANE_NS / 4.0);
    lane_rst_n = 1'b1;
    checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge lane_clk);
    if (sts_ready !== 1'b1 || sts_rx_trained !== 1'b1) begin
      $display("%0.3f ns: dmt_lane: ready %b and trained %b at the end of the run", $realtime, sts_ready,
               sts_rx_trained);
      failures = failures + 1;
    end
    done = 1'b1;
  end

endmodule
