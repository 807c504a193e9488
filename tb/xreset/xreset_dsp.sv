module xreset_dsp (
  output int failures,
  output bit done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int BEATS = 9;
  localparam real PLL_A_NS = 0.8889;
  localparam real PLL_B_NS = 1.3333;
  localparam real FAB_NS = 1.0;
  localparam real SCAN_NS = 5.0;

  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic phy_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  wire [35:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tdest = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [2:0] m_axis_tid;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;

  wire [15:0] dac_data [LANES];
  wire [LANES-1:0] phy_rate;
  wire [LANES-1:0] phy_rate_ack;

  // the phy's converters follow each rate request a few nanoseconds later
  assign #5.0 phy_rate_ack = phy_rate;

  dmt_dsp dut (
    .pll_a         (pll_a),
    .pll_b         (pll_b),
    .phy_rst_n     (phy_rst_n),
    .dac_data_0    (dac_data[0]),
    .dac_data_1    (dac_data[1]),
    .dac_data_2    (dac_data[2]),
    .dac_data_3    (dac_data[3]),
    .dac_data_4    (dac_data[4]),
    .dac_data_5    (dac_data[5]),
    .dac_data_6    (dac_data[6]),
    .dac_data_7    (dac_data[7]),
    .adc_data_0    (dac_data[0]),
    .adc_data_1    (dac_data[1]),
    .adc_data_2    (dac_data[2]),
    .adc_data_3    (dac_data[3]),
    .adc_data_4    (dac_data[4]),
    .adc_data_5    (dac_data[5]),
    .adc_data_6    (dac_data[6]),
    .adc_data_7    (dac_data[7]),
    .phy_rate_0    (phy_rate[0]),
    .phy_rate_1    (phy_rate[1]),
    .phy_rate_2    (phy_rate[2]),
    .phy_rate_3    (phy_rate[3]),
    .phy_rate_4    (phy_rate[4]),
    .phy_rate_5    (phy_rate[5]),
    .phy_rate_6    (phy_rate[6]),
    .phy_rate_7    (phy_rate[7]),
    .phy_rate_ack_0 (phy_rate_ack[0]),
    .phy_rate_ack_1 (phy_rate_ack[1]),
    .phy_rate_ack_2 (phy_rate_ack[2]),
    .phy_rate_ack_3 (phy_rate_ack[3]),
    .phy_rate_ack_4 (phy_rate_ack[4]),
    .phy_rate_ack_5 (phy_rate_ack[5]),
    .phy_rate_ack_6 (phy_rate_ack[6]),
    .phy_rate_ack_7 (phy_rate_ack[7]),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // the plls start apart, so that the lane clock switches see them out of step
  initial begin
    #0.31;
    forever #(PLL_A_NS / 2.0) pll_a = !pll_a;
  end

  initial begin
    #0.57;
    forever #(PLL_B_NS / 2.0) pll_b = !pll_b;
  end

  initial begin
    #0.13;
    forever #(FAB_NS / 2.0) fab_clk = !fab_clk;
  end

  always #(SCAN_NS / 2.0) scan_clk = !scan_clk;

  bit checking = 1'b0;
  bit read_done = 1'b0;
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
        $display("%0.3f ns: dmt_dsp: first unknown output is %s", $realtime, name);
      end else begin
        $display("%0.3f ns: dmt_dsp: %s unknown", $realtime, name);
      end
      failures = failures + 1;
    end else if (!unknown && reported.exists(name) && reported[name]) begin
      reported[name] = 1'b0;
      $display("%0.3f ns: dmt_dsp: %s known again", $realtime, name);
    end
  endfunction

  // control outputs stay known once both resets are released, m_axis_tdata counts only
  // with m_axis_tvalid and ahb_hrdata only where a read completes
  always @(checking, read_done, s_axis_tready, m_axis_tvalid, m_axis_tid, m_axis_tdata, ahb_hreadyout,
           ahb_hresp, ahb_hrdata, irq, dac_data[0], dac_data[1], dac_data[2], dac_data[3], dac_data[4],
           dac_data[5], dac_data[6], dac_data[7]) begin
    if (checking) begin
      note("s_axis_tready", $isunknown(s_axis_tready));
      note("m_axis_tvalid", $isunknown(m_axis_tvalid));
      note("m_axis_tid", $isunknown(m_axis_tid));
      note("m_axis_tdata while m_axis_tvalid is high", $isunknown(m_axis_tdata), m_axis_tvalid === 1'b1);
      note("ahb_hreadyout", $isunknown(ahb_hreadyout));
      note("ahb_hresp", $isunknown(ahb_hresp));
      note("ahb_hrdata of a read", $isunknown(ahb_hrdata), read_done);
      note("irq", $isunknown(irq));
      for (int lane = 0; lane < LANES; lane++) begin
        note($sformatf("dac_data_%0d", lane), $isunknown(dac_data[lane]));
      end
    end
  end

  // AHB-Lite master, driven and sampled at the falling edge of fab_clk
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    data = ahb_hrdata;
    read_done = 1'b1;
    #0.1;
    read_done = 1'b0;
  endtask

  int received = 0;

  always @(negedge fab_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      received = received + 1;
    end
  end

  initial begin
    logic [31:0] status;
    bit trained;

    // both resets at their minimum lengths with the clocks running
    #20.0;
    fab_rst_n = 1'b1;
    #10.0;
    phy_rst_n = 1'b1;
    checking = 1'b1;

    // lanes 4 to 7 ask for pll_b and so switch as soon as they are ready
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_write(12'h100 + 12'h020 * 12'(lane), lane < 4 ? 32'h1 : 32'h3);
    end

    trained = 1'b0;
    while (!trained && $realtime < 9000.0) begin
      #100.0;
      trained = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        ahb_read(12'h114 + 12'h020 * 12'(lane), status);
        if (status[4:3] !== 2'b11 || status[1] !== 1'b0) begin
          trained = 1'b0;
        end
      end
    end
    if (!trained) begin
      $display("%0.3f ns: dmt_dsp: lanes not trained", $realtime);
      failures = failures + 1;
    end

    // a few beats to each lane, looped back
    for (int beat = 0; beat < BEATS * LANES; beat++) begin
      @(negedge fab_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = 3'(beat % LANES);
      s_axis_tdata = {32'(beat), 32'hA5C3_0F96};
      while (s_axis_tready !== 1'b1) begin
        @(negedge fab_clk);
      end
    end
    @(negedge fab_clk);
    s_axis_tvalid = 1'b0;

    fork
      wait (received == BEATS * LANES);
      #3000.0;
    join_any
    if (received != BEATS * LANES) begin
      $display("%0.3f ns: dmt_dsp: %0d of %0d beats came back", $realtime, received, BEATS * LANES);
      failures = failures + 1;
    end
    done = 1'b1;
  end

endmodule
