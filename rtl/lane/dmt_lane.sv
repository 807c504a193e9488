module dmt_lane
  import dmt_pkg::*;
(
  input  logic        lane_clk,
  input  logic        lane_rst_n,

  output logic [15:0] dac_data,
  input  logic [15:0] adc_data,
  output logic        rate_sel,
  input  logic        rate_ack,

  output logic        txm_ren,
  output logic [5:0]  txm_raddr,
  input  logic [63:0] txm_rdata,

  output logic        rxm_wen,
  output logic [5:0]  rxm_waddr,
  output logic [63:0] rxm_wdata,

  input  logic [4:0]  tx_wptr,
  output logic [4:0]  tx_rptr,
  output logic [4:0]  rx_wptr,
  input  logic [4:0]  rx_rptr,

  input  logic [23:0] cfg_rx_bitload,
  input  logic [7:0]  cfg_tx_train,
  input  logic [7:0]  cfg_rx_train,
  input  logic [3:0]  cfg_guard,
  input  logic [3:0]  cfg_mu_shift,

  input  logic        ctl_rate,
  input  logic        ctl_rx_restart,
  input  logic        ctl_tx_train,

  output logic        sts_rate,
  output logic        sts_busy,
  output logic        sts_rx_locked,
  output logic        sts_rx_trained,
  output logic        sts_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst;
  logic tx_symbol_start;
  logic tx_send_training;
  logic rx_restart;
  logic rx_locked;
  logic rx_trained;

  // transmit chain
  logic                    slots_ready;
  logic signed [WIDTH-1:0] slot_re [SLOTS];
  logic signed [WIDTH-1:0] slot_im [SLOTS];
  logic [1:0]              marker_phase;
  logic signed [WIDTH-1:0] tone_re [2:13];
  logic signed [WIDTH-1:0] tone_im [2:13];
  logic [1:0]              bin14_phase;
  logic                    map_start;
  logic                    freq_valid;
  logic signed [WIDTH-1:0] freq_re;
  logic signed [WIDTH-1:0] freq_im;
  logic                    time_valid;
  logic [3:0]              time_index;
  logic signed [WIDTH-1:0] time_re;
  logic signed [WIDTH-1:0] time_im;
  logic [15:0]             prefix_data;

  // receive chain
  logic [15:0]             sample_pair;
  logic [15:0]             strip_pair;
  logic                    frame_start;
  logic                    offset_odd;
  logic                    strip_first;
  logic signed [WIDTH-1:0] strip_re;
  logic signed [WIDTH-1:0] strip_im;
  logic                    fft_first;
  logic signed [WIDTH-1:0] fft_re;
  logic signed [WIDTH-1:0] fft_im;
  logic                    bin_valid;
  logic                    bin_marker;
  logic [WIDTH-1:0]        bin_re;
  logic [WIDTH-1:0]        bin_im;

  lane_ctrl u_lane_ctrl (
    .clk              (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .rst              (rst),
    .sts_ready        (sts_ready),
    .ctl_rate         (ctl_rate),
    .ctl_rx_restart   (ctl_rx_restart),
    .ctl_tx_train     (ctl_tx_train),
    .cfg_tx_train     (cfg_tx_train),
    .cfg_guard        (cfg_guard),
    .tx_symbol_start  (tx_symbol_start),
    .tx_send_training (tx_send_training),
    .rate_sel         (rate_sel),
    .rate_ack         (rate_ack),
    .rx_restart       (rx_restart),
    .rx_locked        (rx_locked),
    .rx_trained       (rx_trained),
    .sts_rate         (sts_rate),
    .sts_busy         (sts_busy),
    .sts_rx_locked    (sts_rx_locked),
    .sts_rx_trained   (sts_rx_trained)
  );

  tx_fetch u_tx_fetch (
    .clk              (lane_clk),
    .rst              (rst),
    .txm_ren          (txm_ren),
    .txm_raddr        (txm_raddr),
    .txm_rdata        (txm_rdata),
    .tx_wptr          (tx_wptr),
    .tx_rptr          (tx_rptr),
    .tx_symbol_start  (tx_symbol_start),
    .tx_send_training (tx_send_training),
    .slots_ready      (slots_ready),
    .slot_re          (slot_re),
    .slot_im          (slot_im),
    .marker_phase     (marker_phase)
  );

  spreader u_spreader (
    .clk             (lane_clk),
    .rst             (rst),
    .slots_ready     (slots_ready),
    .slot_re         (slot_re),
    .slot_im         (slot_im),
    .marker_phase    (marker_phase),
    .bin_re          (tone_re),
    .bin_im          (tone_im),
    .bin14_phase     (bin14_phase),
    .map_start       (map_start)
  );

  herm_map u_herm_map (
    .clk            (lane_clk),
    .rst            (rst),
    .bin_re         (tone_re),
    .bin_im         (tone_im),
    .bin14_phase    (bin14_phase),
    .map_start      (map_start),
    .freq_valid     (freq_valid),
    .freq_re        (freq_re),
    .freq_im        (freq_im)
  );

  ifft16 u_ifft16 (
    .clk        (lane_clk),
    .rst        (rst),
    .freq_valid (freq_valid),
    .freq_re    (freq_re),
    .freq_im    (freq_im),
    .time_valid (time_valid),
    .time_index (time_index),
    .time_re    (time_re),
    .time_im    (time_im)
  );

  tx_prefix u_tx_prefix (
    .clk        (lane_clk),
    .rst        (rst),
    .time_valid (time_valid),
    .time_index (time_index),
    .time_re    (time_re),
    .time_im    (time_im),
    .dac_data   (prefix_data)
  );

  // The raw reset gates the DAC port, because the output flop clears only at
  // a clock edge: a lane whose clock never ran, or was stopped by phy_rst_n
  // before the synchronized reset arrived, would hold its last word. The flop
  // is already 0 when lane_rst_n rises.
  assign dac_data = prefix_data & {16{lane_rst_n}};

  rx_capture u_rx_capture (
    .clk         (lane_clk),
    .rst         (rst),
    .adc_data    (adc_data),
    .sample_pair (sample_pair)
  );

  rx_timing u_rx_timing (
    .clk         (lane_clk),
    .rst         (rst),
    .rx_restart  (rx_restart),
    .sample_pair (sample_pair),
    .strip_pair  (strip_pair),
    .frame_start (frame_start),
    .offset_odd  (offset_odd),
    .rx_locked   (rx_locked)
  );

  rx_strip u_rx_strip (
    .clk         (lane_clk),
    .rst         (rst),
    .strip_pair  (strip_pair),
    .frame_start (frame_start),
    .offset_odd  (offset_odd),
    .strip_first (strip_first),
    .strip_re    (strip_re),
    .strip_im    (strip_im)
  );

  fft16 u_fft16 (
    .clk       (lane_clk),
    .rst       (rst),
    .in_first  (strip_first),
    .in_re     (strip_re),
    .in_im     (strip_im),
    .out_first (fft_first),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  herm_unmap u_herm_unmap (
    .clk        (lane_clk),
    .rst        (rst),
    .rx_locked  (rx_locked),
    .fft_first  (fft_first),
    .fft_re     (fft_re),
    .fft_im     (fft_im),
    .bin_valid  (bin_valid),
    .bin_marker (bin_marker),
    .bin_re     (bin_re),
    .bin_im     (bin_im)
  );

  equalizer u_equalizer (
    .clk            (lane_clk),
    .rst            (rst),
    .bin_valid      (bin_valid),
    .bin_marker     (bin_marker),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .rx_locked      (rx_locked),
    .rx_restart     (rx_restart),
    .cfg_rx_bitload (cfg_rx_bitload),
    .cfg_rx_train   (cfg_rx_train),
    .cfg_mu_shift   (cfg_mu_shift),
    .rx_rptr        (rx_rptr),
    .rxm_wen        (rxm_wen),
    .rxm_waddr      (rxm_waddr),
    .rxm_wdata      (rxm_wdata),
    .rx_wptr        (rx_wptr),
    .rx_trained     (rx_trained)
  );

  // chains are stitched by the layout flow
  assign scan_out = 4'b0000;

endmodule
