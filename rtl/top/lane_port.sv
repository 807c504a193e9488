module lane_port (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        phy_rst,
  input  logic        port_rst,
  input  logic        pll_a,
  input  logic        pll_b,
  input  logic        scan_clk,
  input  logic        phy_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        lane_released,
  input  logic        rate_clear,
  input  logic        phy_rate_ack,
  output logic        phy_rate,
  output logic        rate_settled,
  output logic        rate_pending,
  output logic        rate_error,
  output logic        rate_ack_sync,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        push_ready,
  input  logic [23:0] tx_bitload,
  input  logic [23:0] rx_bitload,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_ack,
  input  logic        rx_drain,
  input  logic        frame_clear,
  output logic        frame_lost,
  output logic        far_restart,
  output logic        rx_overflow,
  output logic        frame_alarm,
  output logic [15:0] error_count,
  output logic [15:0] overflow_count,
  output logic        status_rate,
  output logic        status_busy,
  output logic        status_rx_locked,
  output logic        status_rx_trained,
  output logic        status_ready,
  output logic        lane_clk,
  input  logic        rate_sel,
  input  logic        txm_ren,
  input  logic [5:0]  txm_raddr,
  output logic [63:0] txm_rdata,
  input  logic        rxm_wen,
  input  logic [5:0]  rxm_waddr,
  input  logic [63:0] rxm_wdata,
  output logic [4:0]  tx_wptr,
  input  logic [4:0]  tx_rptr,
  input  logic [4:0]  rx_wptr,
  output logic [4:0]  rx_rptr,
  input  logic        sts_rate,
  input  logic        sts_busy,
  input  logic        sts_rx_locked,
  input  logic        sts_rx_trained,
  input  logic        sts_ready
);

  logic        clock_rate;
  logic [4:0]  tx_rptr_sync;
  logic [4:0]  rx_wptr_sync;

  logic        tx_wen;
  logic [5:0]  tx_waddr;
  logic [63:0] tx_wdata;
  logic        rx_ren;
  logic [5:0]  rx_raddr;
  logic [63:0] rx_rdata;

  // rate handshake with the phy, and the select of the clock switch
  phy_rate_ctrl u_phy_rate (
    .clk          (fab_clk),
    .test_mode    (test_mode),
    .fab_rst      (fab_rst),
    .phy_rst      (phy_rst),
    .released     (lane_released),
    .rate_sel     (rate_sel),
    .rate_ack     (phy_rate_ack),
    .error_clear  (rate_clear),
    .request      (phy_rate),
    .clock_rate   (clock_rate),
    .settled      (rate_settled),
    .rate_pending (rate_pending),
    .rate_error   (rate_error),
    .ack_sync     (rate_ack_sync)
  );

  lane_clock u_lane_clock (
    .pll_a     (pll_a),
    .pll_b     (pll_b),
    .scan_clk  (scan_clk),
    .phy_rst_n (phy_rst_n),
    .test_mode (test_mode),
    .run       (lane_enable),
    .rate_sel  (clock_rate),
    .lane_clk  (lane_clk)
  );

  // pointers and status from the lane
  sync_2ff #(
    .BITS (5)
  ) u_tx_rptr_sync (
    .clk (fab_clk),
    .d   (tx_rptr),
    .q   (tx_rptr_sync)
  );

  sync_2ff #(
    .BITS (5)
  ) u_rx_wptr_sync (
    .clk (fab_clk),
    .d   (rx_wptr),
    .q   (rx_wptr_sync)
  );

  sync_2ff #(
    .BITS (5)
  ) u_status_sync (
    .clk (fab_clk),
    .d   ({sts_ready, sts_rx_trained, sts_rx_locked, sts_busy, sts_rate}),
    .q   ({status_ready, status_rx_trained, status_rx_locked, status_busy, status_rate})
  );

  // transmit
  tx_mapper u_tx_mapper (
    .clk        (fab_clk),
    .rst        (port_rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .push_ready (push_ready),
    .bitload    (tx_bitload),
    .rptr_sync  (tx_rptr_sync),
    .sram_wen   (tx_wen),
    .sram_waddr (tx_waddr),
    .sram_wdata (tx_wdata),
    .wptr_gray  (tx_wptr)
  );

  sram_64x64 u_tx_sram (
    .wclk  (fab_clk),
    .wen   (tx_wen),
    .waddr (tx_waddr),
    .wdata (tx_wdata),
    .rclk  (lane_clk),
    .ren   (txm_ren),
    .raddr (txm_raddr),
    .rdata (txm_rdata)
  );

  // receive
  sram_64x64 u_rx_sram (
    .wclk  (lane_clk),
    .wen   (rxm_wen),
    .waddr (rxm_waddr),
    .wdata (rxm_wdata),
    .rclk  (fab_clk),
    .ren   (rx_ren),
    .raddr (rx_raddr),
    .rdata (rx_rdata)
  );

  rx_demapper u_rx_demapper (
    .clk            (fab_clk),
    .rst            (port_rst),
    .scan_en        (scan_en),
    .bitload        (rx_bitload),
    .wptr_sync      (rx_wptr_sync),
    .rptr_gray      (rx_rptr),
    .sram_ren       (rx_ren),
    .sram_raddr     (rx_raddr),
    .sram_rdata     (rx_rdata),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ack       (beat_ack),
    .drain          (rx_drain),
    .status_clear   (frame_clear),
    .frame_lost     (frame_lost),
    .far_restart    (far_restart),
    .rx_overflow    (rx_overflow),
    .frame_alarm    (frame_alarm),
    .error_count    (error_count),
    .overflow_count (overflow_count)
  );

endmodule
