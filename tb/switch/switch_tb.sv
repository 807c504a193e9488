module switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import switch_pkg::*;

  // run settings
  int seed = 1;
  int rounds = 10;
  int phy_pulses = 6;
  int test_visits = 4;
  int credit = 40;
  int guard = -1;
  real pll_a_ns = 0.8889;
  // pll_b runs 0.45% slow so that its edges drift across those of pll_a
  real pll_b_ns = 1.3393;
  real fab_ns = 1.0;
  real scan_ns = 5.0;
  real watchdog_us = 400.0;
  real settle_us = 12.0;
  // with delays the clock trees shorten one phase of every pulse at the pins
  int pin_allowance_ps = 0;
  bit settings_ready = 1'b0;

  // ports
  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic phy_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tdest = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [2:0] m_axis_tid;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;

  wire [15:0] dac_data [LANES];
  wire [15:0] adc_data [LANES];

`ifdef SWITCH_PHY_RATE
  wire [LANES-1:0] phy_rate;
  logic [LANES-1:0] phy_rate_ack = '0;
`endif

  assign ahb_hready = ahb_hreadyout;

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
    .adc_data_0    (adc_data[0]),
    .adc_data_1    (adc_data[1]),
    .adc_data_2    (adc_data[2]),
    .adc_data_3    (adc_data[3]),
    .adc_data_4    (adc_data[4]),
    .adc_data_5    (adc_data[5]),
    .adc_data_6    (adc_data[6]),
    .adc_data_7    (adc_data[7]),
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
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
`ifdef SWITCH_PHY_RATE
    .phy_rate_0     (phy_rate[0]),
    .phy_rate_1     (phy_rate[1]),
    .phy_rate_2     (phy_rate[2]),
    .phy_rate_3     (phy_rate[3]),
    .phy_rate_4     (phy_rate[4]),
    .phy_rate_5     (phy_rate[5]),
    .phy_rate_6     (phy_rate[6]),
    .phy_rate_7     (phy_rate[7]),
    .phy_rate_ack_0 (phy_rate_ack[0]),
    .phy_rate_ack_1 (phy_rate_ack[1]),
    .phy_rate_ack_2 (phy_rate_ack[2]),
    .phy_rate_ack_3 (phy_rate_ack[3]),
    .phy_rate_ack_4 (phy_rate_ack[4]),
    .phy_rate_ack_5 (phy_rate_ack[5]),
    .phy_rate_ack_6 (phy_rate_ack[6]),
    .phy_rate_ack_7 (phy_rate_ack[7]),
`endif
    .scan_out      (scan_out)
  );

  // each lane's DAC straight into its own ADC
  for (genvar lane = 0; lane < LANES; lane++) begin : loopback
    assign adc_data[lane] = dac_data[lane];
  end

`ifdef SWITCH_PHY_RATE
  // PHY of each lane: its converters follow phy_rate_N and acknowledge the
  // new rate after a delay of the lane's own, drawn from 20 to 200 ns
  real phy_delay_ns [LANES];
  int phy_acks = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : phy
    initial begin
      logic wanted;
      wait (settings_ready);
      forever begin
        wait ((phy_rate[lane] === 1'b0 || phy_rate[lane] === 1'b1) && phy_rate[lane] !== phy_rate_ack[lane]);
        wanted = phy_rate[lane];
        #(phy_delay_ns[lane]);
        phy_rate_ack[lane] = wanted;
        phy_acks = phy_acks + 1;
      end
    end
  end
`endif

  // lane pins inside the top, and the lane clock at the pins of each lane's SRAMs
  wire [LANES-1:0] lane_clock;
  wire [LANES-1:0] lane_rate;
  wire [LANES-1:0] lane_ready;
  wire [LANES-1:0] lane_reset;
  wire [LANES-1:0] tx_sram_clock;
  wire [LANES-1:0] rx_sram_clock;

`define SWITCH_LANE(n) \
  assign lane_clock[n] = dut.u_lane_``n.lane_clk; \
  assign lane_rate[n] = dut.u_lane_``n.rate_sel; \
  assign lane_ready[n] = dut.u_lane_``n.sts_ready; \
  assign lane_reset[n] = dut.u_lane_``n.lane_rst_n;
  `SWITCH_LANE(0)
  `SWITCH_LANE(1)
  `SWITCH_LANE(2)
  `SWITCH_LANE(3)
  `SWITCH_LANE(4)
  `SWITCH_LANE(5)
  `SWITCH_LANE(6)
  `SWITCH_LANE(7)

  // the netlists keep each SRAM's path in its escaped name
`ifdef SWITCH_NETLIST
  assign tx_sram_clock[0] = dut.\u_port_0.u_tx_sram.u_mem .rclk;
  assign tx_sram_clock[1] = dut.\u_port_1.u_tx_sram.u_mem .rclk;
  assign tx_sram_clock[2] = dut.\u_port_2.u_tx_sram.u_mem .rclk;
  assign tx_sram_clock[3] = dut.\u_port_3.u_tx_sram.u_mem .rclk;
  assign tx_sram_clock[4] = dut.\u_port_4.u_tx_sram.u_mem .rclk;
  assign tx_sram_clock[5] = dut.\u_port_5.u_tx_sram.u_mem .rclk;
  assign tx_sram_clock[6] = dut.\u_port_6.u_tx_sram.u_mem .rclk;
  assign tx_sram_clock[7] = dut.\u_port_7.u_tx_sram.u_mem .rclk;
  assign rx_sram_clock[0] = dut.\u_port_0.u_rx_sram.u_mem .wclk;
  assign rx_sram_clock[1] = dut.\u_port_1.u_rx_sram.u_mem .wclk;
  assign rx_sram_clock[2] = dut.\u_port_2.u_rx_sram.u_mem .wclk;
  assign rx_sram_clock[3] = dut.\u_port_3.u_rx_sram.u_mem .wclk;
  assign rx_sram_clock[4] = dut.\u_port_4.u_rx_sram.u_mem .wclk;
  assign rx_sram_clock[5] = dut.\u_port_5.u_rx_sram.u_mem .wclk;
  assign rx_sram_clock[6] = dut.\u_port_6.u_rx_sram.u_mem .wclk;
  assign rx_sram_clock[7] = dut.\u_port_7.u_rx_sram.u_mem .wclk;
`else
`define SWITCH_SRAMS(n) \
  assign tx_sram_clock[n] = dut.u_port_``n.u_tx_sram.u_mem.rclk; \
  assign rx_sram_clock[n] = dut.u_port_``n.u_rx_sram.u_mem.wclk;
  `SWITCH_SRAMS(0)
  `SWITCH_SRAMS(1)
  `SWITCH_SRAMS(2)
  `SWITCH_SRAMS(3)
  `SWITCH_SRAMS(4)
  `SWITCH_SRAMS(5)
  `SWITCH_SRAMS(6)
  `SWITCH_SRAMS(7)
`endif

`ifdef SWITCH_NETLIST
  // The clock switch of these netlists takes its rate from the lane's
  // rate_sel flop, which only the lane clock can reset, and with delays every
  // lane flop goes unknown in the first picoseconds, while its clock net is
  // still unknown. With +rate_start each rate_sel is held at 0, a state it
  // can power up in, until the lane's first reset has ended.
`define SWITCH_START(n) \
  initial begin \
    if ($test$plusargs("rate_start")) begin \
      force dut.u_lane_``n.rate_sel = 1'b0; \
      wait (lane_reset[n] === 1'b0); \
      wait (lane_reset[n] === 1'b1); \
      release dut.u_lane_``n.rate_sel; \
      $display("%0.3f us: lane %0d rate_sel released at the end of its first reset", $realtime / 1000.0, n); \
    end \
  end

  `SWITCH_START(0)
  `SWITCH_START(1)
  `SWITCH_START(2)
  `SWITCH_START(3)
  `SWITCH_START(4)
  `SWITCH_START(5)
  `SWITCH_START(6)
  `SWITCH_START(7)
`endif

  // The host acts on the fabric clock as the fabric registers see it, here
  // at lane 0's TX SRAM write pin, because the constraints count the host
  // ports' budgets from the registers' mean clock arrival. Without delays it
  // is fab_clk, and scan_clk in test mode.
  wire host_clk;

`ifdef SWITCH_NETLIST
  assign host_clk = dut.\u_port_0.u_tx_sram.u_mem .wclk;
`else
  assign host_clk = dut.u_port_0.u_tx_sram.u_mem.wclk;
`endif

  // clock phase meters, at each lane's clock pin and at its two SRAM pins
  localparam int POINTS = 3;

  logic                   armed = 1'b0;
  logic [2:0]             window_kind = KIND_ENABLE;
  logic [LANES-1:0]       meter_clear = '0;
  logic [31:0]            half_a_ps;
  logic [31:0]            half_b_ps;
  logic [31:0]            rate_tolerance;
  logic [31:0]            live_limit;
  logic [KINDS-1:0][31:0] shortest [LANES][POINTS];
  logic [KINDS-1:0][31:0] phases [LANES][POINTS];
  logic [31:0]            since_shortest [LANES][POINTS];
  logic [31:0]            switches [LANES][POINTS];
  logic [31:0]            gaps [LANES][POINTS];
  logic [31:0]            gap_shortest [LANES][POINTS];
  logic [31:0]            gap_longest [LANES][POINTS];
  logic [31:0]            clock_failures [LANES][POINTS];

  function automatic string point_name(int point);
    case (point)
      0: return "lane_clk";
      1: return "tx rclk";
      default: return "rx wclk";
    endcase
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : meters
    wire [POINTS-1:0] pins = {rx_sram_clock[lane], tx_sram_clock[lane], lane_clock[lane]};

    for (genvar point = 0; point < POINTS; point++) begin : points
      localparam string LABEL = point == 0 ? "clock" : point == 1 ? "tx sram" : "rx sram";
      localparam string PIN = point == 0 ? "lane_clk" : point == 1 ? "rclk" : "wclk";

      clock_meter #(
        .LANE  (lane),
        .POINT (LABEL),
        .PIN   (PIN)
      ) u_meter (
        .clock          (pins[point]),
        .rate_sel       (lane_rate[lane]),
        .ready          (lane_ready[lane]),
        .armed          (armed),
        .window_kind    (window_kind),
        .clear          (meter_clear[lane]),
        .half_a_ps      (half_a_ps),
        .half_b_ps      (half_b_ps),
        .tolerance_ps   (rate_tolerance),
        .min_phase_ps   (live_limit),
        .shortest       (shortest[lane][point]),
        .phases         (phases[lane][point]),
        .since_shortest (since_shortest[lane][point]),
        .switches       (switches[lane][point]),
        .gaps           (gaps[lane][point]),
        .gap_shortest   (gap_shortest[lane][point]),
        .gap_longest    (gap_longest[lane][point]),
        .failures       (clock_failures[lane][point])
      );
    end
  end

  // results
  bit stopping = 1'b0;
  int errors = 0;
  longint beats_sent = 0;
  longint beats_checked = 0;
  longint late_beats = 0;
  longint dropped_beats = 0;
  int switch_requests = 0;
  int events = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 60) begin
      $display("%0.3f us: error: %s", $realtime / 1000.0, message);
    end
  endfunction

  // bench random numbers, the same in every simulator, one sequence for the scenario
  // and one for each host stream so that process order cannot change them
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned source_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned sink_state = 64'hD1B5_4A32_D192_ED03;
  longint unsigned phy_state = 64'h8CB9_2BA7_2F3D_8DD7;

  function automatic int unsigned draw_from(ref longint unsigned state, input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return int'((state >> 11) % 64'(range));
  endfunction

  function automatic int unsigned draw(int unsigned range);
    return draw_from(random_state, range);
  endfunction

  function automatic real draw_ns(real low, real high);
    return low + (high - low) * real'(draw(1000000)) / 1.0e6;
  endfunction

  // clocks, each edge placed on its ideal time
  real pll_a_start;
  real pll_b_start;
  real fab_start;
  real scan_start;
  bit scan_hold = 1'b0;

  initial begin
    realtime next;
    wait (settings_ready);
    next = pll_a_start;
    forever begin
      #(next - $realtime);
      pll_a = !pll_a;
      next = next + pll_a_ns / 2.0;
    end
  end

  initial begin
    realtime next;
    wait (settings_ready);
    next = pll_b_start;
    forever begin
      #(next - $realtime);
      pll_b = !pll_b;
      next = next + pll_b_ns / 2.0;
    end
  end

  initial begin
    realtime next;
    wait (settings_ready);
    next = fab_start;
    forever begin
      #(next - $realtime);
      fab_clk = !fab_clk;
      next = next + fab_ns / 2.0;
    end
  end

  // scan_hold keeps scan_clk low from its next falling edge on
  initial begin
    realtime next;
    wait (settings_ready);
    next = scan_start;
    forever begin
      #(next - $realtime);
      if (scan_clk || !scan_hold) begin
        scan_clk = !scan_clk;
      end
      next = next + scan_ns / 2.0;
    end
  end

  // AHB-Lite master, one transfer at a time, driving and sampling at the falling edge of
  // the host clock, where every port holds the value that the next rising edge takes
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge host_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge host_clk);
    end
    @(negedge host_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge host_clk);
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge host_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge host_clk);
    end
    @(negedge host_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge host_clk);
    end
    data = ahb_hrdata;
  endtask

  // host streams, one a lane and epoch, restarted by every reset
  bit traffic_on = 1'b0;
  bit sink_on = 1'b0;
  bit source_idle = 1'b1;
  int source_last = LANES - 1;
  int pending_lane = 0;
  int epoch [LANES];
  longint sent [LANES];
  longint position [LANES];
  longint delivered [LANES];
  int slipped [LANES];

  // after a phy reset, beats of the old epoch may still arrive in order, or be lost,
  // until the first beat of the new epoch
  bit resync [LANES];
  int old_epoch [LANES];
  longint old_position [LANES];
  longint old_limit [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      epoch[lane] = 0;
      sent[lane] = 0;
      position[lane] = 0;
      delivered[lane] = 0;
      slipped[lane] = 0;
      resync[lane] = 1'b0;
    end
  end

  // 64 bits of a lane's stream from a bit position
  function automatic logic [63:0] stream_bits(int lane, int stream_epoch, longint start);
    logic [127:0] pair;
    pair = {beat_value(seed, stream_epoch, lane, (start >> 6) + 1), beat_value(seed, stream_epoch, lane, start >> 6)};
    return 64'(pair >> start[5:0]);
  endfunction

  function automatic bit pick_lane(output int lane);
    for (int step = 1; step <= LANES; step++) begin
      lane = (source_last + step) % LANES;
      if (sent[lane] - (position[lane] >> 6) < longint'(credit)) begin
        source_last = lane;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the host side works on the falling edge of the host clock, like the AHB master
  bit source_taken = 1'b0;

  always @(negedge host_clk) begin : source
    int lane;
    if (source_taken) begin
      sent[pending_lane] = sent[pending_lane] + 1;
      beats_sent = beats_sent + 1;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid) begin
      if (traffic_on && draw_from(source_state, 8) != 0 && pick_lane(lane)) begin
        pending_lane = lane;
        s_axis_tvalid = 1'b1;
        s_axis_tdest = 3'(lane);
        s_axis_tdata = beat_value(seed, epoch[lane], lane, sent[lane]);
      end
    end
    source_taken = s_axis_tvalid && s_axis_tready === 1'b1;
    source_idle = !s_axis_tvalid;
  end

  function automatic bit late_beat(int lane, logic [63:0] data);
    longint limit;
    longint aligned;
    limit = 64 * ((epoch[lane] == old_epoch[lane]) ? sent[lane] : old_limit[lane]);
    aligned = (old_position[lane] + 63) & ~longint'(63);
    for (longint step = 0; old_position[lane] + step + 64 <= limit; step += 64) begin
      if (data === stream_bits(lane, old_epoch[lane], old_position[lane] + step)) begin
        old_position[lane] = old_position[lane] + step + 64;
        return 1'b1;
      end
      if (aligned + step + 64 <= limit && data === stream_bits(lane, old_epoch[lane], aligned + step)) begin
        old_position[lane] = aligned + step + 64;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_beat(int lane, logic [63:0] data);
    string what;
    longint slip;
    logic [63:0] low;
    longint index;
    if (resync[lane]) begin
      if (epoch[lane] != old_epoch[lane] && data === beat_value(seed, epoch[lane], lane, 0)) begin
        resync[lane] = 1'b0;
        dropped_beats = dropped_beats + (64 * old_limit[lane] - old_position[lane] + 63) / 64;
        position[lane] = 64;
        delivered[lane] = delivered[lane] + 1;
        beats_checked = beats_checked + 1;
      end else if (late_beat(lane, data)) begin
        late_beats = late_beats + 1;
        beats_checked = beats_checked + 1;
      end else begin
        fail($sformatf("lane %0d: beat %h after a phy reset is neither a held beat nor the first new one",
                       lane, data));
      end
      return;
    end

    index = position[lane] >> 6;
    if (position[lane] + 64 <= 64 * sent[lane] && data === stream_bits(lane, epoch[lane], position[lane])) begin
      position[lane] = position[lane] + 64;
      delivered[lane] = delivered[lane] + 1;
      beats_checked = beats_checked + 1;
      return;
    end

    // a lost or repeated symbol shifts the rest of the stream by whole symbols, from a cut
    // inside this beat on
    for (int symbols = 1; symbols <= MAX_SLIP_SYMBOLS; symbols++) begin
      for (int sign = 1; sign >= -1; sign -= 2) begin
        slip = position[lane] + sign * symbols * SYMBOL_BITS;
        if (slip >= 0 && slip + 64 <= 64 * sent[lane]) begin
          for (int cut = 0; cut < 64; cut++) begin
            low = (64'd1 << cut) - 64'd1;
            if (((data ^ stream_bits(lane, epoch[lane], position[lane])) & low) == 64'd0
                && ((data ^ stream_bits(lane, epoch[lane], slip)) & ~low) == 64'd0) begin
              if (sign > 0) begin
                what = "missing from";
              end else begin
                what = "repeated in";
              end
              fail($sformatf("lane %0d: %0d symbol(s) of %0d bits %s beat %0d of epoch %0d", lane, symbols,
                             SYMBOL_BITS, what, index, epoch[lane]));
              slipped[lane] = slipped[lane] + symbols;
              position[lane] = slip + 64;
              delivered[lane] = delivered[lane] + 1;
              beats_checked = beats_checked + 1;
              return;
            end
          end
        end
      end
    end

    if (position[lane] + 64 > 64 * sent[lane]) begin
      fail($sformatf("lane %0d: beat %h received beyond the %0d beats sent in epoch %0d", lane, data,
                     sent[lane], epoch[lane]));
    end else begin
      fail($sformatf("lane %0d: beat %0d of epoch %0d is %h, %h was sent", lane, index, epoch[lane], data,
                     stream_bits(lane, epoch[lane], position[lane])));
    end
    position[lane] = position[lane] + 64;
  endtask

  always @(negedge host_clk) begin : sink
    m_axis_tready = sink_on && draw_from(sink_state, 10) != 0;
    if (m_axis_tvalid === 1'b1 && m_axis_tready && !test_mode) begin
      if ($isunknown({m_axis_tid, m_axis_tdata})) begin
        fail($sformatf("received beat %h from lane %b", m_axis_tdata, m_axis_tid));
      end else begin
        check_beat(int'(m_axis_tid), m_axis_tdata);
      end
    end
  end

  // lane control
  logic [LANES-1:0] rate_asked = '0;

  task automatic set_rate(int lane, logic rate);
    rate_asked[lane] = rate;
    switch_requests = switch_requests + 1;
    ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | (rate ? CTRL_RATE : 32'd0));
  endtask

  // a guard given on the command line replaces the reset value of TRAIN
  task automatic enable_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (guard >= 0) begin
        ahb_write(lane_reg(lane, TRAIN), train_word(64, 32, guard, 4));
      end
      ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | (rate_asked[lane] ? CTRL_RATE : 32'd0));
    end
  endtask

  // every lane at the rate asked for, trained and not switching
  task automatic settle(string what);
    logic [31:0] status;
    logic [LANES-1:0] done;
    realtime limit;
    limit = $realtime + settle_us * 1000.0;
    done = '0;
    while (done != '1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!done[lane]) begin
          ahb_read(lane_reg(lane, LANE_STATUS), status);
          done[lane] = status[4] === 1'b1 && status[3] === 1'b1 && status[1] === 1'b0
                       && status[0] === rate_asked[lane];
        end
      end
      if (done != '1) begin
        if ($realtime > limit) begin
          fail($sformatf("%s: lanes %b not settled after %0.1f us", what, ~done, settle_us));
          return;
        end
        #50.0;
      end
    end
  endtask

  // every lane delivers fresh beats in order
  task automatic progress(string what, int beats);
    longint start [LANES];
    realtime limit;
    bit short;
    for (int lane = 0; lane < LANES; lane++) begin
      start[lane] = delivered[lane];
    end
    limit = $realtime + settle_us * 1000.0;
    do begin
      #20.0;
      short = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (delivered[lane] - start[lane] < longint'(beats)) begin
          short = 1'b1;
        end
      end
    end while (short && $realtime < limit);
    if (short) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (delivered[lane] - start[lane] < longint'(beats)) begin
          fail($sformatf("%s: lane %0d delivered %0d beats, %0d expected", what, lane,
                         delivered[lane] - start[lane], beats));
        end
      end
    end
  endtask

  task automatic begin_event();
    meter_clear = ~meter_clear;
  endtask

  task automatic end_event(string what);
    int low;
    low = NO_PHASE;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int point = 0; point < POINTS; point++) begin
        if (since_shortest[lane][point] < low) begin
          low = since_shortest[lane][point];
        end
      end
    end
    events = events + 1;
    $display("%0.3f us: %s done, shortest phase %0d ps, %0d beats checked", $realtime / 1000.0, what,
             low, beats_checked);
  endtask

  // switches
  task automatic switch_lanes(logic [LANES-1:0] lanes, real gap_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        set_rate(lane, !rate_asked[lane]);
        if (gap_ns > 0.0) begin
          #(draw_ns(0.0, gap_ns));
        end
      end
    end
  endtask

  task automatic switch_round(int round);
    logic [LANES-1:0] lanes;
    logic [LANES-1:0] again;
    string what;
    lanes = LANES'(draw(255) + 1);
    again = lanes & LANES'(draw(256)) & LANES'(draw(256));
    what = $sformatf("switch round %0d (lanes %b, twice %b)", round, lanes, again);
    begin_event();
    switch_lanes(lanes, 400.0);
    if (again != '0) begin
      #(draw_ns(0.0, 600.0));
      switch_lanes(again, 100.0);
    end
    settle(what);
    progress(what, 24);
    end_event(what);
  endtask

  // phy reset, some lanes possibly in a switch
  task automatic pulse_phy_reset(string what, logic [LANES-1:0] switching);
    begin_event();
    if (switching != '0) begin
      switch_lanes(switching, 50.0);
    end
    #(draw_ns(0.0, 1500.0));

    window_kind = KIND_PHY_RESET;
    traffic_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      resync[lane] = 1'b1;
      old_epoch[lane] = epoch[lane];
      old_position[lane] = position[lane];
    end
    phy_rst_n = 1'b0;
    #(30.0 + draw_ns(0.0, 6.0));
    phy_rst_n = 1'b1;

    wait_source_idle(what);
    for (int lane = 0; lane < LANES; lane++) begin
      old_limit[lane] = sent[lane];
      epoch[lane] = epoch[lane] + 1;
      sent[lane] = 0;
      position[lane] = 0;
    end
    traffic_on = 1'b1;

    settle(what);
    window_kind = KIND_STEADY;
    progress(what, 24);
    end_event(what);
  endtask

  task automatic wait_source_idle(string what);
    realtime limit;
    limit = $realtime + settle_us * 1000.0;
    while (!source_idle && $realtime < limit) begin
      @(negedge host_clk);
    end
    if (!source_idle) begin
      fail($sformatf("%s: host beat for lane %0d still waiting", what, pending_lane));
    end
  endtask

  // test mode entry and exit, scan_clk held low around each change of test_mode
  task automatic scan_hold_low();
    scan_hold = 1'b1;
    wait (scan_clk == 1'b0);
    #(draw_ns(0.0, 2.0));
  endtask

  task automatic visit_test_mode(string what, logic [LANES-1:0] switching);
    begin_event();
    if (switching != '0) begin
      switch_lanes(switching, 50.0);
      #(draw_ns(0.0, 300.0));
    end
    window_kind = KIND_TEST_MODE;
    traffic_on = 1'b0;
    wait_source_idle(what);
    sink_on = 1'b0;
    #(draw_ns(0.0, 20.0));

    // every pll leg is given 4 of its own cycles to close before scan_clk rises
    scan_hold_low();
    test_mode = 1'b1;
    #(4.0 * pll_b_ns + draw_ns(0.5, 3.0));
    scan_hold = 1'b0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge scan_clk);
      scan_en = cycle != 11;
      scan_in = {4'(draw(16)), 32'(draw(32'hFFFF_FFFF))};
    end
    @(negedge scan_clk);
    scan_en = 1'b0;

    scan_hold_low();
    test_mode = 1'b0;
    #(4.0 * pll_b_ns + draw_ns(0.5, 3.0));
    scan_hold = 1'b0;

    // fabric state is lost, so the fabric and every lane start again
    #(draw_ns(0.0, 10.0));
    fab_rst_n = 1'b0;
    #(20.0 + draw_ns(0.0, 4.0));
    fab_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      epoch[lane] = epoch[lane] + 1;
      sent[lane] = 0;
      position[lane] = 0;
      resync[lane] = 1'b0;
    end
    sink_on = 1'b1;
    enable_lanes();
    traffic_on = 1'b1;

    settle(what);
    window_kind = KIND_STEADY;
    progress(what, 24);
    end_event(what);
  endtask

  // last beats: later beats push every checked one out of the mappers
  task automatic flush();
    longint target [LANES];
    realtime limit;
    bit short;
    for (int lane = 0; lane < LANES; lane++) begin
      target[lane] = sent[lane];
    end
    limit = $realtime + settle_us * 1000.0;
    do begin
      #20.0;
      short = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (resync[lane] || position[lane] < 64 * target[lane]) begin
          short = 1'b1;
        end
      end
    end while (short && $realtime < limit);
    for (int lane = 0; lane < LANES; lane++) begin
      if (resync[lane] || position[lane] < 64 * target[lane]) begin
        fail($sformatf("flush: lane %0d received %0d of %0d beats", lane, position[lane] / 64, target[lane]));
      end
    end
    traffic_on = 1'b0;
    wait_source_idle("flush");
    #300.0;
  endtask

  task automatic summary();
    int low;
    int total_switches;
    int total_gaps;
    int gap_low;
    int gap_high;
    int clock_errors;
    int lane_low [LANES][POINTS];
    string line;

    $display("");
    $display("shortest lane clock phase (ps) by event and pin, with the phases counted");
    line = "lane pin     ";
    for (int kind = 0; kind < KINDS; kind++) begin
      line = {line, $sformatf(" %16s", kind_name(3'(kind)))};
    end
    $display("%s %9s  %s", line, "switches", "handover gap (ps)");
    low = NO_PHASE;
    total_switches = 0;
    total_gaps = 0;
    gap_low = NO_PHASE;
    gap_high = 0;
    clock_errors = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_low[lane] = '{default: NO_PHASE};
      for (int point = 0; point < POINTS; point++) begin
        line = $sformatf("%4d %8s", lane, point_name(point));
        for (int kind = 0; kind < KINDS; kind++) begin
          if (phases[lane][point][kind] == 0) begin
            line = {line, $sformatf(" %16s", "-")};
          end else begin
            line = {line, $sformatf(" %6d (%7d)", shortest[lane][point][kind], phases[lane][point][kind])};
          end
          if (shortest[lane][point][kind] < lane_low[lane][point]) begin
            lane_low[lane][point] = shortest[lane][point][kind];
          end
        end
        if (gaps[lane][point] == 0) begin
          $display("%s %9d  -", line, switches[lane][point]);
        end else begin
          $display("%s %9d  %0d to %0d", line, switches[lane][point], gap_shortest[lane][point],
                   gap_longest[lane][point]);
        end
        if (lane_low[lane][point] < low) begin
          low = lane_low[lane][point];
        end
        clock_errors = clock_errors + int'(clock_failures[lane][point]);
      end

      // switches and handovers are counted at the lane's own pin
      total_switches = total_switches + int'(switches[lane][0]);
      total_gaps = total_gaps + int'(gaps[lane][0]);
      if (gaps[lane][0] != 0 && gap_shortest[lane][0] < gap_low) begin
        gap_low = gap_shortest[lane][0];
      end
      if (gap_longest[lane][0] > gap_high) begin
        gap_high = gap_longest[lane][0];
      end
    end
    $display("");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d shortest phase: %0d ps at lane_clk, %0d ps at tx rclk, %0d ps at rx wclk", lane,
               lane_low[lane][0], lane_low[lane][1], lane_low[lane][2]);
    end

    // With an allowance no phase may be shorter than the pll pulses
    // themselves are at the same pin, after the clock trees.
    if (pin_allowance_ps > 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int point = 0; point < POINTS; point++) begin
          if (phases[lane][point][KIND_STEADY] == 0) begin
            if (!stopping) begin
              fail($sformatf("lane %0d %s: no steady phase measured", lane, point_name(point)));
            end
            continue;
          end
          for (int kind = 0; kind < KINDS; kind++) begin
            if (phases[lane][point][kind] != 0
                && shortest[lane][point][kind] + PERIOD_TOLERANCE_PS < shortest[lane][point][KIND_STEADY]) begin
              fail($sformatf("lane %0d %s: shortest %s phase %0d ps, under the pin's steady %0d ps", lane,
                             point_name(point), kind_name(3'(kind)), shortest[lane][point][kind],
                             shortest[lane][point][KIND_STEADY]));
            end
          end
        end
      end
    end

    $display("");
    $display("shortest phase %0d ps (limit %0d ps), clock errors %0d", low, MIN_PHASE_PS, clock_errors);
    $display("switches %0d (rate writes %0d), events %0d", total_switches, switch_requests, events);
`ifdef SWITCH_PHY_RATE
    $display("phy rate acknowledges %0d", phy_acks);
`endif
    $display("handover gaps %0d, from %0d to %0d ps", total_gaps, gap_low, gap_high);
    $display("beats sent %0d, checked %0d (late after a phy reset %0d), dropped by phy resets %0d",
             beats_sent, beats_checked, late_beats, dropped_beats);
    line = "symbols lost or repeated by lane:";
    for (int lane = 0; lane < LANES; lane++) begin
      line = {line, $sformatf(" %0d", slipped[lane])};
    end
    $display("%s", line);
    $display("errors %0d", errors + clock_errors);
    if (errors == 0 && clock_errors == 0 && low >= MIN_PHASE_PS - pin_allowance_ps && beats_checked > 0) begin
      $display("SWITCH PASS");
      $finish;
    end else begin
      $display("SWITCH FAIL");
      $fatal(1);
    end
  endtask

  // a clock fault stops the run early
  always @(negedge fab_clk) begin
    int clock_errors;
    clock_errors = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int point = 0; point < POINTS; point++) begin
        clock_errors = clock_errors + int'(clock_failures[lane][point]);
      end
    end
    if (!stopping && (clock_errors >= 20 || errors >= 200)) begin
      stopping = 1'b1;
      $display("%0.3f us: too many errors, run stopped", $realtime / 1000.0);
      summary();
    end
  end

  initial begin
    real limit_us;
    limit_us = watchdog_us;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
    summary();
  end

  initial begin
    logic [31:0] value;
    string guard_text;
    string line;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("phy_pulses=%d", phy_pulses));
    void'($value$plusargs("test_visits=%d", test_visits));
    void'($value$plusargs("pll_b_ns=%f", pll_b_ns));
    void'($value$plusargs("guard=%d", guard));
    void'($value$plusargs("pin_allowance_ps=%d", pin_allowance_ps));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    source_state = source_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    sink_state = sink_state ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    pll_a_start = draw_ns(0.05, 0.9);
    pll_b_start = draw_ns(0.05, 1.3);
    fab_start = draw_ns(0.05, 1.0);
    scan_start = draw_ns(0.05, 5.0);
`ifdef SWITCH_PHY_RATE
    // a sequence of their own, so that the scenario draws stay as they were
    phy_state = phy_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    for (int lane = 0; lane < LANES; lane++) begin
      phy_delay_ns[lane] = 20.0 + 180.0 * real'(draw_from(phy_state, 1000)) / 1000.0;
    end
`endif
    half_a_ps = 32'($rtoi(pll_a_ns * 500.0 + 0.5));
    half_b_ps = 32'($rtoi(pll_b_ns * 500.0 + 0.5));
    rate_tolerance = 32'(pin_allowance_ps > 0 ? pin_allowance_ps : PERIOD_TOLERANCE_PS);
    live_limit = 32'(MIN_PHASE_PS - pin_allowance_ps);
    $display("seed %0d: pll_a %0.4f ns from %0.3f ns, pll_b %0.4f ns from %0.3f ns, fab_clk %0.1f ns, scan_clk %0.1f ns",
             seed, pll_a_ns, pll_a_start, pll_b_ns, pll_b_start, fab_ns, scan_ns);
    if (guard >= 0) begin
      guard_text = $sformatf("%0d", guard);
    end else begin
      guard_text = "at its reset value";
    end
    $display("guard %s, %0d switch rounds, %0d phy resets, %0d test mode visits", guard_text, rounds,
             phy_pulses, test_visits);
`ifdef SWITCH_PHY_RATE
    line = "phy acknowledge delays (ns):";
    for (int lane = 0; lane < LANES; lane++) begin
      line = {line, $sformatf(" %0.1f", phy_delay_ns[lane])};
    end
    $display("%s", line);
`endif
    if (pin_allowance_ps > 0) begin
      $display("phases from %0d ps on, rates within %0d ps, and every phase held to the steady phases of its pin",
               MIN_PHASE_PS - pin_allowance_ps, pin_allowance_ps);
    end
    settings_ready = 1'b1;

    // resets at their minimum lengths with the clocks running
    #(20.0 + draw_ns(0.0, 1.0));
    fab_rst_n = 1'b1;
    #(10.0 + draw_ns(0.0, 1.0));
    phy_rst_n = 1'b1;
    armed = 1'b1;

    ahb_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end

    // lanes 4 to 7 start reduced and so switch as soon as they are ready
    rate_asked = 8'hF0;
    sink_on = 1'b1;
    traffic_on = 1'b1;
    enable_lanes();
    settle("enable");
    window_kind = KIND_STEADY;
    progress("enable", 24);
    end_event("enable");

    begin_event();
    switch_lanes(8'b0000_0001, 0.0);
    settle("lane 0 alone");
    progress("lane 0 alone", 24);
    end_event("lane 0 alone");

    begin_event();
    switch_lanes(8'b0000_1110, 0.0);
    settle("lanes 1 to 3 together");
    progress("lanes 1 to 3 together", 24);
    end_event("lanes 1 to 3 together");

    begin_event();
    switch_lanes(8'b1111_0000, 0.0);
    #(draw_ns(100.0, 600.0));
    switch_lanes(8'b0000_0001, 0.0);
    settle("lanes 4 to 7, then lane 0");
    progress("lanes 4 to 7, then lane 0", 24);
    end_event("lanes 4 to 7, then lane 0");

    begin_event();
    switch_lanes(8'b0010_0000, 0.0);
    #(draw_ns(100.0, 400.0));
    switch_lanes(8'b0010_0000, 0.0);
    settle("lane 5 there and back");
    progress("lane 5 there and back", 24);
    end_event("lane 5 there and back");

    begin_event();
    switch_lanes('1, 0.0);
    settle("all lanes together");
    progress("all lanes together", 24);
    end_event("all lanes together");

    for (int round = 0; round < rounds; round++) begin
      switch_round(round);
      if (round < phy_pulses) begin
        pulse_phy_reset($sformatf("phy reset %0d", round), round == 0 ? '0 : LANES'(draw(256)));
      end
      if (round < test_visits) begin
        visit_test_mode($sformatf("test mode %0d", round), round == 0 ? '0 : LANES'(draw(256)));
      end
    end

    flush();
    summary();
  end

endmodule
