`timescale 1ns/1ps

module dmt_dsp_tb;

  import dmt_tb_pkg::*;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real pll_a_ns = 0.8889;
  real pll_b_ns = 1.3333;
  real fab_ns = 1.0;
  real scan_ns = 5.0;
  real watchdog_ns = 40000.0;
  bit settings_ready = 0;
  int errors = 0;
  int notes = 0;
  longint unsigned test_random = 1;
  longint unsigned tx_random = 2;
  longint unsigned rx_random = 3;

  // ports
  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  // the resets start released and fall just after time 0, so that flops with an
  // asynchronous clear see the edge in simulators that start from a random state
  logic phy_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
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

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  dmt_dsp dut (
    .pll_a          (pll_a),
    .pll_b          (pll_b),
    .phy_rst_n      (phy_rst_n),
    .dac_data_0     (dac_data[0]),
    .dac_data_1     (dac_data[1]),
    .dac_data_2     (dac_data[2]),
    .dac_data_3     (dac_data[3]),
    .dac_data_4     (dac_data[4]),
    .dac_data_5     (dac_data[5]),
    .dac_data_6     (dac_data[6]),
    .dac_data_7     (dac_data[7]),
    .adc_data_0     (adc_data[0]),
    .adc_data_1     (adc_data[1]),
    .adc_data_2     (adc_data[2]),
    .adc_data_3     (adc_data[3]),
    .adc_data_4     (adc_data[4]),
    .adc_data_5     (adc_data[5]),
    .adc_data_6     (adc_data[6]),
    .adc_data_7     (adc_data[7]),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // loopback
  int source_of [LANES];
  logic shift_of [LANES];
  logic [2:0] channel_of [LANES];
  wire [15:0] loop_in [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_loop
    assign loop_in[lane] = dac_data[source_of[lane]];

    dmt_loopback u_loop (
      .sample_clock (pll_a),
      .dac          (loop_in[lane]),
      .shift        (shift_of[lane]),
      .channel      (channel_of[lane]),
      .adc          (adc_data[lane])
    );
  end

  // the host runs on scan_clk in test mode, as the fabric does
  wire host_clk = test_mode ? scan_clk : fab_clk;
  longint host_ticks = 0;
  real last_tick_ns = -1.0;

  always @(posedge host_clk) begin
    host_ticks++;
  end

  function automatic longint unsigned draw(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int random_below(ref longint unsigned state, input int limit);
    longint unsigned value;
    value = draw(state);
    return int'(value % longint'(limit));
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 40) begin
      $display("test %s stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    notes++;
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

  // settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", pll_a_ns)) begin
      pll_a_ns = 0.8889;
    end
    test_random = mix64(64'(seed) ^ 64'h1000);
    tx_random = mix64(64'(seed) ^ 64'h2000);
    rx_random = mix64(64'(seed) ^ 64'h3000);
    for (int lane = 0; lane < LANES; lane++) begin
      source_of[lane] = lane;
      shift_of[lane] = 1'b0;
      channel_of[lane] = CHANNEL_PLAIN;
    end
    $display("test %s seed %0d pll_a %0.4f ns", test_name, seed, pll_a_ns);
    settings_ready = 1;
  end

  // clocks, with the PLLs and the fabric clock in unrelated phases
  task automatic half_periods(input real period_ns, output real high_ns, output real low_ns);
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
  endtask

  initial begin
    real high_ns;
    real low_ns;
    wait (settings_ready);
    half_periods(pll_a_ns, high_ns, low_ns);
    #0.05;
    forever begin
      pll_a = 1'b1;
      #(high_ns);
      pll_a = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    real high_ns;
    real low_ns;
    wait (settings_ready);
    half_periods(pll_b_ns, high_ns, low_ns);
    #(0.137 + random_below(test_random, 500) / 1000.0);
    forever begin
      pll_b = 1'b1;
      #(high_ns);
      pll_b = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    real high_ns;
    real low_ns;
    wait (settings_ready);
    half_periods(fab_ns, high_ns, low_ns);
    #(0.311 + random_below(test_random, 500) / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(high_ns);
      fab_clk = 1'b0;
      #(low_ns);
    end
  end

  // scan_clk runs only while asked to, and always stops low
  bit scan_running = 0;

  initial begin
    forever begin
      wait (scan_running);
      while (scan_running) begin
        scan_in = {36{1'b0}} | 36'(draw(test_random));
        scan_clk = 1'b1;
        #(scan_ns / 2.0);
        scan_clk = 1'b0;
        #(scan_ns / 2.0);
      end
    end
  end

  // watchdog
  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    $display("ERROR at %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic host_tick();
    @(posedge host_clk);
    #0.1;
    last_tick_ns = $realtime;
  endtask

  task automatic host_wait(int ticks);
    repeat (ticks) host_tick();
  endtask

  task automatic host_align();
    if ($realtime != last_tick_ns) begin
      host_tick();
    end
  endtask

  bit tx_reset_seen = 0;
  bit rx_reset_seen = 0;

  always @(negedge fab_rst_n) begin
    tx_reset_seen = 1;
    rx_reset_seen = 1;
  end

  // model vectors; the sentinel bit marks entries that the file left unset
  localparam int CASE_NONE = -1;
  localparam int CASE_QAM64 = 0;
  localparam int CASE_MIXED = 1;
  localparam int CASE_QPSK = 2;
  localparam int CASE_DISPERSIVE = 3;
  localparam int CASE_DIVERGENT = 4;
  localparam int CASES = 5;
  localparam int CASE_BEATS = 128;
  localparam int CASE_WORDS = 2048;

  logic [64:0] qam64_beats [CASE_BEATS];
  logic [64:0] mixed_beats [CASE_BEATS];
  logic [64:0] qpsk_beats [CASE_BEATS];
  logic [64:0] dispersive_beats [CASE_BEATS];
  logic [64:0] divergent_beats [CASE_BEATS];
  logic [16:0] qam64_plus [CASE_WORDS];
  logic [16:0] mixed_plus [CASE_WORDS];
  logic [16:0] qpsk_plus [CASE_WORDS];
  logic [16:0] dispersive_plus [CASE_WORDS];
  logic [16:0] divergent_plus [CASE_WORDS];
  logic [64:0] dispersive_received [CASE_BEATS];
  logic [64:0] divergent_received [CASE_BEATS];
  logic [16:0] training_plus [32];
  logic [16:0] training_minus [32];
  logic [24:0] case_loads [8];
  logic [32:0] link_train [8];
  int case_beat_count [CASES];
  int case_symbols [CASES];
  int case_received_count [CASES];
  int lane_case [LANES];

  function automatic int filled65(logic [64:0] values [CASE_BEATS]);
    for (int index = 0; index < CASE_BEATS; index++) begin
      if (values[index][64]) begin
        return index;
      end
    end
    return CASE_BEATS;
  endfunction

  function automatic int filled17(logic [16:0] values [CASE_WORDS]);
    for (int index = 0; index < CASE_WORDS; index++) begin
      if (values[index][16]) begin
        return index;
      end
    end
    return CASE_WORDS;
  endfunction

  initial begin
    for (int index = 0; index < CASE_BEATS; index++) begin
      qam64_beats[index] = {1'b1, 64'h0};
      mixed_beats[index] = {1'b1, 64'h0};
      qpsk_beats[index] = {1'b1, 64'h0};
      dispersive_beats[index] = {1'b1, 64'h0};
      divergent_beats[index] = {1'b1, 64'h0};
      dispersive_received[index] = {1'b1, 64'h0};
      divergent_received[index] = {1'b1, 64'h0};
    end
    for (int index = 0; index < CASE_WORDS; index++) begin
      qam64_plus[index] = {1'b1, 16'h0};
      mixed_plus[index] = {1'b1, 16'h0};
      qpsk_plus[index] = {1'b1, 16'h0};
      dispersive_plus[index] = {1'b1, 16'h0};
      divergent_plus[index] = {1'b1, 16'h0};
    end
    for (int index = 0; index < 32; index++) begin
      training_plus[index] = {1'b1, 16'h0};
      training_minus[index] = {1'b1, 16'h0};
    end
    for (int index = 0; index < 8; index++) begin
      case_loads[index] = {1'b1, 24'h0};
      link_train[index] = {1'b1, 32'h0};
    end
    $readmemh("tests/cases/bitload.hex", case_loads);
    $readmemh("tests/cases/qam64_beats.hex", qam64_beats);
    $readmemh("tests/cases/mixed_beats.hex", mixed_beats);
    $readmemh("tests/cases/qpsk_beats.hex", qpsk_beats);
    $readmemh("tests/cases/qam64_dac_plus.hex", qam64_plus);
    $readmemh("tests/cases/mixed_dac_plus.hex", mixed_plus);
    $readmemh("tests/cases/qpsk_dac_plus.hex", qpsk_plus);
    $readmemh("tests/cases/training_dac_plus.hex", training_plus);
    $readmemh("tests/cases/training_dac_minus.hex", training_minus);
    $readmemh("tests/cases/dispersive_beats.hex", dispersive_beats);
    $readmemh("tests/cases/divergent_beats.hex", divergent_beats);
    $readmemh("tests/cases/dispersive_dac_plus.hex", dispersive_plus);
    $readmemh("tests/cases/divergent_dac_plus.hex", divergent_plus);
    $readmemh("tests/cases/dispersive_received.hex", dispersive_received);
    $readmemh("tests/cases/divergent_received.hex", divergent_received);
    $readmemh("tests/cases/links.hex", link_train);
    case_beat_count[CASE_QAM64] = filled65(qam64_beats);
    case_beat_count[CASE_MIXED] = filled65(mixed_beats);
    case_beat_count[CASE_QPSK] = filled65(qpsk_beats);
    case_beat_count[CASE_DISPERSIVE] = filled65(dispersive_beats);
    case_beat_count[CASE_DIVERGENT] = filled65(divergent_beats);
    case_symbols[CASE_QAM64] = filled17(qam64_plus) / SYMBOL_CYCLES;
    case_symbols[CASE_MIXED] = filled17(mixed_plus) / SYMBOL_CYCLES;
    case_symbols[CASE_QPSK] = filled17(qpsk_plus) / SYMBOL_CYCLES;
    case_symbols[CASE_DISPERSIVE] = filled17(dispersive_plus) / SYMBOL_CYCLES;
    case_symbols[CASE_DIVERGENT] = filled17(divergent_plus) / SYMBOL_CYCLES;
    for (int which = 0; which < CASES; which++) begin
      case_received_count[which] = -1;
    end
    case_received_count[CASE_DISPERSIVE] = filled65(dispersive_received);
    case_received_count[CASE_DIVERGENT] = filled65(divergent_received);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_case[lane] = CASE_NONE;
    end
  end

  function automatic logic [23:0] case_bitload(int which);
    return case_loads[which][23:0];
  endfunction

  function automatic logic [63:0] case_beat(int which, longint index);
    case (which)
      CASE_QAM64: return qam64_beats[index][63:0];
      CASE_MIXED: return mixed_beats[index][63:0];
      CASE_DISPERSIVE: return dispersive_beats[index][63:0];
      CASE_DIVERGENT: return divergent_beats[index][63:0];
      default: return qpsk_beats[index][63:0];
    endcase
  endfunction

  function automatic logic [15:0] case_dac(int which, int index);
    case (which)
      CASE_QAM64: return qam64_plus[index][15:0];
      CASE_MIXED: return mixed_plus[index][15:0];
      CASE_DISPERSIVE: return dispersive_plus[index][15:0];
      CASE_DIVERGENT: return divergent_plus[index][15:0];
      default: return qpsk_plus[index][15:0];
    endcase
  endfunction

  // the beats that the model's receiver delivers on a link case
  function automatic logic [63:0] case_received(int which, longint index);
    if (which == CASE_DISPERSIVE) begin
      return dispersive_received[index][63:0];
    end
    return divergent_received[index][63:0];
  endfunction

  function automatic bit predicted(int lane);
    return lane_case[lane] != CASE_NONE && case_received_count[lane_case[lane]] >= 0;
  endfunction

  // a lane's stream opens with its vector's beats
  function automatic logic [63:0] stream_beat(int lane, longint index);
    if (lane_case[lane] != CASE_NONE && index < case_beat_count[lane_case[lane]]) begin
      return case_beat(lane_case[lane], index);
    end
    return beat_value(seed, lane, index);
  endfunction

  // the third qam64 symbol clips a DAC sample on purpose and comes back
  // wrong in two slots, so its bits are not compared
  function automatic logic [63:0] ignored_bits(int source, longint index);
    logic [63:0] mask;
    longint first;
    longint last;
    mask = '0;
    if (lane_case[source] != CASE_QAM64 || index >= case_beat_count[CASE_QAM64]) begin
      return mask;
    end
    first = 2 * 72;
    last = 3 * 72 - 1;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (64 * index + bit_index >= first && 64 * index + bit_index <= last) begin
        mask[bit_index] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic bit beat_matches(int source, longint index, logic [63:0] data);
    logic [63:0] mask;
    mask = ignored_bits(source, index);
    return (data & ~mask) === (stream_beat(source, index) & ~mask);
  endfunction

  // transmit stream
  bit tx_run = 0;
  bit tx_allowed [LANES];
  longint tx_limit [LANES];
  int tx_gap_percent = 0;
  int tx_focus = -1;
  int tx_turn = 0;
  longint tx_sent [LANES];
  longint tx_ticks [LANES][$];
  real tx_times [LANES][$];
  int tx_last_lane = -1;
  longint tx_total = 0;
  bit tx_ready_seen = 0;

  function automatic void tx_present(int lane);
    s_axis_tdata = stream_beat(lane, tx_sent[lane]);
    s_axis_tdest = lane[2:0];
    s_axis_tvalid = 1'b1;
  endfunction

  function automatic void tx_choose();
    if (tx_focus >= 0) begin
      tx_present(tx_focus);
      tx_focus = -1;
      return;
    end
    if (!tx_run) begin
      return;
    end
    if (tx_gap_percent > 0 && random_below(tx_random, 100) < tx_gap_percent) begin
      return;
    end
    for (int step = 1; step <= LANES; step++) begin
      int lane;
      lane = (tx_turn + step) % LANES;
      if (tx_allowed[lane] && tx_sent[lane] < tx_limit[lane]) begin
        tx_turn = lane;
        tx_present(lane);
        return;
      end
    end
  endfunction

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      tx_allowed[lane] = 0;
      tx_limit[lane] = 64'h7FFF_FFFF_FFFF;
      tx_sent[lane] = 0;
    end
    wait (settings_ready);
    forever begin
      host_tick();
      if (s_axis_tvalid && tx_ready_seen && !tx_reset_seen && fab_rst_n) begin
        int lane;
        lane = int'(s_axis_tdest);
        tx_ticks[lane].push_back(host_ticks);
        tx_times[lane].push_back($realtime);
        tx_sent[lane]++;
        tx_total++;
        tx_last_lane = lane;
        s_axis_tvalid = 1'b0;
      end
      tx_reset_seen = 0;
      tx_ready_seen = (s_axis_tready === 1'b1);
      if (!s_axis_tvalid) begin
        tx_choose();
      end
    end
  end

  // receive stream and its check against the far lane's transmit stream
  int rx_stall_percent = 0;
  int rx_stall_longest = 1;
  int rx_stall_left = 0;
  longint rx_next [LANES];
  longint rx_start [LANES];
  longint rx_count [LANES];
  real rx_times [LANES][$];
  bit rx_resync [LANES];
  bit rx_wrong [LANES];
  int rx_old_left [LANES];
  longint rx_old_deadline [LANES];
  longint rx_new_lo [LANES];
  longint rx_new_hi [LANES];
  bit rx_valid_seen = 0;
  logic [63:0] rx_data_seen = '0;
  logic [2:0] rx_tid_seen = '0;
  logic [23:0] tx_bitload [LANES];
  logic [23:0] rx_bitload [LANES];

  function automatic void rx_accept(int lane, logic [63:0] data);
    int source;
    longint high;
    source = source_of[lane];
    rx_times[lane].push_back($realtime);
    rx_count[lane]++;
    if (predicted(source)) begin
      int which;
      which = lane_case[source];
      if (rx_next[lane] >= case_received_count[which]) begin
        fail($sformatf("lane %0d received beat %0h, but the model's receiver delivers only %0d beats", lane, data,
                       case_received_count[which]));
      end else if (data !== case_received(which, rx_next[lane])) begin
        fail($sformatf("lane %0d received %0h for beat %0d, the model's receiver delivers %0h", lane, data, rx_next[lane],
                       case_received(which, rx_next[lane])));
      end
      rx_next[lane]++;
      return;
    end
    if (!rx_resync[lane]) begin
      if (rx_next[lane] >= tx_sent[source]) begin
        fail($sformatf("lane %0d received beat %0h, but only %0d beats were sent to lane %0d", lane, data, tx_sent[source], source));
      end else if (!beat_matches(source, rx_next[lane], data)) begin
        fail($sformatf("lane %0d received %0h for beat %0d of lane %0d, expected %0h", lane, data, rx_next[lane], source,
                       stream_beat(source, rx_next[lane])));
        if (!rx_wrong[lane]) begin
          logic [63:0] differ;
          longint position;
          rx_wrong[lane] = 1;
          differ = (data ^ stream_beat(source, rx_next[lane])) & ~ignored_bits(source, rx_next[lane]);
          position = 0;
          while (!differ[0]) begin
            differ >>= 1;
            position++;
          end
          position += 64 * (rx_next[lane] - rx_start[lane]);
          $display("lane %0d: first wrong bit is bit %0d after the last restart, in symbol %0d of %0d bits", lane, position,
                   position / payload_bits(rx_bitload[lane]), payload_bits(rx_bitload[lane]));
        end
      end
      rx_next[lane]++;
      return;
    end
    if (rx_old_left[lane] > 0 && host_ticks <= rx_old_deadline[lane] && rx_next[lane] < tx_sent[source]
        && beat_matches(source, rx_next[lane], data)) begin
      rx_old_left[lane]--;
      rx_next[lane]++;
      note($sformatf("lane %0d delivered beat %0d from before the reset", lane, rx_next[lane] - 1));
      return;
    end
    high = (rx_new_hi[lane] >= 0) ? rx_new_hi[lane] : tx_sent[source];
    for (longint index = rx_new_lo[lane]; index <= high && index < tx_sent[source]; index++) begin
      if (beat_matches(source, index, data)) begin
        if (index < high) begin
          note($sformatf("lane %0d restarted at beat %0d, %0d beats accepted next to the reset were kept", lane, index, high - index));
        end
        rx_resync[lane] = 0;
        rx_start[lane] = index;
        rx_next[lane] = index + 1;
        return;
      end
    end
    fail($sformatf("lane %0d received %0h after a reset, which is no beat of lane %0d from %0d to %0d: stale, duplicated or corrupt",
                   lane, data, source, rx_new_lo[lane], high));
    rx_next[lane] = 64'h7FFF_FFFF_FFFF;
    rx_resync[lane] = 0;
  endfunction

  int fab_reset_ticks = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_next[lane] = 0;
      rx_start[lane] = 0;
      rx_count[lane] = 0;
      rx_resync[lane] = 0;
      rx_wrong[lane] = 0;
      rx_old_left[lane] = 0;
      rx_old_deadline[lane] = 0;
      rx_new_lo[lane] = 0;
      rx_new_hi[lane] = -1;
      tx_bitload[lane] = BITLOAD_RESET[23:0];
      rx_bitload[lane] = BITLOAD_RESET[23:0];
    end
    wait (settings_ready);
    forever begin
      host_tick();
      fab_reset_ticks = fab_rst_n ? 0 : fab_reset_ticks + 1;
      if (rx_valid_seen && !rx_reset_seen && fab_rst_n) begin
        if (m_axis_tready) begin
          rx_accept(int'(rx_tid_seen), rx_data_seen);
        end else if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== rx_data_seen || m_axis_tid !== rx_tid_seen) begin
          fail("m_axis changed while m_axis_tready was low");
        end
      end
      // flops reset synchronously, so outputs are judged once the synchronizer and one more edge have acted
      if (fab_reset_ticks > 3 && m_axis_tvalid === 1'b1) begin
        fail("m_axis_tvalid is high in fabric reset");
      end
      rx_reset_seen = 0;
      rx_valid_seen = (m_axis_tvalid === 1'b1);
      rx_data_seen = m_axis_tdata;
      rx_tid_seen = m_axis_tid;
      if (rx_stall_left > 0) begin
        rx_stall_left--;
      end else if (rx_stall_percent > 0 && random_below(rx_random, 100) < rx_stall_percent) begin
        rx_stall_left = 1 + random_below(rx_random, rx_stall_longest);
      end
      m_axis_tready = (rx_stall_left == 0);
    end
  end

  // a reset of the lanes in the mask; beats accepted within window ticks of
  // it may be kept or dropped, and up to old_beats finished beats may still
  // leave in order behind it
  function automatic int recent_beats(int lane, int window);
    int count;
    count = 0;
    for (int entry = tx_ticks[lane].size() - 1; entry >= 0; entry--) begin
      if (tx_ticks[lane][entry] < host_ticks - window) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  task automatic note_reset(logic [LANES-1:0] lanes, int window, int old_beats);
    for (int lane = 0; lane < LANES; lane++) begin
      int source;
      longint low;
      source = source_of[lane];
      if (!lanes[lane] && !lanes[source]) begin
        continue;
      end
      if (!lanes[lane] || !lanes[source]) begin
        fail($sformatf("bench: lane %0d is reset apart from its source lane %0d", lane, source));
      end
      low = tx_sent[source] - recent_beats(source, window);
      if (window > 0 && tx_last_lane == source && low > tx_sent[source] - 1) begin
        low = tx_sent[source] - 1;
      end
      low = (low < 0) ? 0 : low;
      // a reset that follows a pending one keeps the earlier bound
      if (window > 0 && rx_resync[lane] && rx_new_lo[lane] < low) begin
        low = rx_new_lo[lane];
      end
      if (window > 0 && rx_resync[lane] && rx_old_left[lane] > old_beats) begin
        old_beats = rx_old_left[lane];
      end
      rx_resync[lane] = 1;
      rx_old_left[lane] = old_beats;
      rx_old_deadline[lane] = host_ticks + window + 4;
      rx_new_lo[lane] = low;
      rx_new_hi[lane] = (window > 0) ? -1 : tx_sent[source];
    end
    if (window > 0) begin
      fork
        begin
          host_wait(window);
          for (int lane = 0; lane < LANES; lane++) begin
            if (lanes[lane] && rx_new_hi[lane] < 0) begin
              rx_new_hi[lane] = tx_sent[source_of[lane]];
            end
          end
        end
      join_none
    end
  endtask

  // bus master
  int ahb_wait_phases = 0;
  bit ahb_strict = 0;

  task automatic ahb_edge(output bit ready, output logic [31:0] rdata, output logic resp);
    ready = (ahb_hreadyout === 1'b1);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    host_tick();
  endtask

  task automatic ahb_address(logic [11:0] address, bit write);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_address_phase();
    bit ready;
    logic [31:0] rdata;
    logic resp;
    do begin
      ahb_edge(ready, rdata, resp);
    end while (!ready);
  endtask

  // a write completes in its first data cycle and a read takes one wait state
  task automatic ahb_data_phase(input logic [11:0] address, input int expected_waits, output logic [31:0] rdata);
    bit ready;
    logic resp;
    int waits;
    waits = 0;
    forever begin
      ahb_edge(ready, rdata, resp);
      if (ready) begin
        break;
      end
      waits++;
    end
    if (waits != expected_waits) begin
      ahb_wait_phases++;
      if (ahb_wait_phases == 1 && ahb_strict) begin
        fail($sformatf("AHB data phase at %03h took %0d wait states, expected %0d; later ones are counted at the end", address,
                       waits, expected_waits));
      end else if (ahb_wait_phases == 1) begin
        note($sformatf("AHB data phase at %03h took %0d wait states, expected %0d; the registers and fab_reset runs fail on it",
                       address, waits, expected_waits));
      end
    end
    if (resp !== 1'b0) begin
      fail($sformatf("AHB response at %03h is not OKAY", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    host_align();
    ahb_address(address, 1'b1);
    ahb_address_phase();
    ahb_idle();
    ahb_hwdata = data;
    ahb_data_phase(address, 0, rdata);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    host_align();
    ahb_address(address, 1'b0);
    ahb_address_phase();
    ahb_idle();
    ahb_data_phase(address, 1, data);
    if ($isunknown(data)) begin
      fail($sformatf("AHB read of %03h gave %h", address, data));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %08h at %03h, expected %08h", what, data, address, expected));
    end
  endtask

  // a write and then, in its data phase, a read of the same address
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] old_data);
    logic [31:0] rdata;
    host_align();
    ahb_address(address, 1'b1);
    ahb_address_phase();
    ahb_hwdata = data;
    ahb_address(address, 1'b0);
    ahb_data_phase(address, 0, rdata);
    ahb_idle();
    ahb_data_phase(address, 1, old_data);
  endtask

  // lanes
  real lane_ns [LANES];

  task automatic configure_lane(int lane, logic [23:0] tx_load, logic [23:0] rx_load, logic [31:0] train);
    tx_bitload[lane] = tx_load;
    rx_bitload[lane] = rx_load;
    ahb_write(lane_reg(lane, TX_BITLOAD), {8'h00, tx_load});
    ahb_write(lane_reg(lane, RX_BITLOAD), {8'h00, rx_load});
    ahb_write(lane_reg(lane, TRAIN), train);
  endtask

  task automatic write_lanes(logic [LANES-1:0] lanes, logic [11:0] offset, logic [31:0] value);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        ahb_write(lane_reg(lane, offset), value);
      end
    end
  endtask

  task automatic wait_status(logic [LANES-1:0] lanes, logic [31:0] mask, logic [31:0] value, real timeout_ns, string what);
    real deadline;
    logic [31:0] status;
    deadline = $realtime + timeout_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      forever begin
        ahb_read(lane_reg(lane, LANE_STATUS), status);
        if ((status & mask) == value) begin
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("lane %0d: %s not reached in %0.0f ns, LANE_STATUS %02h", lane, what, timeout_ns, status));
          break;
        end
      end
    end
  endtask

  task automatic wait_trained(logic [LANES-1:0] lanes, bit reduced, real timeout_ns);
    logic [31:0] mask;
    logic [31:0] value;
    mask = STATUS_READY | STATUS_TRAINED | STATUS_BUSY | STATUS_RATE | STATUS_LOCKED;
    value = STATUS_READY | STATUS_TRAINED | STATUS_LOCKED | (reduced ? STATUS_RATE : 32'h0);
    wait_status(lanes, mask, value, timeout_ns, reduced ? "trained at reduced rate" : "trained at full rate");
  endtask

  // waits until every lane in the mask has received count more beats
  task automatic wait_received(logic [LANES-1:0] lanes, int count, real timeout_ns, string what);
    longint target [LANES];
    real deadline;
    bit done;
    deadline = $realtime + timeout_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      target[lane] = rx_count[lane] + count;
    end
    forever begin
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && rx_count[lane] < target[lane]) begin
          done = 0;
        end
      end
      if (done) begin
        break;
      end
      if ($realtime > deadline) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lanes[lane] && rx_count[lane] < target[lane]) begin
            fail($sformatf("lane %0d: %s, only %0d of %0d beats arrived in %0.0f ns", lane, what,
                           rx_count[lane] - (target[lane] - count), count, timeout_ns));
          end
        end
        break;
      end
      host_tick();
    end
  endtask

  task automatic wait_sent(logic [LANES-1:0] lanes, real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      while (lanes[lane] && tx_sent[lane] < tx_limit[lane] && $realtime <= deadline) begin
        host_tick();
      end
      if (lanes[lane] && tx_sent[lane] < tx_limit[lane]) begin
        fail($sformatf("lane %0d took only %0d of its %0d beats in %0.0f ns", lane, tx_sent[lane], tx_limit[lane], timeout_ns));
      end
    end
  endtask

  task automatic stop_traffic();
    int ticks;
    tx_run = 0;
    host_tick();
    ticks = 0;
    while (s_axis_tvalid && ticks < 5000) begin
      host_tick();
      ticks++;
    end
    if (s_axis_tvalid) begin
      fail($sformatf("a beat for lane %0d was not taken in 5000 cycles", s_axis_tdest));
    end
  endtask

  // stops the host stream and checks that exactly the beats of whole
  // symbols came back, for every lane in the mask
  task automatic drain_and_check(logic [LANES-1:0] lanes, real timeout_ns);
    longint expected [LANES];
    real deadline;
    bit done;
    stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      int source;
      int bits;
      source = source_of[lane];
      bits = payload_bits(rx_bitload[lane]);
      if (!lanes[lane]) begin
        continue;
      end
      if (rx_bitload[lane] !== tx_bitload[source]) begin
        fail($sformatf("bench: lane %0d receives with bit loading %06h, lane %0d sends with %06h", lane, rx_bitload[lane], source,
                       tx_bitload[source]));
      end
      if (predicted(source)) begin
        expected[lane] = case_received_count[lane_case[source]];
      end else if (rx_resync[lane]) begin
        expected[lane] = rx_next[lane];
        if (tx_sent[source] - rx_new_lo[lane] > 2) begin
          fail($sformatf("lane %0d received nothing after its reset, while %0d beats were sent", lane, tx_sent[source] - rx_new_lo[lane]));
        end
      end else begin
        expected[lane] = rx_start[lane] + delivered_beats(tx_sent[source] - rx_start[lane], bits);
      end
    end
    deadline = $realtime + timeout_ns;
    forever begin
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && rx_next[lane] < expected[lane]) begin
          done = 0;
        end
      end
      if (done || $realtime > deadline) begin
        break;
      end
      host_tick();
    end
    host_wait(200);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && rx_next[lane] != expected[lane]) begin
        fail($sformatf("lane %0d: %0d beats came back after the drain, expected %0d of the %0d sent by lane %0d", lane,
                       rx_next[lane] - rx_start[lane], expected[lane] - rx_start[lane], tx_sent[source_of[lane]] - rx_start[lane],
                       source_of[lane]));
      end
    end
  endtask

  task automatic check_dac_zero(logic [LANES-1:0] lanes, string when);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && dac_data[lane] !== 16'h0000) begin
        fail($sformatf("lane %0d sends %04h to its DAC %s", lane, dac_data[lane], when));
      end
    end
  endtask

  // loopback choices
  task automatic loop_pairs();
    for (int pair = 0; pair < LANES / 2; pair++) begin
      source_of[2 * pair + 1] = 2 * pair;
      shift_of[2 * pair + 1] = 1'b0;
      source_of[2 * pair] = 2 * pair + 1;
      shift_of[2 * pair] = 1'b1;
    end
  endtask

  task automatic loop_self(bit shift_odd);
    for (int lane = 0; lane < LANES; lane++) begin
      source_of[lane] = lane;
      shift_of[lane] = shift_odd && lane[0];
    end
  endtask

  task automatic set_channels(logic [2:0] first, logic [2:0] second, logic [2:0] third, logic [2:0] fourth);
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane % 4)
        0: channel_of[lane] = first;
        1: channel_of[lane] = second;
        2: channel_of[lane] = third;
        default: channel_of[lane] = fourth;
      endcase
    end
  endtask

  // power-up and register checks
  task automatic power_up();
    #0.05;
    fab_rst_n = 1'b0;
    phy_rst_n = 1'b0;
    #(40.0 + random_below(test_random, 1000) / 1000.0);
    phy_rst_n = 1'b1;
    #(2.0 + random_below(test_random, 1000) / 1000.0);
    fab_rst_n = 1'b1;
    host_tick();
    while (ahb_hreadyout !== 1'b1) begin
      host_tick();
    end
    ahb_expect(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic check_reset_values(logic [LANES-1:0] lanes);
    ahb_expect(REG_ID, ID_VALUE, "ID after reset");
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      ahb_expect(lane_reg(lane, LANE_CTRL), 32'h0, "LANE_CTRL after reset");
      ahb_expect(lane_reg(lane, TX_BITLOAD), BITLOAD_RESET, "TX_BITLOAD after reset");
      ahb_expect(lane_reg(lane, RX_BITLOAD), BITLOAD_RESET, "RX_BITLOAD after reset");
      ahb_expect(lane_reg(lane, TRAIN), TRAIN_RESET, "TRAIN after reset");
      ahb_expect(lane_reg(lane, LANE_STATUS), 32'h0, "LANE_STATUS after reset");
    end
    if (irq !== 1'b0) begin
      fail("irq is not low after reset");
    end
  endtask

  logic [31:0] train_setting;

  task automatic configure_all(logic [LANES-1:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        configure_lane(lane, tx_bitload[lane], rx_bitload[lane], train_setting);
      end
    end
  endtask

  // the DAC words after a lane is enabled or leaves reset at full rate: 0
  // once the reset has acted, then tx_train training symbols with markers -1,
  // +1 and so on and, where the lane's stream starts with its vector, the
  // vector's data symbols, which with an even count carry marker +1
  real load_start_ns = 0.0;
  real load_end_ns = 0.0;
  bit dac_check_armed = 0;
  bit dac_watch_long = 0;
  bit dac_watch_done = 0;
  int dac_start [LANES];
  int dac_watch [LANES];
  logic [15:0] dac_words [LANES][$];
  real dac_times [LANES][$];

  function automatic bit is_training(int lane, int first);
    bit plus;
    bit minus;
    plus = 1;
    minus = 1;
    for (int word = 0; word < SYMBOL_CYCLES; word++) begin
      if (dac_words[lane][first + word] !== training_plus[word][15:0]) begin
        plus = 0;
      end
      if (dac_words[lane][first + word] !== training_minus[word][15:0]) begin
        minus = 0;
      end
    end
    return plus || minus;
  endfunction

  task automatic check_dac_start(int lane, int train_count, bit with_data);
    int which;
    int symbols;
    int start;
    int settled;
    int leading;
    int needed;
    int watch;
    dac_watch[lane]++;
    watch = dac_watch[lane];
    dac_words[lane].delete();
    dac_times[lane].delete();
    which = lane_case[lane];
    symbols = (!with_data || which == CASE_NONE || train_count % 2 != 0) ? 0 : case_symbols[which];
    needed = 400 + SYMBOL_CYCLES * (train_count + symbols);
    dac_start[lane] = -1;
    while (dac_words[lane].size() < needed || (dac_watch_long && !dac_watch_done)) begin
      @(posedge pll_a);
      #0.2;
      // a later reset of the lane starts a watch of its own
      if (dac_watch[lane] != watch) begin
        return;
      end
      dac_words[lane].push_back(dac_data[lane]);
      dac_times[lane].push_back($realtime);
      if (dac_words[lane].size() != needed) begin
        continue;
      end
      start = -1;
      for (int index = 0; index < 400 && start < 0; index++) begin
        bit same;
        same = 1;
        for (int word = 0; word < SYMBOL_CYCLES; word++) begin
          if (dac_words[lane][index + word] !== training_minus[word][15:0]) begin
            same = 0;
          end
        end
        if (same) begin
          start = index;
        end
      end
      if (start < 0) begin
        fail($sformatf("lane %0d: no training symbol with marker -1 in the first 400 DAC words after its enable or reset", lane));
        continue;
      end
      dac_start[lane] = start;

      // a disabled lane's clock is stopped, so its DAC keeps the word it had
      // until the clock runs and the reset acts
      settled = 0;
      while (settled < start && dac_words[lane][settled] !== 16'h0000) begin
        settled++;
      end
      leading = 0;
      for (int index = settled; index < start; index++) begin
        if (dac_words[lane][index] !== 16'h0000) begin
          leading++;
        end
      end
      if (leading > 0) begin
        fail($sformatf("lane %0d sent %0d words other than 0 between its reset and its first training symbol", lane, leading));
      end
      for (int symbol = 0; symbol < train_count + symbols; symbol++) begin
        bit wrong;
        wrong = 0;
        for (int word = 0; word < SYMBOL_CYCLES && !wrong; word++) begin
          logic [15:0] expected;
          logic [15:0] found;
          if (symbol < train_count) begin
            expected = (symbol % 2 == 0) ? training_minus[word][15:0] : training_plus[word][15:0];
          end else begin
            expected = case_dac(which, SYMBOL_CYCLES * (symbol - train_count) + word);
          end
          found = dac_words[lane][start + SYMBOL_CYCLES * symbol + word];
          if (found !== expected) begin
            fail($sformatf("lane %0d: DAC word %0d of %s symbol %0d is %04h, the model gives %04h", lane, word,
                           (symbol < train_count) ? "training" : "data", (symbol < train_count) ? symbol : symbol - train_count,
                           found, expected));
            wrong = 1;
          end
        end
        if (wrong) begin
          break;
        end
      end
    end
  endtask

  // payload bits a lane cycle at the DAC port, from the data symbols among
  // the whole symbol periods of the load window
  function automatic real dac_rate(int lane);
    int periods;
    int data;
    if (dac_start[lane] < 0) begin
      return 0.0;
    end
    periods = 0;
    data = 0;
    for (int first = dac_start[lane]; first + SYMBOL_CYCLES <= dac_words[lane].size(); first += SYMBOL_CYCLES) begin
      if (dac_times[lane][first] < load_start_ns || dac_times[lane][first + SYMBOL_CYCLES - 1] > load_end_ns) begin
        continue;
      end
      periods++;
      if (!is_training(lane, first)) begin
        data++;
      end
    end
    if (periods < 32) begin
      fail($sformatf("lane %0d: only %0d symbol periods at the DAC in the load window", lane, periods));
      return 0.0;
    end
    return real'(data * payload_bits(tx_bitload[lane])) / real'(SYMBOL_CYCLES * periods);
  endfunction

  // watches the DAC of each lane in the mask, at full rate
  task automatic watch_dac(logic [LANES-1:0] lanes, bit with_data);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        fork
          automatic int checked = lane;
          check_dac_start(checked, int'(train_setting[7:0]), with_data);
        join_none
      end
    end
    #0;
  endtask

  task automatic use_vectors();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_case[lane] = CASE_NONE;
      for (int which = CASE_QAM64; which <= CASE_QPSK; which++) begin
        if (tx_bitload[lane] == case_bitload(which) && case_beat_count[which] > 0 && case_symbols[which] > 0) begin
          lane_case[lane] = which;
        end
      end
    end
    if (case_beat_count[CASE_QAM64] == 0 || case_symbols[CASE_QAM64] == 0 || training_minus[0][16]) begin
      fail("bench: the vectors in tests/cases could not be read");
    end
    dac_check_armed = 1;
  endtask

  // every lane sends the beats of a link case and receives the model's beats
  task automatic use_link(int which);
    logic [32:0] train;
    train = link_train[which - CASE_DISPERSIVE];
    if (case_beat_count[which] == 0 || case_symbols[which] == 0 || case_received_count[which] <= 0 || train[32]
        || training_minus[0][16]) begin
      fail("bench: the link vectors in tests/cases could not be read");
    end
    train_setting = train[31:0];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_case[lane] = which;
      tx_bitload[lane] = BITLOAD_RESET[23:0];
      rx_bitload[lane] = BITLOAD_RESET[23:0];
      tx_limit[lane] = case_beat_count[which];
    end
    dac_check_armed = 1;
  endtask

  // streams start again from their first beat, once no beat is in flight
  task automatic restart_streams();
    for (int lane = 0; lane < LANES; lane++) begin
      tx_sent[lane] = 0;
      tx_ticks[lane].delete();
      tx_times[lane].delete();
      rx_next[lane] = 0;
      rx_start[lane] = 0;
      rx_resync[lane] = 0;
      rx_wrong[lane] = 0;
    end
  endtask

  // brings the lanes up with traffic flowing both ways
  task automatic bring_up(logic [LANES-1:0] lanes, logic [31:0] control, int beats);
    configure_all(lanes);
    if (!control[1]) begin
      watch_dac(lanes, dac_check_armed);
    end
    dac_check_armed = 0;
    write_lanes(lanes, LANE_CTRL, control);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_allowed[lane] = lanes[lane];
    end
    tx_run = 1;
    wait_trained(lanes, control[1], 6000.0);
    wait_received(lanes, beats, 3000.0, "traffic after training");
  endtask

  // minimum reset lengths
  function automatic int lane_reset_cycles(real lane_period_ns);
    int cycles;
    cycles = int'($ceil(20.0 * lane_period_ns / fab_ns));
    return (cycles < 4) ? 4 : cycles;
  endfunction

  // counts the fab_clk edges after a release until the bus and the stream are ready
  task automatic check_fabric_release();
    int edge_count;
    bit bus_ready [5];
    bit stream_ready [5];
    for (edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge fab_clk);
      #0.1;
      bus_ready[edge_count] = (ahb_hreadyout === 1'b1);
      stream_ready[edge_count] = (s_axis_tready === 1'b1);
    end
    if (bus_ready[1] || bus_ready[2] || !bus_ready[3]) begin
      fail($sformatf("ahb_hreadyout after fab_rst_n rose: %0d %0d %0d at the first three fab_clk edges, expected 0 0 1",
                     bus_ready[1], bus_ready[2], bus_ready[3]));
    end
    if (stream_ready[1] || stream_ready[2] || !stream_ready[3]) begin
      fail($sformatf("s_axis_tready after fab_rst_n rose: %0d %0d %0d at the first three fab_clk edges, expected 0 0 1",
                     stream_ready[1], stream_ready[2], stream_ready[3]));
    end
  endtask

  task automatic random_delay_ticks(int most);
    host_wait(1 + random_below(test_random, most));
  endtask

  task automatic random_offset();
    #(random_below(test_random, 997) / 1000.0);
  endtask

  // fabric reset in mid-traffic, at its minimum length; a transfer and a
  // beat wait from the first cycle after it
  task automatic fabric_reset_pulse(int first_lane, logic [31:0] train_after);
    logic [31:0] data;
    longint taken;
    random_delay_ticks(40);
    random_offset();
    fab_rst_n = 1'b0;
    note_reset('1, 0, 0);
    tx_run = 0;
    s_axis_tvalid = 1'b0;
    tx_focus = first_lane;
    ahb_address(lane_reg(first_lane, TRAIN), 1'b1);
    #20.0;
    fab_rst_n = 1'b1;
    fork
      check_fabric_release();
    join_none
    taken = tx_total;
    last_tick_ns = $realtime;
    ahb_address_phase();
    ahb_idle();
    ahb_hwdata = train_after;
    ahb_data_phase(lane_reg(first_lane, TRAIN), 0, data);
    ahb_read(lane_reg(first_lane, TRAIN), data);
    if (data !== train_after) begin
      fail($sformatf("TRAIN written in the first cycle after fab_rst_n reads %08h, expected %08h", data, train_after));
    end
    host_wait(8);
    if (tx_total != taken + 1 || tx_last_lane != first_lane) begin
      fail($sformatf("%0d beats were taken after fab_rst_n with every lane disabled, expected the one for lane %0d", tx_total - taken,
                     first_lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_expect(lane_reg(lane, LANE_CTRL), 32'h0, "LANE_CTRL after fab_rst_n");
      ahb_expect(lane_reg(lane, LANE_STATUS), 32'h0, "LANE_STATUS after fab_rst_n");
    end
    check_dac_zero('1, "after fab_rst_n");
  endtask

  // phy reset in mid-traffic, at its minimum length
  task automatic phy_reset_pulse();
    logic [31:0] data;
    logic [31:0] pattern;
    random_delay_ticks(40);
    random_offset();
    phy_rst_n = 1'b0;
    note_reset('1, 8, 4);
    #30.0;
    phy_rst_n = 1'b1;
    watch_dac('1, 1'b0);
    pattern = 32'(random_below(test_random, 65536));
    last_tick_ns = $realtime;
    ahb_write(REG_IRQ_ENABLE, pattern);
    ahb_read(REG_IRQ_ENABLE, data);
    if (data !== pattern) begin
      fail($sformatf("IRQ_ENABLE written in the first cycle after phy_rst_n reads %08h, expected %08h", data, pattern));
    end
    check_dac_zero('1, "right after phy_rst_n");
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_expect(lane_reg(lane, LANE_CTRL), CTRL_ENABLE, "LANE_CTRL after phy_rst_n");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF);
  endtask

  // LANE_CTRL.reset of one lane in mid-traffic, at its minimum length
  task automatic lane_reset_pulse(int lane, logic [31:0] control);
    logic [31:0] data;
    logic [31:0] status;
    int cycles;
    real cleared_ns;
    real ready_ns;
    cycles = lane_reset_cycles(lane_ns[lane]);
    random_delay_ticks(60);
    ahb_write(lane_reg(lane, LANE_CTRL), control | CTRL_RESET);
    note_reset(LANES'(1) << lane, 8, 4);
    host_wait(cycles - 2);
    tx_run = 0;
    ahb_write(lane_reg(lane, LANE_CTRL), control);
    if (!control[1]) begin
      watch_dac(LANES'(1) << lane, 1'b0);
    end
    cleared_ns = $realtime - 0.1;
    tx_focus = lane;
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0100 << lane);
    ahb_read(REG_IRQ_ENABLE, data);
    if (data !== (32'h0000_0100 << lane)) begin
      fail($sformatf("IRQ_ENABLE written in the first cycle after LANE_CTRL.reset reads %08h", data));
    end
    ready_ns = -1.0;
    for (int poll = 0; poll < 40; poll++) begin
      real asked_ns;
      asked_ns = $realtime + fab_ns;
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      if (status & STATUS_READY) begin
        ready_ns = asked_ns - cleared_ns;
        break;
      end
    end
    if (ready_ns < 0.0) begin
      fail($sformatf("lane %0d is not ready 40 reads after LANE_CTRL.reset was cleared", lane));
    end else if (ready_ns < 22.0 * lane_ns[lane] + (RELEASE_CYCLES - 1) * fab_ns
                 || ready_ns > 22.0 * lane_ns[lane] + (RELEASE_CYCLES + 8) * fab_ns) begin
      fail($sformatf("lane %0d was ready %0.1f ns after LANE_CTRL.reset was cleared, expected about %0.1f", lane, ready_ns,
                     22.0 * lane_ns[lane] + (RELEASE_CYCLES + 2) * fab_ns));
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    tx_run = 1;
  endtask

  function automatic int beats_since(real times [$], real start_ns);
    int count;
    count = 0;
    for (int index = times.size() - 1; index >= 0 && times[index] >= start_ns; index--) begin
      count++;
    end
    return count;
  endfunction


  // payload bits a lane cycle over whole symbol periods, from the port times
  // of a 64-QAM lane's beats; both ends of the window are averaged over 9
  // beats, the 8 symbols after which the pattern repeats, so that the
  // arbiter's wait does not move them
  function automatic real symbol_rate(real times [$], int bits, string what);
    int first;
    int beats;
    int periods;
    real elapsed;
    beats = 72;
    if (bits != 72) begin
      fail($sformatf("%s: the rate is measured on 64-QAM lanes only", what));
      return 0.0;
    end
    first = -1;
    for (int index = 0; index < times.size(); index++) begin
      if (times[index] >= load_start_ns) begin
        first = index;
        break;
      end
    end
    if (first < 0 || first + beats + 9 > times.size()) begin
      fail($sformatf("%s: fewer than %0d beats in the load window", what, beats + 9));
      return 0.0;
    end
    elapsed = 0.0;
    for (int step = 0; step < 9; step++) begin
      elapsed += (times[first + beats + step] - times[first + step]) / 9.0;
    end
    periods = $rtoi(elapsed / (SYMBOL_CYCLES * pll_a_ns) + 0.5);
    if (periods < 1) begin
      return 0.0;
    end
    return (64.0 * beats) / (SYMBOL_CYCLES * periods);
  endfunction

  // tests
  task automatic test_workload();
    real lowest;
    real rate;
    logic [31:0] data;
    loop_pairs();
    set_channels(CHANNEL_INVERT, CHANNEL_PLAIN, CHANNEL_INVERT_DOWN, CHANNEL_DOWN);
    train_setting = train_word(48, 8, 8, 4);
    use_vectors();
    dac_watch_long = 1;
    power_up();
    check_reset_values('1);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_FF00);
    bring_up('1, CTRL_ENABLE, 24);
    if (irq !== 1'b1) begin
      fail("irq is not high once the lanes are trained");
    end
    ahb_expect(REG_IRQ_STATUS, 32'h0000_FF00, "IRQ_STATUS once every lane is trained");
    ahb_write(REG_IRQ_STATUS, 32'h0000_FF00);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after it was cleared");
    host_wait(2);
    if (irq !== 1'b0) begin
      fail("irq is still high after IRQ_STATUS was cleared");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    load_start_ns = $realtime;
    wait_received('1, 80, 4000.0, "traffic in the load window");
    load_end_ns = $realtime;
    host_wait(40);
    dac_watch_done = 1;
    lowest = 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      rate = symbol_rate(rx_times[lane], payload_bits(rx_bitload[lane]), $sformatf("lane %0d receive", lane));
      $display("lane %0d receives %0.4f bits a lane cycle at m_axis", lane, rate);
      lowest = (rate < lowest) ? rate : lowest;
      rate = dac_rate(lane);
      $display("lane %0d sends %0.4f bits a lane cycle at its DAC", lane, rate);
      lowest = (rate < lowest) ? rate : lowest;
    end
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    $display("FIGURE lane_bits_per_cycle %0.4f", lowest);

    drain_and_check('1, 3000.0);

    write_lanes('1, LANE_CTRL, 32'h0);
    host_wait(100);
    check_dac_zero('1, "while disabled");
    wait_status('1, STATUS_READY, 32'h0, 200.0, "disabled");
    begin
      longint received_before;
      received_before = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        received_before += rx_count[lane];
      end
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      #2000.0;
      host_tick();
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      for (int lane = 0; lane < LANES; lane++) begin
        received_before -= rx_count[lane];
      end
      if (received_before != 0) begin
        fail("beats arrived while every lane was disabled");
      end
    end
    check_dac_zero('1, "at the end of the idle window");
    ahb_read(REG_ID, data);
  endtask

  task automatic test_reduced();
    logic [23:0] load;
    loop_self(1'b0);
    set_channels(CHANNEL_PLAIN, CHANNEL_DOWN, CHANNEL_INVERT, CHANNEL_INVERT_DOWN);
    train_setting = train_word(48, 8, 8, 4);
    for (int lane = 0; lane < LANES; lane++) begin
      do begin
        for (int slot = 0; slot < 12; slot++) begin
          load[2*slot +: 2] = 2'(random_below(test_random, 4));
        end
      end while (payload_bits(load) < 2);
      if (lane == 0) begin
        load = 24'h000001;
      end else if (lane == 1) begin
        load = 24'h555555;
      end else if (lane == 2) begin
        load = 24'hAAAAAA;
      end else if (lane == 3) begin
        load = 24'hE4E4E4;
      end
      tx_bitload[lane] = load;
      rx_bitload[lane] = load;
    end
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      longint beats;
      beats = (64 * payload_bits(tx_bitload[lane])) / 64;
      tx_limit[lane] = (beats < 2) ? 2 : beats;
    end
    tx_gap_percent = 30;
    rx_stall_percent = 4;
    rx_stall_longest = 40;
    bring_up('1, CTRL_ENABLE | CTRL_RATE, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      while (tx_sent[lane] < tx_limit[lane] && $realtime < 12000.0) begin
        host_tick();
      end
    end
    wait_status('1, STATUS_RATE | STATUS_BUSY, STATUS_RATE, 100.0, "reduced rate in LANE_STATUS");
    drain_and_check('1, 4000.0);
  endtask

  task automatic test_switch();
    logic [31:0] status;
    bit seen_reduced;
    int order [LANES];
    loop_self(1'b0);
    set_channels(CHANNEL_DOWN, CHANNEL_INVERT, CHANNEL_PLAIN, CHANNEL_INVERT_DOWN);
    train_setting = train_word(40, 8, 8, 4);
    tx_bitload[2] = case_bitload(CASE_MIXED);
    rx_bitload[2] = case_bitload(CASE_MIXED);
    tx_bitload[5] = case_bitload(CASE_QPSK);
    rx_bitload[5] = case_bitload(CASE_QPSK);
    use_vectors();
    power_up();
    ahb_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    bring_up('1, CTRL_ENABLE, 12);
    if (irq !== 1'b0) begin
      fail("irq is high before any rate switch");
    end
    ahb_write(REG_IRQ_STATUS, 32'h0000_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    for (int lane = LANES - 1; lane > 0; lane--) begin
      int other;
      int kept;
      other = random_below(test_random, lane + 1);
      kept = order[lane];
      order[lane] = order[other];
      order[other] = kept;
    end

    $display("switching every lane to the reduced rate at %0.1f ns", $realtime);
    for (int step = 0; step < LANES; step++) begin
      ahb_write(lane_reg(order[step], LANE_CTRL), CTRL_ENABLE | CTRL_RATE);
      random_delay_ticks(30);
    end
    ahb_write(lane_reg(3, LANE_CTRL), CTRL_ENABLE);
    wait_status(8'h08, STATUS_BUSY, STATUS_BUSY, 200.0, "busy during the switch");
    seen_reduced = 0;
    for (int poll = 0; poll < 4000 && !seen_reduced; poll++) begin
      ahb_read(lane_reg(3, LANE_STATUS), status);
      seen_reduced = (status & STATUS_RATE) != 0;
    end
    if (!seen_reduced) begin
      fail("lane 3 never reached the reduced rate before switching back");
    end
    wait_trained(8'hF7, 1'b1, 6000.0);
    wait_trained(8'h08, 1'b0, 6000.0);
    if (irq !== 1'b1) begin
      fail("irq is not high after the switches");
    end
    ahb_expect(REG_IRQ_STATUS, 32'h0000_FFFF, "IRQ_STATUS after the switches and the training behind them");
    ahb_write(REG_IRQ_STATUS, 32'h0000_FFFF);
    host_wait(2);
    if (irq !== 1'b0) begin
      fail("irq is still high after IRQ_STATUS was cleared");
    end
    wait_received('1, 16, 4000.0, "traffic after the switch to the reduced rate");

    $display("switching back to full rate at %0.1f ns", $realtime);
    for (int step = 0; step < LANES; step++) begin
      if (order[step] != 3) begin
        ahb_write(lane_reg(order[step], LANE_CTRL), CTRL_ENABLE);
      end
      random_delay_ticks(30);
    end
    wait_trained('1, 1'b0, 6000.0);
    ahb_expect(REG_IRQ_STATUS, 32'h0000_F7F7, "IRQ_STATUS after the switches back");
    wait_received('1, 16, 4000.0, "traffic after the switch back to full rate");
    drain_and_check('1, 3000.0);
  endtask

  // every lane through the model's link cases: the dispersive channel at the
  // reset TRAIN value, where the equalizer is still converging when data
  // arrives, and the plain channel with mu_shift 0, where the coefficients
  // saturate; each received beat must be the model's, errors included
  task automatic test_equalizer();
    loop_self(1'b0);
    set_channels(CHANNEL_DISPERSIVE, CHANNEL_DISPERSIVE, CHANNEL_DISPERSIVE, CHANNEL_DISPERSIVE);
    use_link(CASE_DISPERSIVE);
    power_up();
    bring_up('1, CTRL_ENABLE, 4);
    wait_sent('1, 3000.0);
    drain_and_check('1, 3000.0);
    $display("dispersive link: %0d beats a lane compared with the model's", case_received_count[CASE_DISPERSIVE]);

    write_lanes('1, LANE_CTRL, 32'h0);
    host_wait(100);
    check_dac_zero('1, "while disabled");
    restart_streams();
    set_channels(CHANNEL_PLAIN, CHANNEL_PLAIN, CHANNEL_PLAIN, CHANNEL_PLAIN);
    use_link(CASE_DIVERGENT);
    bring_up('1, CTRL_ENABLE, 4);
    wait_sent('1, 3000.0);
    drain_and_check('1, 3000.0);
    $display("divergent link: %0d beats a lane compared with the model's", case_received_count[CASE_DIVERGENT]);
  endtask

  task automatic test_fab_reset();
    ahb_strict = 1;
    loop_pairs();
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    train_setting = train_word(48, 8, 8, 4);
    use_vectors();
    power_up();
    bring_up('1, CTRL_ENABLE, 12);
    for (int round = 0; round < 2; round++) begin
      int lane;
      lane = random_below(test_random, LANES);
      fabric_reset_pulse(lane, train_setting);
      for (int other = 0; other < LANES; other++) begin
        tx_bitload[other] = BITLOAD_RESET[23:0];
        rx_bitload[other] = BITLOAD_RESET[23:0];
      end
      bring_up('1, CTRL_ENABLE, 12);
    end
    drain_and_check('1, 3000.0);
  endtask

  // the far end sends training while one receiver restarts alone
  task automatic receive_restart(int lane);
    int far;
    bit dropped;
    logic [31:0] status;
    far = source_of[lane];
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE | CTRL_TX_TRAIN);
    host_wait(int'(8.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    ahb_write(lane_reg(lane, LANE_CMD), 32'h1);
    dropped = 0;
    for (int poll = 0; poll < 100 && !dropped; poll++) begin
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      dropped = (status & (STATUS_LOCKED | STATUS_TRAINED)) == 0;
    end
    if (!dropped) begin
      fail($sformatf("lane %0d kept rx_locked or rx_trained after LANE_CMD", lane));
    end
    ahb_expect(lane_reg(far, LANE_STATUS), STATUS_READY | STATUS_LOCKED | STATUS_TRAINED, "the far lane during the restart");
    wait_trained(LANES'(1) << lane, 1'b0, 3000.0);
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE);
  endtask

  task automatic test_phy_reset();
    int lane;
    loop_pairs();
    set_channels(CHANNEL_INVERT_DOWN, CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN);
    train_setting = train_word(48, 8, 8, 4);
    use_vectors();
    power_up();
    bring_up('1, CTRL_ENABLE, 12);
    for (int round = 0; round < 2; round++) begin
      phy_reset_pulse();
      wait_trained('1, 1'b0, 6000.0);
      wait_received('1, 12, 3000.0, "traffic after phy_rst_n");
    end
    lane = random_below(test_random, LANES);
    receive_restart(lane);
    wait_received('1, 12, 3000.0, "traffic after a receive restart");
    drain_and_check('1, 3000.0);
  endtask

  task automatic test_lane_reset();
    loop_self(1'b1);
    set_channels(CHANNEL_INVERT, CHANNEL_INVERT_DOWN, CHANNEL_PLAIN, CHANNEL_DOWN);
    train_setting = train_word(48, 8, 8, 4);
    use_vectors();
    power_up();
    bring_up('1, CTRL_ENABLE, 12);
    for (int round = 0; round < 3; round++) begin
      int lane;
      lane = random_below(test_random, LANES);
      lane_reset_pulse(lane, CTRL_ENABLE);
      wait_trained(LANES'(1) << lane, 1'b0, 6000.0);
      wait_received('1, 8, 3000.0, "traffic after LANE_CTRL.reset");
    end
    drain_and_check('1, 3000.0);
  endtask

  task automatic test_all_resets();
    logic [LANES-1:0] chosen;
    logic [31:0] data;
    real phy_low_ns;
    real fab_low_ns;
    int cycles;
    loop_self(1'b1);
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT_DOWN, CHANNEL_DOWN, CHANNEL_INVERT);
    train_setting = train_word(48, 8, 8, 4);
    use_vectors();
    power_up();
    bring_up('1, CTRL_ENABLE, 12);

    // LANE_CTRL.reset on some lanes together with phy_rst_n
    chosen = LANES'(random_below(test_random, 255) + 1);
    cycles = lane_reset_cycles(pll_a_ns);
    random_delay_ticks(40);
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) begin
        ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | CTRL_RESET);
        note_reset(LANES'(1) << lane, 8, 4);
      end
    end
    random_offset();
    phy_rst_n = 1'b0;
    note_reset('1, 8, 4);
    #30.0;
    phy_rst_n = 1'b1;
    watch_dac('1, 1'b0);
    last_tick_ns = $realtime;
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0055);
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0055, "IRQ_ENABLE written in the first cycle after phy_rst_n");
    host_wait(cycles);
    write_lanes(chosen, LANE_CTRL, CTRL_ENABLE);
    tx_focus = random_below(test_random, LANES);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written in the first cycle after LANE_CTRL.reset");
    ahb_write(REG_IRQ_STATUS, 32'hFFFF);
    wait_trained('1, 1'b0, 6000.0);
    wait_received('1, 12, 3000.0, "traffic after LANE_CTRL.reset and phy_rst_n");

    // phy_rst_n and fab_rst_n overlapping, each released at its minimum
    phy_low_ns = 30.0;
    fab_low_ns = 20.0;
    random_delay_ticks(40);
    random_offset();
    tx_focus = random_below(test_random, LANES);
    phy_rst_n = 1'b0;
    note_reset('1, 8, 4);
    #(random_below(test_random, 20000) / 1000.0);
    fab_rst_n = 1'b0;
    note_reset('1, 0, 0);
    fork
      begin
        #(fab_low_ns);
        fab_rst_n = 1'b1;
        fork
          check_fabric_release();
        join_none
      end
      begin
        wait (!phy_rst_n);
        #(phy_low_ns - 0.001);
        phy_rst_n = 1'b1;
      end
    join_none
    #0.5;
    ahb_write(lane_reg(0, TRAIN), train_setting);
    ahb_read(lane_reg(0, TRAIN), data);
    if (data !== train_setting) begin
      fail($sformatf("TRAIN written while the resets ended reads %08h", data));
    end
    wait (phy_rst_n && fab_rst_n);
    host_tick();
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0003);
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE written in the first cycle after both resets");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_bitload[lane] = BITLOAD_RESET[23:0];
      rx_bitload[lane] = BITLOAD_RESET[23:0];
    end
    bring_up('1, CTRL_ENABLE, 12);
    drain_and_check('1, 3000.0);
  endtask

  task automatic test_lane_held();
    int held;
    int stopped;
    logic [31:0] status;
    loop_self(1'b1);
    set_channels(CHANNEL_INVERT_DOWN, CHANNEL_INVERT, CHANNEL_PLAIN, CHANNEL_DOWN);
    train_setting = train_word(48, 8, 8, 4);
    use_vectors();
    power_up();
    bring_up('1, CTRL_ENABLE, 12);
    held = random_below(test_random, LANES);
    stopped = (held + 1 + random_below(test_random, LANES - 1)) % LANES;

    // one lane held in reset and one disabled, while the others carry traffic
    tx_allowed[held] = 0;
    tx_allowed[stopped] = 0;
    host_wait(4);
    while (s_axis_tvalid && (int'(s_axis_tdest) == held || int'(s_axis_tdest) == stopped)) begin
      host_tick();
    end
    host_wait(40);
    ahb_write(lane_reg(held, LANE_CTRL), CTRL_ENABLE | CTRL_RESET);
    note_reset(LANES'(1) << held, 8, 4);
    ahb_write(lane_reg(stopped, LANE_CTRL), 32'h0);
    note_reset(LANES'(1) << stopped, 8, 4);
    host_wait(40);
    for (int window = 0; window < 3; window++) begin
      wait_received('1 & ~(LANES'(1) << held) & ~(LANES'(1) << stopped), 12, 3000.0, "traffic beside a lane in reset");
      check_dac_zero((LANES'(1) << held) | (LANES'(1) << stopped), "in reset");
      ahb_read(lane_reg(held, LANE_STATUS), status);
      if (status & STATUS_READY) begin
        fail($sformatf("lane %0d reports ready while LANE_CTRL.reset is set", held));
      end
      ahb_read(lane_reg(stopped, LANE_STATUS), status);
      if (status & STATUS_READY) begin
        fail($sformatf("lane %0d reports ready while disabled", stopped));
      end
    end
    if (!rx_resync[held] || !rx_resync[stopped]) begin
      fail($sformatf("lane %0d or %0d stored new data while held", held, stopped));
    end

    ahb_write(lane_reg(held, LANE_CTRL), CTRL_ENABLE);
    watch_dac(LANES'(1) << held, 1'b0);
    tx_allowed[held] = 1;
    tx_focus = held;
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0001);
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0001, "IRQ_ENABLE written in the first cycle after LANE_CTRL.reset");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(lane_reg(stopped, LANE_CTRL), CTRL_ENABLE);
    watch_dac(LANES'(1) << stopped, 1'b0);
    tx_allowed[stopped] = 1;
    wait_trained((LANES'(1) << held) | (LANES'(1) << stopped), 1'b0, 6000.0);
    wait_received('1, 12, 3000.0, "traffic after the lanes returned");
    drain_and_check('1, 3000.0);
  endtask

  task automatic enter_test_mode(bit enter);
    @(negedge fab_clk);
    #0.05;
    if (scan_clk !== 1'b0) begin
      fail("bench: scan_clk is high while test_mode changes");
    end
    test_mode = enter;
    #(4.0 * pll_b_ns + 0.5);
  endtask

  task automatic test_test_mode();
    loop_self(1'b0);
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_INVERT_DOWN, CHANNEL_DOWN);
    train_setting = train_word(48, 8, 8, 4);
    tx_bitload[1] = case_bitload(CASE_QPSK);
    rx_bitload[1] = case_bitload(CASE_QPSK);
    tx_bitload[2] = case_bitload(CASE_MIXED);
    rx_bitload[2] = case_bitload(CASE_MIXED);
    tx_bitload[6] = case_bitload(CASE_MIXED);
    rx_bitload[6] = case_bitload(CASE_MIXED);
    use_vectors();
    power_up();

    // stalls long enough that a demapper holds a beat while the words of the
    // next one queue behind it
    rx_stall_percent = 2;
    rx_stall_longest = 60;
    bring_up('1, CTRL_ENABLE, 12);
    wait_received('1, 24, 4000.0, "traffic while the receive stream stalls");
    drain_and_check('1, 3000.0);

    enter_test_mode(1'b1);
    scan_running = 1;
    #(64.0 * scan_ns);
    scan_running = 0;
    #(scan_ns);
    enter_test_mode(1'b0);

    // fabric state is not kept across test mode, so the fabric is reset
    host_tick();
    fab_rst_n = 1'b0;
    note_reset('1, 0, 0);
    #20.0;
    fab_rst_n = 1'b1;
    host_tick();
    while (ahb_hreadyout !== 1'b1) begin
      host_tick();
    end
    check_reset_values('1);
    bring_up('1, CTRL_ENABLE, 16);
    drain_and_check('1, 3000.0);
  endtask

  // a burst to an idle lane runs at one beat a cycle for its first 22 beats
  // and then slows to the lane's own rate
  task automatic burst(int lane, int beats, string when);
    longint first;
    longint start_tick;
    longint line_rate;
    first = tx_sent[lane];
    tx_limit[lane] = first + beats;
    tx_run = 1;
    while (tx_sent[lane] < first + beats) begin
      host_tick();
    end
    tx_run = 0;
    start_tick = tx_ticks[lane][first];
    line_rate = 1;
    while (line_rate < beats && tx_ticks[lane][first + line_rate] - start_tick == line_rate) begin
      line_rate++;
    end
    $display("a burst of %0d beats to lane %0d %s ran at one beat a cycle for %0d beats", beats, lane, when, line_rate);
    if (line_rate < 22 && line_rate < beats) begin
      fail($sformatf("a burst to lane %0d %s ran at one beat a cycle for only %0d beats, expected 22", lane, when, line_rate));
    end
    if (line_rate == beats && beats > 40) begin
      fail($sformatf("a burst of %0d beats to lane %0d %s never slowed down", beats, lane, when));
    end
  endtask

  task automatic test_burst();
    int lane;
    loop_self(1'b0);
    set_channels(CHANNEL_PLAIN, CHANNEL_PLAIN, CHANNEL_PLAIN, CHANNEL_PLAIN);
    train_setting = train_word(48, 8, 8, 4);
    use_vectors();
    lane = random_below(test_random, LANES);
    power_up();
    configure_all(LANES'(1) << lane);
    ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE);
    wait_trained(LANES'(1) << lane, 1'b0, 6000.0);
    tx_allowed[lane] = 1;
    burst(lane, 22, "after training");
    drain_and_check(LANES'(1) << lane, 3000.0);
    host_wait(200);
    burst(lane, 64, "once it had drained");
    drain_and_check(LANES'(1) << lane, 3000.0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_data;
    ahb_strict = 1;
    power_up();
    check_reset_values('1);

    // unused addresses read 0 and ignore writes
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_expect(12'h00C, 32'h0, "unused address 00C");
    ahb_write(12'h0FC, 32'h1234_5678);
    ahb_expect(12'h0FC, 32'h0, "unused address 0FC");
    ahb_write(12'h118, 32'h1);
    ahb_expect(12'h118, 32'h0, "unused address 118");
    ahb_write(12'h200, 32'h5A5A_5A5A);
    ahb_expect(12'h200, 32'h0, "unused address 200");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(lane_reg(2, LANE_STATUS), 32'h1F);
    ahb_expect(lane_reg(2, LANE_STATUS), 32'h0, "LANE_STATUS after a write");

    // read-write fields, with a read in the data phase of a write
    for (int lane = 0; lane < LANES; lane++) begin
      logic [23:0] pattern;
      pattern = 24'(draw(test_random));
      ahb_write_read(lane_reg(lane, TX_BITLOAD), {8'h00, pattern}, old_data);
      if (old_data !== BITLOAD_RESET) begin
        fail($sformatf("a read in the data phase of a write to TX_BITLOAD %0d gave %08h, not the old value", lane, old_data));
      end
      ahb_expect(lane_reg(lane, TX_BITLOAD), {8'h00, pattern}, "TX_BITLOAD");
      ahb_write(lane_reg(lane, RX_BITLOAD), {8'h00, ~pattern});
      ahb_expect(lane_reg(lane, RX_BITLOAD), {8'h00, ~pattern}, "RX_BITLOAD");
      ahb_write(lane_reg(lane, TRAIN), {8'h00, pattern ^ 24'h5A5A5A});
      ahb_expect(lane_reg(lane, TRAIN), {8'h00, pattern ^ 24'h5A5A5A}, "TRAIN");
    end
    ahb_write(lane_reg(5, LANE_CTRL), CTRL_RESET | CTRL_TX_TRAIN | CTRL_RATE);
    ahb_expect(lane_reg(5, LANE_CTRL), CTRL_RESET | CTRL_TX_TRAIN | CTRL_RATE, "LANE_CTRL");
    ahb_write(lane_reg(5, LANE_CTRL), 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_FFFF, "IRQ_ENABLE");
    if (irq !== 1'b0) begin
      fail("irq is high with no event");
    end

    // fab_rst_n from random points, with a transfer held through it
    for (int round = 0; round < 3; round++) begin
      logic [31:0] pattern;
      pattern = {8'h00, 24'(draw(test_random))};
      random_delay_ticks(20);
      random_offset();
      fab_rst_n = 1'b0;
      #(5.0 + random_below(test_random, 5000) / 1000.0);
      if (ahb_hreadyout !== 1'b0) begin
        fail("ahb_hreadyout is high in fabric reset");
      end
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is high in fabric reset");
      end
      if (round == 0) begin
        #(15.0 - 0.001);
        ahb_address(lane_reg(round, TRAIN), 1'b1);
        #0.001;
        fab_rst_n = 1'b1;
        fork
          check_fabric_release();
        join_none
        last_tick_ns = $realtime;
        ahb_address_phase();
        ahb_idle();
        ahb_hwdata = pattern;
        ahb_data_phase(lane_reg(round, TRAIN), 0, data);
      end else begin
        #(15.0);
        fab_rst_n = 1'b1;
        fork
          check_fabric_release();
        join_none
        ahb_write(lane_reg(round, TRAIN), pattern);
      end
      ahb_read(lane_reg(round, TRAIN), data);
      if (data !== pattern) begin
        fail($sformatf("TRAIN written in the first cycle after fab_rst_n reads %08h, expected %08h", data, pattern));
      end
      ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after fab_rst_n");
      ahb_expect(lane_reg((round + 1) % LANES, TRAIN), TRAIN_RESET, "TRAIN of another lane after fab_rst_n");
    end
  endtask

  // main sequence
  initial begin
    wait (settings_ready);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ns[lane] = pll_a_ns;
    end
    #0.01;
    case (test_name)
      "workload": test_workload();
      "reduced": begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_ns[lane] = pll_b_ns;
        end
        test_reduced();
      end
      "switch": test_switch();
      "fab_reset": test_fab_reset();
      "phy_reset": test_phy_reset();
      "lane_reset": test_lane_reset();
      "all_resets": test_all_resets();
      "lane_held": test_lane_held();
      "test_mode": test_test_mode();
      "burst": test_burst();
      "registers": test_registers();
      "equalizer": test_equalizer();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    host_wait(4);
    if (ahb_wait_phases > 1) begin
      $display("%0d AHB data phases had other wait states than expected", ahb_wait_phases);
    end
    if (errors == 0) begin
      $display("test %s ended at %0.1f ns with %0d notes", test_name, $realtime, notes);
      $display("BENCH PASS");
    end else begin
      $display("test %s ended at %0.1f ns with %0d errors", test_name, $realtime, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
