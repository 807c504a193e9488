module scan_dsp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        pll_a = 1'b0;
  logic        pll_b = 1'b0;
  logic        phy_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_clk;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  wire  [7:0]  phy_rate;
  bit          passed;

  scan_stream #(.CHAINS(36)) u_stream (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  dmt_dsp dut (
    .pll_a         (pll_a),
    .pll_b         (pll_b),
    .phy_rst_n     (phy_rst_n),
    .dac_data_0    (),
    .dac_data_1    (),
    .dac_data_2    (),
    .dac_data_3    (),
    .dac_data_4    (),
    .dac_data_5    (),
    .dac_data_6    (),
    .dac_data_7    (),
    .adc_data_0    (16'h0),
    .adc_data_1    (16'h0),
    .adc_data_2    (16'h0),
    .adc_data_3    (16'h0),
    .adc_data_4    (16'h0),
    .adc_data_5    (16'h0),
    .adc_data_6    (16'h0),
    .adc_data_7    (16'h0),
    .phy_rate_0    (phy_rate[0]),
    .phy_rate_1    (phy_rate[1]),
    .phy_rate_2    (phy_rate[2]),
    .phy_rate_3    (phy_rate[3]),
    .phy_rate_4    (phy_rate[4]),
    .phy_rate_5    (phy_rate[5]),
    .phy_rate_6    (phy_rate[6]),
    .phy_rate_7    (phy_rate[7]),
    .phy_rate_ack_0 (phy_rate[0]),
    .phy_rate_ack_1 (phy_rate[1]),
    .phy_rate_ack_2 (phy_rate[2]),
    .phy_rate_ack_3 (phy_rate[3]),
    .phy_rate_ack_4 (phy_rate[4]),
    .phy_rate_ack_5 (phy_rate[5]),
    .phy_rate_ack_6 (phy_rate[6]),
    .phy_rate_ack_7 (phy_rate[7]),
    .fab_clk       (1'b0),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (64'h0),
    .s_axis_tdest  (3'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tid    (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'h0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .irq           (),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // test_mode is 1 from the start, so the pll legs close on their own edges
  // once phy_rst_n has cleared the run synchronizers, and then both plls stop
  initial begin
    fork
      repeat (60) begin
        #0.444 pll_a = 1'b1;
        #0.445 pll_a = 1'b0;
      end
      repeat (40) begin
        #0.667 pll_b = 1'b1;
        #0.667 pll_b = 1'b0;
      end
      #32.0 phy_rst_n = 1'b1;
    join
    #20.0 scan_en = 1'b1;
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
