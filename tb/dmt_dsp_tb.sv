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
  real watchdog_end_ns = 40000.0;
  string test_now = "";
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
  wire phy_rate [LANES];
  logic phy_rate_ack [LANES];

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

  // PHY of each lane: its converters follow phy_rate_N and acknowledge it
  // after phy_delay_ns, and they cannot follow a request for pll_b while
  // pll_b is stopped
  real phy_delay_ns [LANES];
  real phy_spread_ns [LANES];
  longint unsigned phy_random = 4;
  bit pll_b_stopped = 0;
  bit phy_checked = 0;
  logic phy_request [LANES];
  real phy_request_ns [LANES];
  real phy_ack_ns [LANES];
  int phy_changes [LANES];
  real phy_reset_ns = -1.0e9;
  real test_mode_end_ns = -1.0e9;
  logic converter_select [LANES];
  logic converter_clock [LANES];

  // DAC words as the PHY samples them, 0.2 ns after its converter clock,
  // and the extra samples that a test adds at the DAC of a lane
  logic [15:0] dac_word [LANES];
  longint dac_count [LANES];
  // one event for every lane's sample, since the simulator does not wake a
  // wait on an element of dac_count picked by a task argument
  event dac_sampled;
  logic [15:0] loop_extra [LANES];
  longint inject_from [LANES];
  logic [7:0] inject_samples [LANES][SYMBOL_SAMPLES];

  longint inject_tick [LANES];

  // every DAC word of a lane while a test records them
  bit raw_on [LANES];
  longint raw_first [LANES];
  logic [15:0] raw_words [LANES][$];
  real raw_times [LANES][$];

  // a test may spread each acknowledge over phy_spread_ns beyond the delay
  function automatic real phy_wait_ns(int lane);
    if (phy_spread_ns[lane] <= 0.0) begin
      return phy_delay_ns[lane];
    end
    return phy_delay_ns[lane] + random_below(phy_random, int'(phy_spread_ns[lane] * 1000.0) + 1) / 1000.0;
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // the request may change only once its acknowledge has been through two
  // fab_clk stages, except when phy_rst_n clears it or scan has shifted it
  function automatic bit request_exempt();
    return !phy_checked || !phy_rst_n || $realtime < phy_reset_ns + 4.0 * fab_ns || test_mode
           || $realtime < test_mode_end_ns + 8.0 * fab_ns;
  endfunction

  always @(negedge phy_rst_n) begin
    phy_reset_ns = $realtime;
    if (phy_checked) begin
      fork
        begin
          #(3.0 * fab_ns + 0.2);
          for (int lane = 0; lane < LANES; lane++) begin
            if (phy_rate[lane] !== 1'b0 && !phy_rst_n) begin
              fail($sformatf("phy_rate_%0d is %b 3 fab_clk cycles after phy_rst_n fell", lane, phy_rate[lane]));
            end
          end
        end
      join_none
    end
  end

  always @(negedge test_mode) begin
    test_mode_end_ns = $realtime;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_phy
    initial begin
      phy_rate_ack[lane] = 1'b0;
      phy_request[lane] = 1'b0;
      phy_request_ns[lane] = 0.0;
      phy_ack_ns[lane] = 0.0;
      phy_changes[lane] = 0;
      phy_delay_ns[lane] = 20.0 + 3.0 * lane;
      phy_spread_ns[lane] = 0.0;
      wait (settings_ready);
      forever begin
        logic wanted;
        wait (known(phy_rate[lane]) && phy_rate[lane] !== phy_rate_ack[lane]);
        wanted = phy_rate[lane];
        #(phy_wait_ns(lane) + 0.37);
        while (wanted === 1'b1 && pll_b_stopped) begin
          wait (!pll_b_stopped);
          #(phy_delay_ns[lane] + 0.37);
        end
        if (phy_rate[lane] === wanted) begin
          phy_rate_ack[lane] = wanted;
          phy_ack_ns[lane] = $realtime;
        end
      end
    end

    always @(phy_rate[lane]) begin
      if (known(phy_rate[lane]) && phy_rate[lane] !== phy_request[lane]) begin
        if (!request_exempt() && phy_rate_ack[lane] !== phy_request[lane]) begin
          fail($sformatf("phy_rate_%0d changed to %b while phy_rate_ack_%0d was %b, before the acknowledge of the request before it",
                         lane, phy_rate[lane], lane, phy_rate_ack[lane]));
        end else if (!request_exempt() && $realtime - phy_ack_ns[lane] < 1.5 * fab_ns) begin
          fail($sformatf("phy_rate_%0d changed %0.3f ns after its acknowledge, before two synchronizer stages", lane,
                         $realtime - phy_ack_ns[lane]));
        end
        if (!phy_rst_n && phy_checked && phy_rate[lane] === 1'b1) begin
          fail($sformatf("phy_rate_%0d rose while phy_rst_n was low", lane));
        end
        phy_request[lane] = phy_rate[lane];
        phy_request_ns[lane] = $realtime;
        phy_changes[lane]++;
      end
    end

    // the converters change clock while both PLLs are low
    initial begin
      converter_select[lane] = 1'b0;
      forever begin
        wait (phy_rate_ack[lane] !== converter_select[lane]);
        wait (!pll_a && !pll_b);
        converter_select[lane] = phy_rate_ack[lane];
      end
    end

    always @* begin
      converter_clock[lane] = converter_select[lane] ? pll_b : pll_a;
    end

    initial begin
      dac_count[lane] = 0;
      dac_word[lane] = '0;
      loop_extra[lane] = '0;
      inject_from[lane] = -1;
      raw_on[lane] = 0;
    end

    always @(posedge converter_clock[lane]) begin
      longint next;
      #0.2;
      dac_word[lane] = dac_data[lane];
      dac_count[lane]++;
      if (raw_on[lane]) begin
        if (raw_words[lane].size() == 0) begin
          raw_first[lane] = dac_count[lane];
        end
        raw_words[lane].push_back(dac_data[lane]);
        raw_times[lane].push_back($realtime);
      end
      ->dac_sampled;
      #0.1;
      if (dac_count[lane] == inject_from[lane]) begin
        inject_tick[lane] = host_ticks;
      end
      next = dac_count[lane] + 1 - inject_from[lane];
      if (inject_from[lane] >= 0 && next >= 0 && next < SYMBOL_CYCLES) begin
        loop_extra[lane] = {inject_samples[lane][2 * next + 1], inject_samples[lane][2 * next]};
      end else begin
        loop_extra[lane] = '0;
      end
    end
  end

  // loopback
  int source_of [LANES];
  logic shift_of [LANES];
  int delay_of [LANES];
  logic [2:0] channel_of [LANES];
  int loop_delay [LANES];
  wire [15:0] loop_in [LANES];
  wire [15:0] loop_add [LANES];
  wire loop_clock [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_loop
    assign loop_in[lane] = dac_data[source_of[lane]];
    assign loop_add[lane] = loop_extra[source_of[lane]];
    assign loop_clock[lane] = converter_clock[source_of[lane]];

    dmt_loopback u_loop (
      .sample_clock (loop_clock[lane]),
      .dac          (loop_in[lane]),
      .extra        (loop_add[lane]),
      .shift        (shift_of[lane]),
      .word_delay   (delay_of[lane]),
      .channel      (channel_of[lane]),
      .delay        (loop_delay[lane]),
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

  // the first failure since the test began, for its closing $error
  int test_errors_before = 0;
  string test_first_miss = "";

  function automatic void fail(string text);
    if (test_first_miss == "") begin
      test_first_miss = text;
    end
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
      delay_of[lane] = 0;
      channel_of[lane] = CHANNEL_PLAIN;
      loop_delay[lane] = 0;
    end
    phy_random = mix64(64'(seed) ^ 64'h4000);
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
      if (pll_b_stopped) begin
        wait (!pll_b_stopped);
      end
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

  // watchdog, renewed at the start of each test of the run
  initial begin
    wait (settings_ready);
    while ($realtime < watchdog_end_ns) begin
      #(watchdog_end_ns - $realtime);
    end
    $display("ERROR at %0.3f ns: watchdog, test %s did not finish", $realtime, test_now);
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

  logic [64:0] case_beats [CASES][CASE_BEATS];
  logic [64:0] case_received_beats [CASES][CASE_BEATS];
  logic [15:0] case_dac_words [CASES][4][CASE_WORDS];
  logic [15:0] training_words [4][SYMBOL_CYCLES];
  bit vectors_read = 1;
  logic [24:0] case_loads [8];
  logic [32:0] link_train [8];
  int case_beat_count [CASES];
  int case_symbols [CASES];
  int case_received_count [CASES];
  int lane_case [LANES];

  // a build at another width reads the model's vectors of that width from +cases
  string cases_folder = "tests/cases";

  function automatic string case_name(int which);
    case (which)
      CASE_QAM64: return "qam64";
      CASE_MIXED: return "mixed";
      CASE_QPSK: return "qpsk";
      CASE_DISPERSIVE: return "dispersive";
      default: return "divergent";
    endcase
  endfunction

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

  // every file of a case gives its data symbols at one marker phase, so all
  // four must hold the same count of whole symbols
  task automatic read_case_dac(int which);
    logic [16:0] words [CASE_WORDS];
    int count;
    for (int phase = 0; phase < 4; phase++) begin
      for (int index = 0; index < CASE_WORDS; index++) begin
        words[index] = {1'b1, 16'h0};
      end
      $readmemh($sformatf("%s/%s_dac_q%0d.hex", cases_folder, case_name(which), phase), words);
      count = filled17(words);
      if (count == 0 || count % SYMBOL_CYCLES != 0 || (phase > 0 && count / SYMBOL_CYCLES != case_symbols[which])) begin
        vectors_read = 0;
      end
      case_symbols[which] = count / SYMBOL_CYCLES;
      for (int index = 0; index < CASE_WORDS; index++) begin
        case_dac_words[which][phase][index] = words[index][15:0];
      end
    end
  endtask

  task automatic read_beats(string name, output logic [64:0] beats [CASE_BEATS], output int count);
    for (int index = 0; index < CASE_BEATS; index++) begin
      beats[index] = {1'b1, 64'h0};
    end
    $readmemh(name, beats);
    count = filled65(beats);
  endtask

  initial begin
    logic [16:0] training [CASE_WORDS];
    logic [64:0] beats [CASE_BEATS];
    void'($value$plusargs("cases=%s", cases_folder));
    for (int index = 0; index < 8; index++) begin
      case_loads[index] = {1'b1, 24'h0};
      link_train[index] = {1'b1, 32'h0};
    end
    $readmemh({cases_folder, "/bitload.hex"}, case_loads);
    $readmemh({cases_folder, "/links.hex"}, link_train);
    for (int which = 0; which < CASES; which++) begin
      read_beats($sformatf("%s/%s_beats.hex", cases_folder, case_name(which)), beats, case_beat_count[which]);
      case_beats[which] = beats;
      case_received_count[which] = -1;
      if (which >= CASE_DISPERSIVE) begin
        // the trained receiver adapts on the restart mark, so the link's
        // received beats are those of a link that sends it
        read_beats($sformatf("%s/mark/%s_received.hex", cases_folder, case_name(which)), beats, case_received_count[which]);
        case_received_beats[which] = beats;
      end
      read_case_dac(which);
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int index = 0; index < CASE_WORDS; index++) begin
        training[index] = {1'b1, 16'h0};
      end
      $readmemh($sformatf("%s/training_dac_q%0d.hex", cases_folder, phase), training);
      if (filled17(training) != SYMBOL_CYCLES) begin
        vectors_read = 0;
      end
      for (int word = 0; word < SYMBOL_CYCLES; word++) begin
        training_words[phase][word] = training[word][15:0];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_case[lane] = CASE_NONE;
    end
  end

  function automatic logic [23:0] case_bitload(int which);
    return case_loads[which][23:0];
  endfunction

  function automatic logic [63:0] case_beat(int which, longint index);
    return case_beats[which][index][63:0];
  endfunction

  // the beats that the model's receiver delivers on a link case
  function automatic logic [63:0] case_received(int which, longint index);
    return case_received_beats[which][index][63:0];
  endfunction

  function automatic bit predicted(int lane);
    return lane_case[lane] != CASE_NONE && case_received_count[lane_case[lane]] >= 0;
  endfunction

  // a lane's stream opens with its vector's beats; a test may set a range of
  // zero beats, or send the three symbols that clip at the DAC in turn
  longint tx_zero_from [LANES];
  longint tx_zero_to [LANES];
  bit tx_clip [LANES];

  localparam logic [71:0] CLIP_SYMBOLS [3] = '{72'h4C_4120_6486_19FC_46B3, 72'h83_9401_97FC_3A92_51E5,
                                               72'h00_4606_124F_24AC_0C49};

  function automatic logic [63:0] clip_beat(longint index);
    logic [63:0] beat;
    for (int position = 0; position < 64; position++) begin
      longint stream_bit;
      stream_bit = 64 * index + position;
      beat[position] = CLIP_SYMBOLS[(stream_bit / 72) % 3][stream_bit % 72];
    end
    return beat;
  endfunction

  function automatic logic [63:0] stream_beat(int lane, longint index);
    if (index >= tx_zero_from[lane] && index < tx_zero_to[lane]) begin
      return '0;
    end
    if (tx_clip[lane]) begin
      return clip_beat(index);
    end
    if (lane_case[lane] != CASE_NONE && index < case_beat_count[lane_case[lane]]) begin
      return case_beat(lane_case[lane], index);
    end
    return beat_value(seed, lane, index);
  endfunction

  // code of data symbol index of a vector, sent after a pause: a frame every
  // 32 symbols and the padded symbols that flush its last bits
  function automatic int case_code(int which, int index);
    int padded;
    padded = padded_symbols(case_beat_count[which], payload_bits(case_bitload_of(which)));
    if (index >= case_symbols[which] - padded) begin
      return CODE_PADDED;
    end
    return (index % FRAME_SYMBOLS == 0) ? CODE_FRAME : CODE_DATA;
  endfunction

  function automatic logic [23:0] case_bitload_of(int which);
    return (which >= CASE_DISPERSIVE) ? BITLOAD_RESET[23:0] : case_bitload(which);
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

  // beats shared in the ratio of the lanes' bits a symbol, so that a lane
  // with few bits does not hold the stream back for the others
  bit tx_weighted = 0;
  int tx_credit [LANES];
  int tx_focus = -1;
  int tx_turn = 0;
  longint tx_sent [LANES];
  longint tx_ticks [LANES][$];
  real tx_times [LANES][$];
  int tx_last_lane = -1;
  int tx_previous_lane = -1;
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
        if (tx_weighted) begin
          tx_credit[lane] += payload_bits(tx_bitload[lane]);
          if (tx_credit[lane] < 72) begin
            continue;
          end
          tx_credit[lane] -= 72;
        end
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
      tx_credit[lane] = 0;
      tx_zero_from[lane] = 0;
      tx_zero_to[lane] = 0;
      tx_clip[lane] = 0;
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
        tx_previous_lane = tx_last_lane;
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
  bit rx_hold = 0;

  // a receiver that keeps its old timing while its source restarts takes
  // garbage until it is restarted itself
  bit rx_loose [LANES];
  int rx_loose_count [LANES];

  // A lane whose stream has a known fault (a lost symbol, a wrong marker
  // decision, a far end that goes on without it) may deliver wrong beats and
  // miss beats until it picks the stream up again at a frame start. The
  // frames of the source lane, as its DAC shows them, give the bound: the
  // first beat of the second frame that starts after the faulty symbol,
  // from which every beat is as sent.
  bit rx_damaged [LANES];
  longint rx_fault_symbol [LANES];
  longint rx_damage_from [LANES];
  int rx_damage_wrong [LANES];
  longint rx_damage_missed [LANES];
  int rx_faults_seen [LANES];

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  // A lane whose source restarted without it takes the old stream's next
  // beats until its demapper reports, and counts the others. Once it has
  // reported it delivers nothing, and after its recovery it delivers from
  // the first frame start that its source sent after frame_after_ns, whose
  // beats are counted from frame_base.
  bit rx_unreported [LANES];
  int rx_unreported_wrong [LANES];
  bit rx_silent [LANES];
  bit rx_frame_wait [LANES];
  bit rx_frame_any [LANES];
  real rx_frame_after_ns [LANES];
  longint rx_frame_base [LANES];

  // a slow host: symbols are lost at full RX FIFOs, so beats may be
  // missing or wrong up to the second frame start after the lost symbol
  bit rx_lossy [LANES];
  bit rx_lossy_open [LANES];
  longint rx_lossy_from [LANES];
  longint rx_lossy_bound [LANES];
  int rx_lossy_wrong [LANES];
  longint rx_lossy_missed [LANES];
  int rx_lossy_windows [LANES];
  bit rx_half = 0;

  // m_axis_tready high in a random share of the cycles, in percent
  int rx_ready_percent = 100;

  function automatic longint rx_bound(int lane);
    int source;
    int later;
    source = source_of[lane];
    later = 0;
    foreach (dac_frame_symbols[source][index]) begin
      if (dac_frame_symbols[source][index] > rx_fault_symbol[lane]) begin
        later++;
        if (later == 2) begin
          return dac_frame_beats[source][index];
        end
      end
    end
    return NEVER;
  endfunction

  function automatic bit frame_beat(int source, longint beat);
    foreach (dac_frame_beats[source][index]) begin
      if (dac_frame_beats[source][index] == beat) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void damage_from(int lane, longint symbol);
    if (!rx_damaged[lane]) begin
      rx_damage_from[lane] = rx_next[lane];
      rx_damage_wrong[lane] = 0;
      rx_damage_missed[lane] = 0;
    end
    rx_damaged[lane] = 1;
    rx_fault_symbol[lane] = symbol;
  endfunction

  function automatic void damage_close(int lane);
    rx_damaged[lane] = 0;
    if (rx_damage_wrong[lane] > 0 || rx_damage_missed[lane] > 0) begin
      rx_faults_seen[lane]++;
    end
    note($sformatf("lane %0d picked its stream up again by beat %0d: %0d wrong and %0d missing beats from beat %0d", lane,
                   rx_bound(lane), rx_damage_wrong[lane], rx_damage_missed[lane], rx_damage_from[lane]));
  endfunction

  function automatic void damage_accept(int lane, logic [63:0] data);
    int source;
    longint found;
    longint bound;
    source = source_of[lane];
    bound = rx_bound(lane);
    found = -1;
    if (rx_next[lane] < tx_sent[source] && beat_matches(source, rx_next[lane], data)) begin
      found = rx_next[lane];
    end
    foreach (dac_frame_beats[source][index]) begin
      if (found < 0 && dac_frame_beats[source][index] > rx_next[lane] && dac_frame_beats[source][index] < tx_sent[source]
          && beat_matches(source, dac_frame_beats[source][index], data)) begin
        found = dac_frame_beats[source][index];
      end
    end
    if (found > bound) begin
      fail($sformatf("lane %0d picked its stream up again at beat %0d, after beat %0d, the first of the second frame after the fault",
                     lane, found, bound));
    end else if (found < 0 && rx_next[lane] >= bound) begin
      fail($sformatf("lane %0d received %0h where beat %0d, the first of the second frame after the fault, was due", lane, data,
                     bound));
    end else if (found < 0) begin
      rx_damage_wrong[lane]++;
      if (bound < NEVER && rx_damage_wrong[lane] > bound - rx_damage_from[lane]) begin
        fail($sformatf("lane %0d delivered %0d wrong beats after a fault, more than the %0d beats up to the bound", lane,
                       rx_damage_wrong[lane], bound - rx_damage_from[lane]));
      end
      return;
    end
    rx_damage_missed[lane] += found - rx_next[lane];
    rx_next[lane] = found + 1;
    if (rx_next[lane] > bound) begin
      damage_close(lane);
    end
  endfunction

  // the first beat after a recovery must start the source's first frame
  // sent after it
  function automatic void frame_resume(int lane, logic [63:0] data);
    int source;
    longint expected;
    source = source_of[lane];
    expected = -1;
    foreach (dac_frame_times[source][index]) begin
      if (dac_frame_times[source][index] >= rx_frame_after_ns[lane]
          && (expected < 0 || (rx_frame_any[lane] && !beat_matches(source, expected, data)))) begin
        expected = rx_frame_base[lane] + dac_frame_beats[source][index];
      end
    end
    rx_frame_wait[lane] = 0;
    rx_frame_any[lane] = 0;
    if (expected < 0) begin
      fail($sformatf("lane %0d delivered %0h%s before lane %0d sent its first frame start after the recovery", lane, data,
                     sent_as(source, data), source));
    end else if (expected >= tx_sent[source] || !beat_matches(source, expected, data)) begin
      fail($sformatf("lane %0d resumed with %0h%s, but lane %0d's first frame after the recovery starts with beat %0d", lane, data,
                     sent_as(source, data), source, expected));
    end
    if (expected >= 0) begin
      rx_start[lane] = expected;
      rx_next[lane] = expected + 1;
    end
  endfunction

  // data symbol of a source that carries the first bit of a beat
  function automatic longint beat_symbol(int source, longint beat);
    longint symbol;
    symbol = 0;
    foreach (dac_frame_beats[source][index]) begin
      if (dac_frame_beats[source][index] <= beat) begin
        symbol = dac_frame_symbols[source][index] + (64 * (beat - dac_frame_beats[source][index])) / payload_bits(tx_bitload[source]);
      end
    end
    return symbol;
  endfunction

  function automatic longint second_frame_beat(int source, longint symbol);
    int later;
    later = 0;
    foreach (dac_frame_symbols[source][index]) begin
      if (dac_frame_symbols[source][index] > symbol) begin
        later++;
        if (later == 2) begin
          return dac_frame_beats[source][index];
        end
      end
    end
    return NEVER;
  endfunction

  // Beats of a slow host's lane: as sent, or a jump to a frame start over
  // missing beats, or wrong beats that open a window up to the second frame
  // start after the symbol of the first beat that was not as sent, which
  // they may not outnumber.
  function automatic void lossy_accept(int lane, logic [63:0] data);
    int source;
    longint found;
    source = source_of[lane];
    found = -1;
    if (rx_next[lane] < tx_sent[source] && beat_matches(source, rx_next[lane], data)) begin
      found = rx_next[lane];
    end
    foreach (dac_frame_beats[source][index]) begin
      if (found < 0 && dac_frame_beats[source][index] > rx_next[lane] && dac_frame_beats[source][index] < tx_sent[source]
          && beat_matches(source, dac_frame_beats[source][index], data)) begin
        found = dac_frame_beats[source][index];
      end
    end
    if (found >= 0) begin
      rx_lossy_missed[lane] += found - rx_next[lane];
      rx_next[lane] = found + 1;
      rx_lossy_open[lane] = 0;
      return;
    end
    if (!rx_lossy_open[lane]) begin
      rx_lossy_open[lane] = 1;
      rx_lossy_windows[lane]++;
      rx_lossy_from[lane] = rx_next[lane];
      rx_lossy_bound[lane] = second_frame_beat(source, beat_symbol(source, rx_next[lane]));
      rx_lossy_wrong[lane] = 0;
    end
    rx_lossy_wrong[lane]++;
    if (rx_lossy_wrong[lane] > rx_lossy_bound[lane] - rx_lossy_from[lane]) begin
      fail($sformatf("lane %0d delivered %0d wrong beats from beat %0d, more than the %0d up to the second frame start after its symbol",
                     lane, rx_lossy_wrong[lane], rx_lossy_from[lane], rx_lossy_bound[lane] - rx_lossy_from[lane]));
    end
  endfunction

  // where a wrong beat was sent, if it was
  function automatic string sent_as(int source, logic [63:0] data);
    for (longint index = 0; index < tx_sent[source]; index++) begin
      if (beat_matches(source, index, data)) begin
        return $sformatf(" (beat %0d)", index);
      end
    end
    return "";
  endfunction

  // a lane in tally mode counts the beats that arrive other than as sent,
  // for a test that judges a whole transfer at its end
  bit rx_tally [LANES];
  int rx_tally_wrong [LANES];
  string rx_tally_first [LANES];
  longint rx_tally_from [LANES];
  longint rx_tally_count [LANES];

  function automatic void tally_accept(int lane, logic [63:0] data);
    int source;
    source = source_of[lane];
    if (rx_next[lane] >= tx_sent[source] || !beat_matches(source, rx_next[lane], data)) begin
      if (rx_tally_wrong[lane] == 0) begin
        rx_tally_first[lane] = $sformatf("beat %0d arrived as %0h%s, sent as %0h", rx_next[lane], data, sent_as(source, data),
                                         stream_beat(source, rx_next[lane]));
      end
      rx_tally_wrong[lane]++;
    end
    rx_next[lane]++;
  endfunction

  function automatic void rx_accept(int lane, logic [63:0] data);
    int source;
    longint high;
    source = source_of[lane];
    rx_times[lane].push_back($realtime);
    rx_count[lane]++;
    if (rx_tally[lane]) begin
      tally_accept(lane, data);
      return;
    end
    if (rx_silent[lane]) begin
      fail($sformatf("lane %0d delivered %0h%s after its demapper reported, before its recovery", lane, data, sent_as(source, data)));
      return;
    end
    if (rx_frame_wait[lane]) begin
      frame_resume(lane, data);
      return;
    end
    if (rx_unreported[lane]) begin
      if (rx_next[lane] < tx_sent[source] && beat_matches(source, rx_next[lane], data)) begin
        rx_next[lane]++;
      end else begin
        rx_unreported_wrong[lane]++;
      end
      return;
    end
    if (rx_lossy[lane]) begin
      lossy_accept(lane, data);
      return;
    end
    if (rx_damaged[lane]) begin
      damage_accept(lane, data);
      return;
    end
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
    if (rx_loose[lane]) begin
      rx_loose_count[lane]++;
      return;
    end
    fail($sformatf("lane %0d received %0h after a reset, which is no beat of lane %0d from %0d to %0d: stale, duplicated or corrupt%s",
                   lane, data, source, rx_new_lo[lane], high, sent_as(source, data)));
    rx_next[lane] = 64'h7FFF_FFFF_FFFF;
    rx_resync[lane] = 0;
  endfunction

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
      rx_damaged[lane] = 0;
      rx_loose[lane] = 0;
      rx_loose_count[lane] = 0;
      rx_faults_seen[lane] = 0;
      rx_unreported[lane] = 0;
      rx_unreported_wrong[lane] = 0;
      rx_silent[lane] = 0;
      rx_frame_wait[lane] = 0;
      rx_frame_any[lane] = 0;
      rx_frame_after_ns[lane] = 0.0;
      rx_frame_base[lane] = 0;
      rx_lossy[lane] = 0;
      rx_lossy_open[lane] = 0;
      rx_lossy_wrong[lane] = 0;
      rx_lossy_missed[lane] = 0;
      rx_lossy_windows[lane] = 0;
      rx_tally[lane] = 0;
      rx_tally_wrong[lane] = 0;
      tx_bitload[lane] = BITLOAD_RESET[23:0];
      rx_bitload[lane] = BITLOAD_RESET[23:0];
    end
    wait (settings_ready);
    forever begin
      host_tick();
      if (rx_valid_seen && !rx_reset_seen && fab_rst_n) begin
        if (m_axis_tready) begin
          rx_accept(int'(rx_tid_seen), rx_data_seen);
        end else if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== rx_data_seen || m_axis_tid !== rx_tid_seen) begin
          fail("m_axis changed while m_axis_tready was low");
        end
      end
      if (!fab_rst_n && m_axis_tvalid === 1'b1) begin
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
      m_axis_tready = (rx_stall_left == 0) && !rx_hold && !(rx_half && host_ticks[0]);
      if (rx_ready_percent < 100 && random_below(rx_random, 100) >= rx_ready_percent) begin
        m_axis_tready = 1'b0;
      end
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
    logic [LANES-1:0] receivers;
    receivers = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane] && !lanes[source_of[lane]]) begin
        continue;
      end
      if (!lanes[lane] || !lanes[source_of[lane]]) begin
        fail($sformatf("bench: lane %0d is reset apart from its source lane %0d", lane, source_of[lane]));
      end
      receivers[lane] = 1'b1;
    end
    note_restart(receivers, window, old_beats);
  endtask

  // the streams that the lanes in the mask receive restart, as after a
  // reset of their sources
  task automatic note_restart(logic [LANES-1:0] receivers, int window, int old_beats);
    for (int lane = 0; lane < LANES; lane++) begin
      int source;
      longint low;
      source = source_of[lane];
      if (!receivers[lane]) begin
        continue;
      end
      // the router's head register holds a beat that waits for its lane, and
      // its skid register one more behind it
      low = tx_sent[source] - recent_beats(source, window);
      if (window > 0 && (tx_last_lane == source || tx_previous_lane == source) && low > tx_sent[source] - 1) begin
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
            if (receivers[lane] && rx_new_hi[lane] < 0) begin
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

  // stops the host stream and checks that every beat sent came back, the
  // last ones in padded symbols once the mappers have been idle
  task automatic drain_and_check(logic [LANES-1:0] lanes, real timeout_ns);
    longint expected [LANES];
    real deadline;
    bit done;
    stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      int source;
      source = source_of[lane];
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
        expected[lane] = tx_sent[source];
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
      if (lanes[lane] && rx_damaged[lane]) begin
        fail($sformatf("lane %0d never delivered beat %0d, the first of the second frame after its fault", lane, rx_bound(lane)));
      end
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

  // waits until every PHY runs on the rate and has acknowledged it
  task automatic wait_phy_settled(bit rate, real timeout_ns);
    real deadline;
    bit settled;
    deadline = $realtime + timeout_ns;
    do begin
      host_tick();
      settled = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (phy_rate[lane] !== rate || phy_rate_ack[lane] !== rate) begin
          settled = 0;
        end
      end
    end while (!settled && $realtime < deadline);
    if (!settled) begin
      fail($sformatf("the rate requests did not settle at %0d in %0.0f ns", rate, timeout_ns));
    end
    host_wait(4);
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
    phy_checked = 1;
    rx_hold = 0;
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
      ahb_expect(lane_reg(lane, DROPPED), 32'h0, "DROPPED after reset");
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

  // The DAC words of a lane from its enable or reset on: 0 once the reset
  // has acted, then tx_train training symbols at marker phases 2, 0, 2 and
  // so on and, where the lane's stream starts with its vector, the vector's
  // symbols at the phases that their codes give. While a test follows the
  // lanes, every later symbol period is decoded on bin 14 into its code.
  real load_start_ns = 0.0;
  real load_end_ns = 0.0;
  bit dac_check_armed = 0;
  bit dac_watch_long = 0;
  bit dac_watch_done = 0;
  bit dac_framing = 0;
  int dac_start [LANES];
  int dac_watch [LANES];
  longint dac_base [LANES];
  logic [15:0] dac_words [LANES][$];
  real dac_times [LANES][$];
  int dac_periods [LANES];
  int dac_phase [LANES];
  int dac_data_symbols [LANES];
  int dac_padded [LANES];
  int dac_held [LANES];
  int dac_marks [LANES];
  int dac_since_frame [LANES];
  bit dac_after_padded [LANES];
  bit dac_lost [LANES];
  int dac_codes [LANES][$];
  int dac_phases [LANES][$];
  int dac_data_index [LANES][$];
  longint dac_bits [LANES];
  int dac_frame_symbols [LANES][$];
  longint dac_frame_beats [LANES][$];
  real dac_frame_times [LANES][$];

  // bin 14 of the 32 samples after the prefix, turned so that the training
  // vectors of phases 0 to 3 decode as 0 to 3
  real marker_cos [32];
  real marker_sin [32];
  real marker_level = 0.0;
  real marker_offset = 0.0;
  real marker_turn = 1.0;

  function automatic void marker_bin(input logic [15:0] words [SYMBOL_CYCLES], output real re, output real im);
    re = 0.0;
    im = 0.0;
    for (int n = 0; n < 32; n++) begin
      int sample;
      sample = (n % 2 == 0) ? int'($signed(words[(n + 4) / 2][7:0])) : int'($signed(words[(n + 4) / 2][15:8]));
      re += sample * marker_cos[n];
      im -= sample * marker_sin[n];
    end
  endfunction

  function automatic int decide_phase(real re, real im);
    real turns;
    int nearest;
    if (re * re + im * im < 0.25 * marker_level * marker_level) begin
      return -1;
    end
    turns = marker_turn * ($atan2(im, re) - marker_offset) / (3.14159265358979 / 2.0);
    nearest = $rtoi(turns + 8.5) - 8;
    if (turns - nearest > 0.3 || nearest - turns > 0.3) begin
      return -1;
    end
    return ((nearest % 4) + 4) % 4;
  endfunction

  function automatic int period_phase(int lane, int first);
    logic [15:0] words [SYMBOL_CYCLES];
    real re;
    real im;
    for (int word = 0; word < SYMBOL_CYCLES; word++) begin
      words[word] = dac_words[lane][first + word];
    end
    marker_bin(words, re, im);
    return decide_phase(re, im);
  endfunction

  task automatic marker_setup();
    real re [4];
    real im [4];
    for (int n = 0; n < 32; n++) begin
      marker_cos[n] = $cos(2.0 * 3.14159265358979 * 14.0 * n / 32.0);
      marker_sin[n] = $sin(2.0 * 3.14159265358979 * 14.0 * n / 32.0);
    end
    for (int phase = 0; phase < 4; phase++) begin
      marker_bin(training_words[phase], re[phase], im[phase]);
    end
    marker_level = $sqrt(re[0] * re[0] + im[0] * im[0]);
    marker_offset = $atan2(im[0], re[0]);
    marker_turn = (re[0] * im[1] - im[0] * re[1] >= 0.0) ? 1.0 : -1.0;
    for (int phase = 0; phase < 4; phase++) begin
      if (decide_phase(re[phase], im[phase]) != phase) begin
        fail($sformatf("bench: bin 14 of the training vector of phase %0d decodes as %0d", phase, decide_phase(re[phase], im[phase])));
      end
    end
  endtask

  // phase of the training symbol in a period, -1 if it holds none
  function automatic int training_phase(int lane, int first);
    for (int phase = 0; phase < 4; phase++) begin
      bit same;
      same = 1;
      for (int word = 0; word < SYMBOL_CYCLES && same; word++) begin
        same = (dac_words[lane][first + word] === training_words[phase][word]);
      end
      if (same) begin
        return phase;
      end
    end
    return -1;
  endfunction

  // Codes of data symbols: the restart mark first after a reset, then a
  // frame start, and a frame start after a padded symbol and 32 symbols
  // after the last frame start. The bits sent so far give the beat that each
  // frame starts with, where a padded symbol carries the rest of the open
  // beat, or a whole beat when none is open, and the mark carries none. The
  // mark leaves the framing as a padded symbol does. A padded symbol never
  // comes right after a frame start, as the lane sends training between them.
  function automatic void follow_code(int lane, int code);
    int index;
    int expected;
    dac_codes[lane].push_back(code);
    if (code == CODE_TRAINING) begin
      dac_data_index[lane].push_back(-1);
      return;
    end
    // a stream without the mark is followed from the symbol that breaks it
    if (dac_data_symbols[lane] == 0 && dac_marks[lane] < MARK_SYMBOLS) begin
      if (code == mark_code(dac_marks[lane])) begin
        dac_marks[lane]++;
        dac_data_index[lane].push_back(-1);
        dac_after_padded[lane] = 1;
        return;
      end
      if (dac_framing) begin
        fail($sformatf("lane %0d: symbol %0d after its reset at the DAC has code %0d, the restart mark gives %0d", lane, dac_marks[lane],
                       code, mark_code(dac_marks[lane])));
      end
      dac_marks[lane] = MARK_SYMBOLS;
    end
    index = dac_data_symbols[lane];
    dac_data_index[lane].push_back(index);
    dac_data_symbols[lane]++;
    if (code == CODE_PADDED) begin
      if (dac_framing && dac_codes[lane].size() >= 2 && dac_codes[lane][dac_codes[lane].size() - 2] == CODE_FRAME) begin
        fail($sformatf("lane %0d: data symbol %0d at the DAC is a padded symbol right after a frame start, with no training symbol between",
                       lane, index));
      end
      if (dac_codes[lane].size() >= 3 && dac_codes[lane][dac_codes[lane].size() - 2] == CODE_TRAINING
          && dac_codes[lane][dac_codes[lane].size() - 3] == CODE_FRAME) begin
        dac_held[lane]++;
      end
      dac_padded[lane]++;
      dac_after_padded[lane] = 1;
      dac_bits[lane] += 64 - dac_bits[lane] % 64;
      return;
    end
    expected = (index == 0 || dac_after_padded[lane] || dac_since_frame[lane] >= FRAME_SYMBOLS) ? CODE_FRAME : CODE_DATA;
    if (dac_framing && code != expected) begin
      fail($sformatf("lane %0d: data symbol %0d at the DAC has code %0d, the framing gives %0d", lane, index, code, expected));
    end
    if (code == CODE_FRAME) begin
      if (dac_bits[lane] % 64 != 0) begin
        fail($sformatf("lane %0d: data symbol %0d at the DAC starts a frame %0d bits into a beat", lane, index, dac_bits[lane] % 64));
      end
      dac_frame_symbols[lane].push_back(index);
      dac_frame_beats[lane].push_back(dac_bits[lane] / 64);
      dac_frame_times[lane].push_back($realtime);
    end
    dac_bits[lane] += payload_bits(tx_bitload[lane]);
    dac_since_frame[lane] = (code == CODE_FRAME) ? 1 : dac_since_frame[lane] + 1;
    dac_after_padded[lane] = 0;
  endfunction

  function automatic void follow_periods(int lane);
    while (!dac_lost[lane] && dac_start[lane] + SYMBOL_CYCLES * (dac_periods[lane] + 1) <= dac_words[lane].size()) begin
      int phase;
      phase = period_phase(lane, dac_start[lane] + SYMBOL_CYCLES * dac_periods[lane]);
      if (phase < 0) begin
        dac_lost[lane] = 1;
        note($sformatf("lane %0d: symbol period %0d at the DAC carries no marker, the DAC is no longer followed", lane,
                       dac_periods[lane]));
        return;
      end

      // Every period with the training step must be the training symbol of
      // its phase, the one in place of a held back padded symbol included.
      // It is compared once the next period shows a marker, because a reset
      // or a disable can cut a period short and still leave its marker.
      if (dac_periods[lane] > 0 && dac_codes[lane][$] == CODE_TRAINING
          && training_phase(lane, dac_start[lane] + SYMBOL_CYCLES * (dac_periods[lane] - 1)) != dac_phase[lane]) begin
        string after;
        after = "";
        if (dac_codes[lane].size() >= 2 && dac_codes[lane][dac_codes[lane].size() - 2] == CODE_FRAME) begin
          after = " after a frame start";
        end
        fail($sformatf("lane %0d: symbol period %0d at the DAC has the training code at marker phase %0d%s, but not the model's training symbol",
                       lane, dac_periods[lane] - 1, dac_phase[lane], after));
      end
      follow_code(lane, (phase - dac_phase[lane] + 4) % 4);
      dac_phases[lane].push_back(phase);
      dac_phase[lane] = phase;
      dac_periods[lane]++;
    end
  endfunction

  task automatic check_dac_start(int lane, int train_count, bit with_data);
    int which;
    int symbols;
    int start;
    int settled;
    int leading;
    int needed;
    int watch;
    longint seen;
    dac_watch[lane]++;
    watch = dac_watch[lane];
    dac_words[lane].delete();
    dac_times[lane].delete();
    dac_codes[lane].delete();
    dac_phases[lane].delete();
    dac_data_index[lane].delete();
    dac_frame_symbols[lane].delete();
    dac_frame_beats[lane].delete();
    dac_frame_times[lane].delete();
    dac_bits[lane] = 0;
    dac_periods[lane] = 0;
    dac_phase[lane] = 0;
    dac_data_symbols[lane] = 0;
    dac_padded[lane] = 0;
    dac_held[lane] = 0;
    dac_marks[lane] = 0;
    dac_since_frame[lane] = 0;
    dac_after_padded[lane] = 0;
    dac_lost[lane] = 0;
    which = lane_case[lane];
    symbols = (!with_data || which == CASE_NONE) ? 0 : case_symbols[which];
    needed = 400 + SYMBOL_CYCLES * (train_count + MARK_SYMBOLS + symbols);
    dac_start[lane] = -1;
    seen = dac_count[lane];
    while (dac_words[lane].size() < needed || (dac_watch_long && !dac_watch_done)) begin
      while (dac_count[lane] == seen && dac_watch[lane] == watch) begin
        @(dac_sampled);
      end
      // a later reset of the lane starts a watch of its own
      if (dac_watch[lane] != watch) begin
        return;
      end
      if (dac_count[lane] != seen + 1 && dac_words[lane].size() > 0) begin
        fail($sformatf("bench: the DAC watch of lane %0d missed %0d words", lane, dac_count[lane] - seen - 1));
      end
      seen = dac_count[lane];
      if (dac_words[lane].size() == 0) begin
        dac_base[lane] = seen;
      end
      dac_words[lane].push_back(dac_word[lane]);
      dac_times[lane].push_back($realtime);
      if (dac_start[lane] < 0 && dac_words[lane].size() >= SYMBOL_CYCLES && dac_words[lane].size() < 400 + SYMBOL_CYCLES
          && training_phase(lane, dac_words[lane].size() - SYMBOL_CYCLES) == 2) begin
        dac_start[lane] = dac_words[lane].size() - SYMBOL_CYCLES;
      end
      if (dac_start[lane] >= 0 && dac_watch_long) begin
        follow_periods(lane);
      end
      if (dac_words[lane].size() != needed) begin
        continue;
      end
      start = dac_start[lane];
      if (start < 0) begin
        fail($sformatf("lane %0d: no training symbol at marker phase 2 in the first 400 DAC words after its enable or reset", lane));
        continue;
      end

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
      begin
        int phase;
        phase = 0;
        for (int symbol = 0; symbol < train_count + MARK_SYMBOLS + symbols; symbol++) begin
          bit wrong;
          int first;
          int data;
          wrong = 0;
          first = start + SYMBOL_CYCLES * symbol;
          data = symbol - train_count - MARK_SYMBOLS;
          phase = (phase + ((symbol < train_count) ? CODE_TRAINING : (data < 0) ? mark_code(symbol - train_count) : case_code(which, data))) % 4;

          // the mark's data points are not in the vectors, so only its bin 14 is checked
          if (symbol >= train_count && data < 0) begin
            if (period_phase(lane, first) != phase) begin
              fail($sformatf("lane %0d: symbol %0d of the restart mark at the DAC decodes at marker phase %0d, expected %0d", lane,
                             symbol - train_count, period_phase(lane, first), phase));
              break;
            end
            continue;
          end
          for (int word = 0; word < SYMBOL_CYCLES && !wrong; word++) begin
            logic [15:0] expected;
            logic [15:0] found;
            if (symbol < train_count) begin
              expected = training_words[phase][word];
            end else begin
              expected = case_dac_words[which][phase][SYMBOL_CYCLES * data + word];
            end
            found = dac_words[lane][first + word];
            if (found !== expected) begin
              fail($sformatf("lane %0d: DAC word %0d of %s symbol %0d, at marker phase %0d, is %04h, the model gives %04h", lane,
                             word, (symbol < train_count) ? "training" : "data", (symbol < train_count) ? symbol : data,
                             phase, found, expected));
              wrong = 1;
            end
          end
          if (wrong) begin
            break;
          end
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
      if (training_phase(lane, first) < 0) begin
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
    if (!vectors_read || case_beat_count[CASE_QAM64] == 0 || case_symbols[CASE_QAM64] == 0) begin
      fail($sformatf("bench: the vectors in %s could not be read", cases_folder));
    end
    dac_check_armed = 1;
  endtask

  // every lane sends the beats of a link case and receives the model's beats
  task automatic use_link(int which);
    logic [32:0] train;
    train = link_train[which - CASE_DISPERSIVE];
    if (!vectors_read || case_beat_count[which] == 0 || case_symbols[which] == 0 || case_received_count[which] <= 0 || train[32]) begin
      fail($sformatf("bench: the link vectors in %s could not be read", cases_folder));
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

  // The model's vectors end in a pause, so a lane whose DAC is compared with
  // its vector holds the rest of its stream until the pause has flushed the
  // vector's last bits in a padded symbol, while the lane still trains.
  task automatic vector_pause(logic [LANES-1:0] lanes);
    longint kept [LANES];
    logic [LANES-1:0] paused;
    paused = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && lane_case[lane] != CASE_NONE && tx_limit[lane] > case_beat_count[lane_case[lane]]) begin
        paused[lane] = 1'b1;
        kept[lane] = tx_limit[lane];
        tx_limit[lane] = case_beat_count[lane_case[lane]];
      end
    end
    if (paused == '0) begin
      return;
    end
    fork
      begin
        for (int lane = 0; lane < LANES; lane++) begin
          while (paused[lane] && tx_sent[lane] < tx_limit[lane]) begin
            host_tick();
          end
        end
        host_wait(4 * IDLE_CYCLES);
        for (int lane = 0; lane < LANES; lane++) begin
          if (paused[lane]) begin
            tx_limit[lane] = kept[lane];
          end
        end
      end
    join_none
  endtask

  // brings the lanes up with traffic flowing both ways
  task automatic bring_up(logic [LANES-1:0] lanes, logic [31:0] control, int beats);
    configure_all(lanes);
    if (!control[1]) begin
      watch_dac(lanes, dac_check_armed);
      if (dac_check_armed) begin
        vector_pause(lanes);
      end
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

  // brings the lanes up and trains them before any beat is sent, so that
  // every frame of a lane's stream starts at a whole multiple of its beats
  task automatic bring_up_quiet(logic [LANES-1:0] lanes);
    configure_all(lanes);
    watch_dac(lanes, 1'b0);
    write_lanes(lanes, LANE_CTRL, CTRL_ENABLE);
    wait_trained(lanes, 1'b0, 6000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_allowed[lane] = lanes[lane];
    end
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
    train_setting = train_word(64, 32, 8, 4);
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
    train_setting = train_word(64, 32, 8, 4);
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
    train_setting = train_word(64, 32, 8, 4);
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
  // arrives, and the plain channel with mu_shift 0, which the lane takes as
  // its smallest stable step; each received beat must be the model's,
  // errors included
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
    train_setting = train_word(64, 32, 8, 4);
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

    // the drain takes the far end's next frame start, so the beats before
    // it are not delivered
    rx_resync[lane] = 1;
    rx_old_left[lane] = 0;
    rx_new_lo[lane] = rx_next[lane];
    rx_new_hi[lane] = -1;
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
    train_setting = train_word(64, 32, 8, 4);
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
    int order [LANES];
    loop_self(1'b1);
    set_channels(CHANNEL_INVERT, CHANNEL_INVERT_DOWN, CHANNEL_PLAIN, CHANNEL_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    use_vectors();
    power_up();
    bring_up('1, CTRL_ENABLE, 12);

    // every lane once, in a random order, since each has its own release count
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
    for (int round = 0; round < LANES; round++) begin
      lane_reset_pulse(order[round], CTRL_ENABLE);
      wait_trained(LANES'(1) << order[round], 1'b0, 6000.0);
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
    train_setting = train_word(64, 32, 8, 4);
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
    train_setting = train_word(64, 32, 8, 4);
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
    train_setting = train_word(64, 32, 8, 4);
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

    // fab_rst_n keeps the rate requests, which scan may have left at 1
    wait_phy_settled(1'b0, 500.0);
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
    train_setting = train_word(64, 32, 8, 4);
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
    ahb_write(12'h11C, 32'h1);
    ahb_expect(12'h11C, 32'h0, "unused address 11C");
    ahb_write(12'h200, 32'h5A5A_5A5A);
    ahb_expect(12'h200, 32'h0, "unused address 200");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(lane_reg(2, LANE_STATUS), 32'h3FF);
    ahb_expect(lane_reg(2, LANE_STATUS), 32'h0, "LANE_STATUS after a write");
    ahb_write(lane_reg(6, DROPPED), 32'hFFFF);
    ahb_expect(lane_reg(6, DROPPED), 32'h0, "DROPPED after a write");
    ahb_write(lane_reg(3, LANE_CMD), CMD_CLEAR_ERROR | CMD_RX_RESTART);
    ahb_expect(lane_reg(3, LANE_STATUS), 32'h0, "LANE_STATUS after LANE_CMD on a disabled lane");
    ahb_expect(lane_reg(3, DROPPED), 32'h0, "DROPPED after LANE_CMD on a disabled lane");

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
    ahb_write(REG_IRQ_ENABLE, 32'h00FF_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'h00FF_FFFF, "IRQ_ENABLE");
    ahb_write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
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

  // lost symbols and wrong marker decisions (Design review, case 16)

  // every data symbol of a lane since its reset, at the DAC, is a frame
  // start when its index is a multiple of 32, as long as no padded symbol
  // has been sent
  function automatic int phase_ahead(int lane, int symbol);
    int phase;
    phase = dac_phase[lane];
    for (int index = dac_data_symbols[lane]; index <= symbol; index++) begin
      phase = (phase + ((index % FRAME_SYMBOLS == 0) ? CODE_FRAME : CODE_DATA)) % 4;
    end
    return phase;
  endfunction

  function automatic int training_sample(int phase, int index);
    logic [15:0] word;
    word = training_words[phase][index / 2];
    return (index % 2 == 0) ? int'($signed(word[7:0])) : int'($signed(word[15:8]));
  endfunction

  task automatic wait_picked_up(logic [LANES-1:0] lanes, real timeout_ns, string what);
    real deadline;
    bit open;
    deadline = $realtime + timeout_ns;
    do begin
      host_tick();
      open = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        open |= lanes[lane] && rx_damaged[lane];
      end
    end while (open && $realtime < deadline);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && rx_damaged[lane]) begin
        fail($sformatf("lane %0d: %s, beat %0d did not arrive in %0.0f ns", lane, what, rx_bound(lane), timeout_ns));
        rx_damaged[lane] = 0;
      end
    end
  endtask

  // m_axis_tready held low until every RX FIFO has overflowed
  task automatic overflow_rx_fifos();
    int seen [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      damage_from(lane, NEVER);
      seen[lane] = rx_faults_seen[lane];
    end
    rx_hold = 1;
    host_wait(int'(40.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    for (int lane = 0; lane < LANES; lane++) begin
      damage_from(lane, dac_data_symbols[source_of[lane]]);
    end
    rx_hold = 0;
    wait_picked_up('1, 4000.0, "after its RX FIFO overflowed");
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_faults_seen[lane] == seen[lane]) begin
        fail($sformatf("bench: lane %0d lost no symbol while m_axis_tready was held low", lane));
      end
    end
  endtask

  // One bin-14 value a lane turned by a quarter, a half or three quarters
  // of a turn at the DAC, in a symbol from 3 before to 3 after a frame
  // start. The extra samples are the difference of two training symbols,
  // which differ in their marker alone.
  task automatic marker_faults(int round);
    int target [LANES];
    int period [LANES];
    int phase [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      int combination;
      int position;
      int turn;
      int last;
      combination = (lane + LANES * round) % 21;
      position = combination % 7 - 3;
      turn = combination / 7 + 1;
      last = dac_data_symbols[lane] - 1;
      if (dac_lost[lane] || dac_codes[lane].size() == 0 || dac_codes[lane][$] == CODE_TRAINING) begin
        fail($sformatf("bench: lane %0d does not send data steadily", lane));
        continue;
      end
      target[lane] = FRAME_SYMBOLS * ((last + 1) / FRAME_SYMBOLS + 4) + position;
      period[lane] = dac_periods[lane] - 1 + (target[lane] - last);
      phase[lane] = phase_ahead(lane, target[lane]);
      for (int index = 0; index < SYMBOL_SAMPLES; index++) begin
        int difference;
        difference = training_sample((phase[lane] + turn) % 4, index) - training_sample(phase[lane], index);
        inject_samples[lane][index] = saturate8(difference);
      end
      inject_from[lane] = dac_base[lane] + dac_start[lane] + SYMBOL_CYCLES * period[lane];
      damage_from(lane, target[lane] + 1);
      $display("lane %0d: bin 14 of data symbol %0d, %0d from a frame start, turned by %0d quarters", lane, target[lane],
               position, turn);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while (dac_periods[lane] <= period[lane] && !dac_lost[lane]) begin
        host_tick();
      end
      inject_from[lane] = -1;
      if (dac_lost[lane] || dac_data_index[lane][period[lane]] != target[lane] || dac_phases[lane][period[lane]] != phase[lane]) begin
        fail($sformatf("bench: lane %0d did not send data symbol %0d at phase %0d where its bin 14 was turned", lane, target[lane],
                       phase[lane]));
      end
    end
    wait_picked_up('1, 4000.0, "after a wrong marker decision");
  endtask

  task automatic test_lost_symbol();
    int damaged;
    loop_self(1'b1);
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane % 4)
        0: tx_bitload[lane] = 24'hFFFFFF;
        1: tx_bitload[lane] = 24'hFFFFFE;
        2: tx_bitload[lane] = 24'hAAAAAA;
        default: tx_bitload[lane] = 24'hE4E4E4;
      endcase
      rx_bitload[lane] = tx_bitload[lane];
    end
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    tx_weighted = 1;
    power_up();
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 40, 4000.0, "traffic before the faults");
    overflow_rx_fifos();
    damaged = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      damaged -= rx_faults_seen[lane];
    end
    for (int round = 0; round < 3; round++) begin
      marker_faults(round);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      damaged += rx_faults_seen[lane];
      if (dac_padded[lane] != 0) begin
        fail($sformatf("bench: lane %0d sent a padded symbol, so its frames no longer start at whole multiples of its beats", lane));
      end
    end
    $display("%0d of the %0d turned markers damaged their lane's beats", damaged, 3 * LANES);
    if (damaged == 0) begin
      fail("bench: no turned marker damaged a lane's beats");
    end
    wait_received('1, 24, 4000.0, "traffic after the faults");
    dac_watch_done = 1;
    drain_and_check('1, 4000.0);
  endtask

  // padded symbols (Design review, case 19)

  // a transfer followed by a pause longer than the mapper's idle count ends
  // at m_axis, flushed by the padded symbols that its last bits need
  task automatic transfer(int lane, int beats, int short_pause, output real latency_ns);
    int bits;
    int padded_before;
    int expected;
    real deadline;
    real last_ns;
    bits = payload_bits(tx_bitload[lane]);
    padded_before = dac_padded[lane];
    expected = padded_symbols(beats + short_pause * beats, bits);
    for (int part = 0; part <= short_pause; part++) begin
      if (part > 0) begin
        host_wait(IDLE_CYCLES / 2);
      end
      tx_limit[lane] = tx_sent[lane] + beats;
      while (tx_sent[lane] < tx_limit[lane]) begin
        host_tick();
      end
    end
    last_ns = $realtime;
    deadline = $realtime + 3000.0;
    while (rx_next[lane] < tx_sent[lane] && $realtime < deadline) begin
      host_tick();
    end
    latency_ns = $realtime - last_ns;
    if (rx_next[lane] < tx_sent[lane]) begin
      fail($sformatf("lane %0d: %0d of a transfer of %0d beats at %0d bits a symbol had not reached m_axis %0.0f ns after its last beat",
                     lane, tx_sent[lane] - rx_next[lane], (short_pause + 1) * beats, bits, $realtime - last_ns));
    end
    host_wait(2 * IDLE_CYCLES);
    if (dac_padded[lane] - padded_before != expected) begin
      fail($sformatf("lane %0d: a transfer of %0d beats at %0d bits a symbol was flushed by %0d padded symbols, expected %0d", lane,
                     (short_pause + 1) * beats, bits, dac_padded[lane] - padded_before, expected));
    end
  endtask

  // A beat that reaches the mapper in its 64th idle cycle clears the count and
  // no padded symbol is sent, while one a cycle later follows the padded
  // symbol (Interface, Host streams). The beat is placed from the last beat
  // of an eight-beat transfer into an empty gearbox, which at 70 or 72 bits a
  // symbol fills seven symbols and leaves 22 or 8 bits held. The gearbox goes
  // idle 31 cycles after the router pushes that last beat, so a beat taken
  // EDGE_TICKS cycles after it is pushed in the 64th idle cycle. At 70 bits
  // the last two words of the seventh symbol are taken with fewer than 70
  // bits held and no beat waiting, so a count that also ran during them
  // would reach 64 two cycles early.
  localparam int EDGE_BEATS = 8;
  localparam int EDGE_TICKS = 31 + IDLE_CYCLES - 1;

  task automatic idle_edge(int lane, int late);
    int bits;
    int held;
    int padded_before;
    int expected;
    longint last_tick;
    longint target;
    real deadline;
    bits = payload_bits(tx_bitload[lane]);
    held = (64 * EDGE_BEATS) % bits;
    if (bits != 70 && bits != 72) begin
      fail($sformatf("bench: the idle edge is placed for 70 or 72 bits a symbol, lane %0d has %0d", lane, bits));
      return;
    end
    padded_before = dac_padded[lane];
    tx_limit[lane] = tx_sent[lane] + EDGE_BEATS;
    while (tx_sent[lane] < tx_limit[lane]) begin
      host_tick();
    end
    last_tick = tx_ticks[lane][$];
    target = last_tick + EDGE_TICKS + late;

    // the limit is raised between two ticks, the driver presents the beat at
    // the next tick and the router takes it at the one after
    while (host_ticks < target - 2) begin
      host_tick();
    end
    #0.3;
    tx_limit[lane] = tx_sent[lane] + 1;
    while (tx_sent[lane] < tx_limit[lane]) begin
      host_tick();
    end
    if (tx_ticks[lane][$] != target) begin
      fail($sformatf("bench: lane %0d took the beat after a pause at tick %0d, %0d ticks after the one it was placed for", lane,
                     tx_ticks[lane][$], tx_ticks[lane][$] - target));
    end
    expected = late ? 1 + padded_symbols(1, bits) : padded_symbols(EDGE_BEATS + 1, bits);
    deadline = $realtime + 3000.0;
    while (rx_next[lane] < tx_sent[lane] && $realtime < deadline) begin
      host_tick();
    end
    if (rx_next[lane] < tx_sent[lane]) begin
      fail($sformatf("lane %0d: %0d beats of a transfer paused for %0d idle cycles had not reached m_axis after 3000 ns", lane,
                     tx_sent[lane] - rx_next[lane], IDLE_CYCLES + late - 1));
    end
    host_wait(2 * IDLE_CYCLES);
    if (dac_padded[lane] - padded_before != expected) begin
      fail($sformatf("lane %0d: a beat pushed in idle cycle %0d after %0d bits were left held was followed by %0d padded symbols, expected %0d",
                     lane, IDLE_CYCLES + late, held, dac_padded[lane] - padded_before, expected));
    end
  endtask

  real transfer_longest [LANES];
  int transfers_done = 0;

  task automatic transfers(int lane);
    real latency_ns;
    real longest_ns;
    longest_ns = 0.0;
    for (int beats = 1; beats <= 12; beats++) begin
      if (beats == 10) begin
        continue;
      end
      transfer(lane, beats, 0, latency_ns);
      longest_ns = (latency_ns > longest_ns) ? latency_ns : longest_ns;
    end

    // a pause shorter than the idle count sends no padded symbol
    transfer(lane, 3, 1, latency_ns);
    transfer_longest[lane] = longest_ns;
    transfers_done++;
  endtask

  task automatic test_padding();
    int held;
    loop_self(1'b1);
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane)
        0, 1, 2: tx_bitload[lane] = 24'hFFFFFE;
        3, 4: tx_bitload[lane] = 24'hFFFFFF;
        5: tx_bitload[lane] = 24'h639CE4;
        6: tx_bitload[lane] = 24'hAAAAAA;
        default: tx_bitload[lane] = 24'h555555;
      endcase
      rx_bitload[lane] = tx_bitload[lane];
    end
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    bring_up_quiet('1);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_limit[lane] = 0;
    end
    tx_run = 1;
    transfers_done = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      fork
        automatic int sending = lane;
        transfers(sending);
      join_none
    end
    wait (transfers_done == LANES);

    // a beat in the 64th idle cycle and in the 65th, on the lanes at 70 and 72 bits
    for (int lane = 0; lane < 5; lane++) begin
      idle_edge(lane, 0);
      idle_edge(lane, 1);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d, %0d bits a symbol: the last beat of a transfer reached m_axis at most %0.1f ns after it was sent", lane,
               payload_bits(tx_bitload[lane]), transfer_longest[lane]);
      tx_limit[lane] = 64'h7FFF_FFFF_FFFF;
    end

    // the training symbols in place of held back padded symbols, which the DAC check compares
    held = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      held += dac_held[lane];
    end
    $display("%0d padded symbols were held back behind a training symbol at the DAC", held);
    dac_watch_done = 1;
    drain_and_check('1, 3000.0);
  endtask

  // one end of a link reset alone (Design review, finding 15)

  task automatic test_one_sided_reset();
    int near;
    int far;
    longint quiet_count;
    int garbage;
    logic [31:0] status;
    loop_pairs();
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 24, 3000.0, "traffic before the reset");
    near = random_below(test_random, LANES);
    far = source_of[near];

    // near end reset alone; the far end's receiver keeps the old timing and
    // takes garbage until it is restarted on the near end's training
    ahb_write(lane_reg(near, LANE_CTRL), CTRL_ENABLE | CTRL_RESET);
    damage_from(near, NEVER);
    note_restart(LANES'(1) << far, 8, 4);
    rx_loose[far] = 1;
    host_wait(lane_reset_cycles(pll_a_ns));
    ahb_write(lane_reg(near, LANE_CTRL), CTRL_ENABLE);
    watch_dac(LANES'(1) << near, 1'b0);
    wait_status(LANES'(1) << near, STATUS_READY, STATUS_READY, 400.0, "ready after its reset");
    host_wait(int'(3.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    ahb_write(lane_reg(far, LANE_CMD), CMD_RX_RESTART);
    wait_status(LANES'(1) << far, STATUS_LOCKED, 32'h0, 200.0, "restarted");
    wait_trained(LANES'(1) << far, 1'b0, 3000.0);
    host_wait(100);
    garbage = rx_loose_count[far];
    rx_loose[far] = 0;

    // the near end locks on the far end's data but stores none of it
    quiet_count = rx_count[near];
    wait_status(LANES'(1) << near, STATUS_LOCKED | STATUS_TRAINED | STATUS_RX_WAIT, STATUS_LOCKED | STATUS_RX_WAIT, 2000.0,
                "waiting for training");
    host_wait(int'(40.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    ahb_read(lane_reg(near, LANE_STATUS), status);
    if ((status & (STATUS_LOCKED | STATUS_TRAINED | STATUS_RX_WAIT)) != (STATUS_LOCKED | STATUS_RX_WAIT)) begin
      fail($sformatf("lane %0d: LANE_STATUS %03h while the far end sends data after its reset, expected rx_wait", near, status));
    end
    if (rx_count[near] != quiet_count) begin
      fail($sformatf("lane %0d delivered %0d beats while it waited for training", near, rx_count[near] - quiet_count));
    end

    // the far end sends training until the near end has trained
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE | CTRL_TX_TRAIN);
    wait_trained(LANES'(1) << near, 1'b0, 3000.0);
    ahb_read(lane_reg(near, LANE_STATUS), status);
    if (status & STATUS_RX_WAIT) begin
      fail($sformatf("lane %0d still shows rx_wait once trained, LANE_STATUS %03h", near, status));
    end
    if (rx_count[near] != quiet_count) begin
      fail($sformatf("lane %0d delivered %0d beats before it was trained", near, rx_count[near] - quiet_count));
    end
    if (dac_lost[far]) begin
      fail($sformatf("bench: the DAC of lane %0d is no longer followed", far));
    end
    damage_from(near, dac_data_symbols[far]);
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE);
    wait_picked_up(LANES'(1) << near, 4000.0, "after the far end's training");
    $display("lane %0d took %0d wrong beats from lane %0d before its receive restart", far, garbage, near);
    wait_received('1, 24, 3000.0, "traffic after the one-sided reset");
    dac_watch_done = 1;
    drain_and_check('1, 3000.0);
  endtask

  // PHY rate handshake (Design review, case 18)

  task automatic wait_request(int lane, int changes, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (phy_changes[lane] == changes && $realtime < deadline) begin
      host_tick();
    end
    if (phy_changes[lane] == changes) begin
      fail($sformatf("lane %0d: phy_rate_%0d did not change in %0.0f ns %s", lane, lane, timeout_ns, what));
    end
  endtask

  task automatic check_settled(logic [LANES-1:0] lanes, logic [LANES-1:0] reduced, string when);
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] value;
    mask = STATUS_RATE | STATUS_RATE_PENDING | STATUS_RATE_ERROR | STATUS_PHY_RATE | STATUS_PHY_RATE_ACK | STATUS_READY;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      value = STATUS_READY | (reduced[lane] ? (STATUS_RATE | STATUS_PHY_RATE | STATUS_PHY_RATE_ACK) : 32'h0);
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      if ((status & mask) != value) begin
        fail($sformatf("lane %0d: LANE_STATUS %03h %s, expected the handshake settled at %0d", lane, status, when, reduced[lane]));
      end
    end
  endtask

  // training symbols at the DAC once the PHY has acknowledged the new rate,
  // which must cover the whole tx_train count
  task automatic check_training_after(int lane, bit rate, int train_count);
    logic [15:0] words [$];
    longint seen;
    int first;
    int count;
    int phase;
    real deadline;
    deadline = $realtime + 4000.0;
    while ((phy_rate_ack[lane] !== rate || converter_select[lane] !== rate) && $realtime < deadline) begin
      @(posedge pll_a);
    end
    seen = dac_count[lane];
    while (words.size() < 400 + SYMBOL_CYCLES * (train_count + 2)) begin
      while (dac_count[lane] == seen) begin
        @(dac_sampled);
      end
      seen = dac_count[lane];
      words.push_back(dac_word[lane]);
    end
    first = -1;
    phase = -1;
    for (int index = 0; index < 400 && first < 0 && index + SYMBOL_CYCLES <= words.size(); index++) begin
      for (int which = 0; which < 4 && first < 0; which++) begin
        bit same;
        same = 1;
        for (int word = 0; word < SYMBOL_CYCLES && same; word++) begin
          same = (words[index + word] === training_words[which][word]);
        end
        if (same) begin
          first = index;
          phase = which;
        end
      end
    end
    count = 0;
    while (first >= 0 && first + SYMBOL_CYCLES * (count + 1) <= words.size()) begin
      bit same;
      same = 1;
      for (int word = 0; word < SYMBOL_CYCLES && same; word++) begin
        same = (words[first + SYMBOL_CYCLES * count + word] === training_words[(phase + 2 * count) % 4][word]);
      end
      if (!same) begin
        break;
      end
      count++;
    end
    if (count < train_count) begin
      fail($sformatf("lane %0d sent %0d training symbols after its PHY acknowledged rate %0d, fewer than its %0d", lane, count, rate,
                     train_count));
    end
  endtask

  // A switch to the reduced rate, and a lane reset with a new rate 3
  // cycles after its request, while the PHY acknowledges from 1 cycle
  // before the reset to 23 cycles after it, one cycle later on each lane
  // and round.
  task automatic phy_sweep();
    for (int round = 0; round < 3; round++) begin
      logic [LANES-1:0] reduced;
      for (int lane = 0; lane < LANES; lane++) begin
        int changes;
        int offset;
        offset = LANES * round + lane;
        reduced[lane] = random_below(test_random, 2);
        phy_delay_ns[lane] = 0.5 + offset * fab_ns;
        changes = phy_changes[lane];
        ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | CTRL_RATE);
        wait_request(lane, changes, 1000.0, "after a switch to the reduced rate");
        ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | CTRL_RESET | (reduced[lane] ? CTRL_RATE : 32'h0));
        note_reset(LANES'(1) << lane, 8, 4);
        host_wait(lane_reset_cycles(pll_a_ns));
        ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | (reduced[lane] ? CTRL_RATE : 32'h0));
      end
      wait_trained(reduced, 1'b1, 8000.0);
      wait_trained(~reduced, 1'b0, 8000.0);
      check_settled('1, reduced, "after a reset in a pending handshake");
      check_no_timeout('1, "after a reset in a pending handshake");
      wait_received('1, 8, 3000.0, "traffic after a reset in a pending handshake");
      write_lanes('1, LANE_CTRL, CTRL_ENABLE);
      wait_trained('1, 1'b0, 8000.0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      phy_delay_ns[lane] = 20.0 + 3.0 * lane;
    end
  endtask

  task automatic check_no_timeout(logic [LANES-1:0] lanes, string when);
    logic [31:0] data;
    ahb_read(REG_IRQ_STATUS, data);
    if ((data >> IRQ_RATE_TIMEOUT) & 32'(lanes)) begin
      fail($sformatf("IRQ_STATUS %06h %s: a rate acknowledge timed out", data, when));
    end
  endtask

  // the PHY acknowledges from 300 ns to 965 ns after each request, under
  // the time-out, and each lane sends and receives only once its PHY runs
  // on the new rate
  task automatic phy_late(int watched);
    logic [31:0] status;
    int changes;
    bit pending_seen;
    ahb_write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    for (int rate = 1; rate >= 0; rate--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        phy_delay_ns[lane] = 300.0 + 95.0 * ((lane + rate * 3) % LANES);
        fork
          automatic int checked = lane;
          automatic bit wanted = rate;
          check_training_after(checked, wanted, int'(train_setting[7:0]));
        join_none
      end
      changes = phy_changes[watched];
      write_lanes('1, LANE_CTRL, CTRL_ENABLE | (rate ? CTRL_RATE : 32'h0));
      wait_request(watched, changes, 1000.0, "after a rate switch");

      // the receiver may still store the far end's last data symbols in the
      // first 32 cycles of the switch
      host_wait(int'(32.0 * pll_b_ns / fab_ns) + 8);
      pending_seen = 0;
      do begin
        ahb_read(lane_reg(watched, LANE_STATUS), status);
        if (((status & STATUS_PHY_RATE) != 0) == rate && ((status & STATUS_PHY_RATE_ACK) != 0) != rate) begin
          pending_seen = 1;
          if ((status & (STATUS_BUSY | STATUS_RATE_PENDING | STATUS_RATE_ERROR | STATUS_LOCKED | STATUS_TRAINED | STATUS_PHY_RATE))
              != (STATUS_BUSY | STATUS_RATE_PENDING | (rate ? STATUS_PHY_RATE : 32'h0))) begin
            fail($sformatf("lane %0d: LANE_STATUS %03h while its PHY has not acknowledged rate %0d", watched, status, rate));
          end
        end
        host_wait(40);
      end while (phy_rate_ack[watched] !== rate);
      if (!pending_seen) begin
        fail($sformatf("bench: the late acknowledge of lane %0d was not seen pending", watched));
      end

      // busy stays up through the tx_train symbols that follow the acknowledge
      host_wait(int'(16.0 * SYMBOL_CYCLES * (rate ? pll_b_ns : pll_a_ns) / fab_ns));
      ahb_read(lane_reg(watched, LANE_STATUS), status);
      if ((status & (STATUS_BUSY | STATUS_PHY_RATE_ACK)) != (STATUS_BUSY | (rate ? STATUS_PHY_RATE_ACK : 32'h0))) begin
        fail($sformatf("lane %0d: LANE_STATUS %03h 16 symbols after its PHY acknowledged rate %0d, expected busy through its training",
                       watched, status, rate));
      end
      wait_trained('1, rate, 8000.0);
      check_settled('1, {LANES{rate[0]}}, "after a late acknowledge");
      ahb_read(REG_IRQ_STATUS, status);
      if (status != 32'h0000_FFFF) begin
        fail($sformatf("IRQ_STATUS %06h after switches with late acknowledges, expected every switch and training only", status));
      end
      ahb_write(REG_IRQ_STATUS, 32'h00FF_FFFF);
      wait_received('1, 8, 3000.0, "traffic after a late acknowledge");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      phy_delay_ns[lane] = 20.0 + 3.0 * lane;
    end
  endtask

  // pll_b stopped while one lane asks for it: its PHY never acknowledges,
  // the lane is in rate error after 1024 fab_clk cycles and its host beats
  // are dropped and counted, while the other lanes go on
  task automatic phy_dead(int dead);
    logic [31:0] status;
    logic [31:0] data;
    longint waiting;
    longint taken;
    longint quiet;
    int changes;
    real asked_ns;
    real cleared_ns;
    real cycles;
    ahb_write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    ahb_write(REG_IRQ_ENABLE, 32'h1 << (IRQ_RATE_TIMEOUT + dead));
    pll_b_stopped = 1;
    host_wait(8);

    // beats before the switch still come back; those taken after it are lost
    rx_resync[dead] = 1;
    rx_old_left[dead] = 1000000;
    rx_old_deadline[dead] = 64'h7FFF_FFFF_FFFF;
    rx_new_lo[dead] = 64'h7FFF_FFFF_FFFF;
    rx_new_hi[dead] = 64'h7FFF_FFFF_FFFF;
    changes = phy_changes[dead];
    ahb_write(lane_reg(dead, LANE_CTRL), CTRL_ENABLE | CTRL_RATE);
    wait_request(dead, changes, 1000.0, "after a switch to the stopped pll_b");
    asked_ns = phy_request_ns[dead];

    // the lane's clock stops, its buffers fill and one of its beats waits
    // at the router until the error drops it
    waiting = -1;
    taken = tx_total;
    quiet = host_ticks;
    while (irq !== 1'b1 && $realtime < asked_ns + 1.5 * RATE_TIMEOUT_CYCLES * fab_ns) begin
      host_tick();
      if (tx_total != taken) begin
        taken = tx_total;
        quiet = host_ticks;
      end else if (host_ticks - quiet == 100 && waiting < 0) begin
        if (tx_last_lane != dead && tx_previous_lane != dead) begin
          fail($sformatf("the host stream stopped at beats for lanes %0d and %0d, not at one for lane %0d whose clock stopped",
                         tx_previous_lane, tx_last_lane, dead));
        end
        waiting = tx_sent[dead] - 1;
      end
    end
    cycles = ($realtime - asked_ns) / fab_ns;
    if (irq !== 1'b1) begin
      fail($sformatf("lane %0d: no rate time-out %0.0f fab_clk cycles after its request for the stopped pll_b", dead, cycles));
    end else if (cycles < RATE_TIMEOUT_CYCLES || cycles > RATE_TIMEOUT_CYCLES + 8) begin
      fail($sformatf("lane %0d: irq rose %0.1f fab_clk cycles after its request for the stopped pll_b, expected 1024 to 1032", dead,
                     cycles));
    end
    if (waiting < 0) begin
      fail($sformatf("bench: no beat for lane %0d waited at the router when its rate error was set", dead));
    end
    ahb_expect(REG_IRQ_STATUS, 32'h1 << (IRQ_RATE_TIMEOUT + dead), "IRQ_STATUS after the rate time-out");
    ahb_read(lane_reg(dead, LANE_STATUS), status);
    if ((status & (STATUS_READY | STATUS_RATE_ERROR | STATUS_RATE_PENDING | STATUS_PHY_RATE | STATUS_PHY_RATE_ACK))
        != (STATUS_RATE_ERROR | STATUS_RATE_PENDING | STATUS_PHY_RATE)) begin
      fail($sformatf("lane %0d: LANE_STATUS %03h in rate error, expected rate_error and rate_pending with phy_rate 1", dead, status));
    end
    wait_received('1 & ~(LANES'(1) << dead), 12, 3000.0, "traffic beside a lane in rate error");
    check_settled('1 & ~(LANES'(1) << dead), '0, "beside a lane in rate error");
    tx_allowed[dead] = 0;
    host_wait(20);
    if (s_axis_tvalid && int'(s_axis_tdest) == dead) begin
      host_wait(4);
    end
    ahb_read(lane_reg(dead, DROPPED), data);
    if (data != 32'(tx_sent[dead] - waiting)) begin
      fail($sformatf("lane %0d: DROPPED reads %0d, but %0d of its beats reached the router in rate error", dead, data,
                     tx_sent[dead] - waiting));
    end
    $display("lane %0d: rate error %0.1f fab_clk cycles after its request, %0d host beats dropped", dead, cycles, data);

    // a clear while the acknowledge still differs starts the count again
    ahb_write(lane_reg(dead, LANE_CMD), CMD_CLEAR_ERROR);
    cleared_ns = $realtime;
    ahb_write(REG_IRQ_STATUS, 32'h1 << (IRQ_RATE_TIMEOUT + dead));
    ahb_read(lane_reg(dead, LANE_STATUS), status);
    if ((status & (STATUS_READY | STATUS_RATE_ERROR | STATUS_RATE_PENDING)) != STATUS_RATE_PENDING) begin
      fail($sformatf("lane %0d: LANE_STATUS %03h after its rate error was cleared with the request still pending", dead, status));
    end
    ahb_expect(lane_reg(dead, DROPPED), 32'h0, "DROPPED after the rate error was cleared");
    while (irq !== 1'b1 && $realtime < cleared_ns + 1.5 * RATE_TIMEOUT_CYCLES * fab_ns) begin
      host_tick();
    end
    cycles = ($realtime - cleared_ns) / fab_ns;
    if (irq !== 1'b1 || cycles < RATE_TIMEOUT_CYCLES - 4 || cycles > RATE_TIMEOUT_CYCLES + 8) begin
      fail($sformatf("lane %0d: the rate error came back %0.1f fab_clk cycles after it was cleared, expected about 1024", dead, cycles));
    end

    // once pll_b runs, the PHY acknowledges the old request, the request
    // returns to 0, and the lane leaves its error at full rate
    pll_b_stopped = 0;
    ahb_write(lane_reg(dead, LANE_CTRL), CTRL_ENABLE);
    while ((phy_rate[dead] !== 1'b0 || phy_rate_ack[dead] !== 1'b0) && $realtime < cleared_ns + 4000.0) begin
      host_tick();
    end
    if (phy_rate[dead] !== 1'b0 || phy_rate_ack[dead] !== 1'b0) begin
      fail($sformatf("lane %0d: the rate request did not return to 0 once pll_b ran", dead));
    end
    watch_dac(LANES'(1) << dead, 1'b0);
    ahb_write(lane_reg(dead, LANE_CMD), CMD_CLEAR_ERROR);
    ahb_write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    rx_old_left[dead] = 0;
    rx_new_lo[dead] = tx_sent[dead];
    rx_new_hi[dead] = tx_sent[dead];
    tx_allowed[dead] = 1;
    wait_trained(LANES'(1) << dead, 1'b0, 4000.0);
    check_settled(LANES'(1) << dead, '0, "after its rate error");
    ahb_expect(lane_reg(dead, DROPPED), 32'h0, "DROPPED after the rate error");
    wait_received('1, 12, 3000.0, "traffic after a rate error");
  endtask

  task automatic test_phy_rate();
    int watched;
    loop_self(1'b0);
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    power_up();
    bring_up('1, CTRL_ENABLE, 8);
    phy_sweep();
    watched = random_below(test_random, LANES);
    phy_late(watched);
    phy_dead((watched + 1 + random_below(test_random, LANES - 1)) % LANES);

    // phy_rst_n clears the requests of the lanes at the reduced rate
    write_lanes(8'h0F, LANE_CTRL, CTRL_ENABLE | CTRL_RATE);
    wait_trained(8'h0F, 1'b1, 6000.0);
    random_delay_ticks(40);
    random_offset();
    phy_rst_n = 1'b0;
    note_reset('1, 8, 4);
    #30.0;
    phy_rst_n = 1'b1;
    wait_trained(8'h0F, 1'b1, 8000.0);
    wait_trained(8'hF0, 1'b0, 8000.0);
    check_settled('1, 8'h0F, "after phy_rst_n");
    check_no_timeout('1, "after phy_rst_n");
    wait_received('1, 8, 3000.0, "traffic after phy_rst_n");
    drain_and_check('1, 4000.0);
  endtask

  // frame check of release 1.1 (Specification, Marker and framing, Frame check)

  // irq as the host samples it
  longint irq_rise_tick = -1;
  longint irq_fall_tick = -1;
  bit irq_high = 0;

  always @(posedge host_clk) begin
    #0.05;
    if (irq === 1'b1 && !irq_high) begin
      irq_rise_tick = host_ticks;
    end
    if (irq !== 1'b1 && irq_high) begin
      irq_fall_tick = host_ticks;
    end
    irq_high = (irq === 1'b1);
  end

  task automatic read_frame_errors(int lane, output int errors, output int overflows);
    logic [31:0] data;
    ahb_read(lane_reg(lane, FRAME_ERRORS), data);
    errors = int'(data[15:0]);
    overflows = int'(data[31:16]);
  endtask

  task automatic expect_frame_clear(logic [LANES-1:0] lanes, string when);
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      if (status & STATUS_FRAME) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h %s, expected frame_lost, far_restart and rx_overflow clear", lane, status, when));
      end
      ahb_expect(lane_reg(lane, FRAME_ERRORS), 32'h0, $sformatf("FRAME_ERRORS of lane %0d %s", lane, when));
    end
  endtask

  // no lane in the mask may report a loss of frame or a far-end restart
  task automatic check_no_halt(logic [LANES-1:0] lanes, string when);
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      if (status & (STATUS_FRAME_LOST | STATUS_FAR_RESTART)) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h %s, frame_lost or far_restart set", lane, status, when));
      end
    end
    ahb_read(REG_IRQ_STATUS, status);
    if ((status >> IRQ_FRAME) & 32'(lanes)) begin
      fail($sformatf("IRQ_STATUS %08h %s, a demapper reported a loss of frame or a far-end restart", status, when));
    end
  endtask

  // Bin 14 of one data symbol of each lane in the mask turned by turn
  // quarters at its DAC, position symbols from a frame start that lies
  // frames ahead. The extra
  // samples are differences of training symbols, as in marker_faults. With
  // damage set, each lane's beats may be damaged from the turned symbol on.
  int fault_target [LANES];
  bit fault_placed [LANES];

  task automatic turn_markers(logic [LANES-1:0] lanes, int position [LANES], int turn [LANES], int frames, bit damage,
                              input bit retry = 0);
    int period [LANES];
    int phase [LANES];
    logic [LANES-1:0] pending;
    logic [LANES-1:0] opened;
    for (int lane = 0; lane < LANES; lane++) begin
      int last;
      int frame;
      if (!lanes[lane]) begin
        continue;
      end
      last = dac_data_symbols[lane] - 1;
      if (dac_lost[lane] || dac_codes[lane].size() == 0 || dac_codes[lane][$] == CODE_TRAINING || dac_codes[lane][$] == CODE_PADDED
          || dac_frame_symbols[lane].size() == 0) begin
        fail($sformatf("bench: lane %0d does not send data steadily", lane));
        continue;
      end
      frame = dac_frame_symbols[lane][$];
      fault_target[lane] = frame + FRAME_SYMBOLS * ((last + 1 - frame) / FRAME_SYMBOLS + frames) + position[lane];
      period[lane] = dac_periods[lane] - 1 + (fault_target[lane] - last);
      phase[lane] = dac_phase[lane];
      for (int index = last + 1; index <= fault_target[lane]; index++) begin
        phase[lane] = (phase[lane] + (((index - frame) % FRAME_SYMBOLS == 0) ? CODE_FRAME : CODE_DATA)) % 4;
      end
      for (int index = 0; index < SYMBOL_SAMPLES; index++) begin
        inject_samples[lane][index] = saturate8(training_sample((phase[lane] + turn[lane]) % 4, index)
                                                - training_sample(phase[lane], index));
      end
      inject_tick[lane] = -1;
      inject_from[lane] = dac_base[lane] + dac_start[lane] + SYMBOL_CYCLES * period[lane];
    end
    // the damage window opens as the turned symbol leaves the DAC
    pending = lanes;
    opened = '0;
    while (pending != '0) begin
      host_tick();
      for (int lane = 0; lane < LANES; lane++) begin
        if (damage && pending[lane] && !opened[lane] && dac_periods[lane] >= period[lane]) begin
          damage_from(lane, fault_target[lane]);
          opened[lane] = 1'b1;
        end
        if (pending[lane] && (dac_periods[lane] > period[lane] + 1 || dac_lost[lane])) begin
          pending[lane] = 1'b0;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      inject_from[lane] = -1;
      fault_placed[lane] = !dac_lost[lane] && dac_data_index[lane][period[lane]] == fault_target[lane]
                           && dac_phases[lane][period[lane]] == phase[lane];
      if (!fault_placed[lane] && !retry) begin
        fail($sformatf("bench: lane %0d did not send data symbol %0d at phase %0d where its bin 14 was turned", lane,
                       fault_target[lane], phase[lane]));
      end
    end
  endtask

  // two early frame starts a frame apart on the DAC of a lane: the first
  // makes two frame errors and the second the third, a loss of frame; a
  // fault that a training gap or a padded symbol moved is sent again
  task automatic lose_frame(int lane);
    int position [LANES];
    int turn [LANES];
    for (int other = 0; other < LANES; other++) begin
      position[other] = 8;
      turn[other] = 1;
    end
    for (int fault = 0; fault < 2; fault++) begin
      int tries;
      tries = 0;
      do begin
        turn_markers(LANES'(1) << lane, position, turn, 1, 1'b0, 1'b1);
        tries++;
      end while (!fault_placed[lane] && tries < 3);
      if (!fault_placed[lane]) begin
        fail($sformatf("bench: lane %0d did not send the data symbols where its bin 14 was turned", lane));
      end
    end
  endtask

  // The recovery of the Interface (Frame status and recovery) on the end
  // that reported: restart its receiver and clear its status, the far end
  // sends training until it is trained, and then the far end is trained in
  // turn if it waits. Each end then delivers from the other's next frame.
  task automatic recover(int near, longint base);
    int far;
    logic [31:0] status;
    far = source_of[near];
    ahb_write(REG_IRQ_STATUS, 32'h1 << (IRQ_TRAINED + near));
    ahb_write(lane_reg(near, LANE_CMD), CMD_RX_RESTART | CMD_CLEAR_FRAME);
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE | CTRL_TX_TRAIN);
    wait_trained_irq(near, 4000.0, "trained after its recovery");
    rx_silent[near] = 0;
    rx_frame_wait[near] = 1;
    rx_frame_base[near] = base;
    rx_frame_after_ns[near] = $realtime;
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE);
    if (far == near) begin
      return;
    end
    ahb_read(lane_reg(far, LANE_STATUS), status);
    if (status & STATUS_RX_WAIT) begin
      ahb_write(REG_IRQ_STATUS, 32'h1 << (IRQ_TRAINED + far));
      ahb_write(lane_reg(near, LANE_CTRL), CTRL_ENABLE | CTRL_TX_TRAIN);
      wait_trained_irq(far, 4000.0, "trained after its far end's recovery");
      if (!rx_frame_any[far]) begin
        rx_frame_after_ns[far] = $realtime;
      end
      ahb_write(lane_reg(near, LANE_CTRL), CTRL_ENABLE);
    end
  endtask

  // rx_trained rising, as IRQ_STATUS bit 8+N shows it
  task automatic wait_trained_irq(int lane, real timeout_ns, string what);
    logic [31:0] data;
    real deadline;
    deadline = $realtime + timeout_ns;
    do begin
      ahb_read(REG_IRQ_STATUS, data);
    end while (!data[IRQ_TRAINED + lane] && $realtime < deadline);
    if (!data[IRQ_TRAINED + lane]) begin
      fail($sformatf("lane %0d: %s not reached in %0.0f ns, IRQ_STATUS %08h", lane, what, timeout_ns, data));
    end
  endtask

  task automatic wait_resumed(logic [LANES-1:0] lanes, real timeout_ns);
    real deadline;
    bit waiting;
    deadline = $realtime + timeout_ns;
    do begin
      host_tick();
      waiting = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        waiting |= lanes[lane] && rx_frame_wait[lane];
      end
    end while (waiting && $realtime < deadline);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && rx_frame_wait[lane]) begin
        fail($sformatf("lane %0d delivered nothing in %0.0f ns after its recovery", lane, timeout_ns));
        rx_frame_wait[lane] = 0;
      end
    end
  endtask

  // waits for the irq of a lane's frame bit, which alone is enabled; the
  // demapper may still deliver beats that were complete before its report
  task automatic wait_report(int lane, real timeout_ns, output real report_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (irq !== 1'b1 && $realtime < deadline) begin
      host_tick();
    end
    report_ns = $realtime;
    if (irq !== 1'b1) begin
      fail($sformatf("lane %0d reported neither frame_lost nor far_restart in %0.0f ns", lane, timeout_ns));
      report_ns = -1.0;
    end
    host_wait(16);
    rx_unreported[lane] = 0;
    rx_silent[lane] = 1;
  endtask

  // Stored symbols that a lane decided on its source's old symbol timing
  // before report_ns, from the old period that holds the source's reset:
  // every period less those whose bin 14 shows a training decision, which
  // is never stored. Only periods stored by report_ns are counted.
  function automatic int stale_symbols(int source, longint old_ref, longint reset_count, real report_ns);
    logic [15:0] words [SYMBOL_CYCLES];
    longint first_period;
    real re;
    real im;
    real last_re;
    real last_im;
    int count;
    bit known_last;
    count = 0;
    known_last = 0;
    first_period = (reset_count - old_ref) / SYMBOL_CYCLES;
    for (longint period = first_period - 1; ; period++) begin
      longint first;
      first = old_ref + SYMBOL_CYCLES * period - raw_first[source];
      if (first < 0) begin
        continue;
      end
      if (first + SYMBOL_CYCLES > raw_words[source].size()) begin
        break;
      end
      if (raw_times[source][first] > report_ns - STORE_CYCLES * pll_a_ns) begin
        break;
      end
      for (int word = 0; word < SYMBOL_CYCLES; word++) begin
        words[word] = raw_words[source][first + word];
      end
      marker_bin(words, re, im);
      if (period >= first_period) begin
        real step_re;
        real step_im;
        real size;
        step_re = re * last_re + im * last_im;
        step_im = im * last_re - re * last_im;
        size = $sqrt(step_re * step_re + step_im * step_im);
        if (!known_last || !(step_re + step_im < -0.2 * size && step_re - step_im < -0.2 * size)) begin
          count++;
        end
      end
      last_re = re;
      last_im = im;
      known_last = 1;
    end
    return count;
  endfunction

  // The far end of one link reset alone in mid-traffic, its release placed
  // so that its new symbol timing starts cycles lane cycles after the old
  // (-1 for wherever it falls). The far end's host beats stop shortly
  // before, so that its new stream starts at a known beat while its DAC
  // still sends data.
  int far_offset = -1;

  task automatic far_reset_round(int near, int cycles, inout longint latency);
    int far;
    longint old_ref;
    longint reset_count;
    longint clear_count;
    longint new_ref;
    longint base;
    int offset;
    int stale;
    real reset_ns;
    real report_ns;
    logic [31:0] status;
    far = source_of[near];
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_IRQ_ENABLE, 32'h1 << (IRQ_FRAME + near));
    old_ref = dac_base[far] + dac_start[far];
    raw_words[far].delete();
    raw_times[far].delete();
    raw_on[far] = 1;
    tx_allowed[far] = 0;
    host_wait(8);
    while (s_axis_tvalid && int'(s_axis_tdest) == far) begin
      host_tick();
    end
    host_wait(24);
    base = tx_sent[far];

    reset_count = dac_count[far];
    reset_ns = $realtime;
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE | CTRL_RESET);
    rx_unreported[near] = 1;
    rx_unreported_wrong[near] = 0;
    host_wait(lane_reset_cycles(pll_a_ns));
    if (cycles >= 0 && latency >= 0) begin
      while (((dac_count[far] + latency - old_ref - cycles) % SYMBOL_CYCLES + SYMBOL_CYCLES) % SYMBOL_CYCLES > 1) begin
        host_tick();
      end
    end
    clear_count = dac_count[far];
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE);
    watch_dac(LANES'(1) << far, 1'b0);
    host_wait(8);

    // the reset end's demapper delivers from a frame start of the near end,
    // which may come before the recovery where the near end's mapper ran
    // dry and sent training while the reset end's beats held the host
    // stream
    rx_frame_wait[far] = 1;
    rx_frame_any[far] = 1;
    rx_frame_base[far] = 0;
    rx_frame_after_ns[far] = reset_ns;
    wait_status(LANES'(1) << far, STATUS_READY, STATUS_READY, 400.0, "ready after its reset");
    tx_allowed[far] = 1;
    while (dac_start[far] < 0 && $realtime < reset_ns + 1000.0) begin
      host_tick();
    end
    new_ref = dac_base[far] + dac_start[far];
    offset = 2 * int'(((new_ref - old_ref) % SYMBOL_CYCLES + SYMBOL_CYCLES) % SYMBOL_CYCLES);
    far_offset = offset;

    // the next round aims by what this one reached
    if (latency < 0) begin
      latency = new_ref - clear_count;
    end else if (cycles >= 0) begin
      latency += ((offset / 2 - cycles) % SYMBOL_CYCLES + SYMBOL_CYCLES + SYMBOL_CYCLES / 2) % SYMBOL_CYCLES - SYMBOL_CYCLES / 2;
    end

    wait_report(near, 5000.0, report_ns);
    ahb_read(lane_reg(near, LANE_STATUS), status);
    stale = stale_symbols(far, old_ref, reset_count, report_ns);
    $display("lane %0d restarted %0d samples after its old symbol timing; lane %0d reported%s%s after %0d stored symbols, with %0d wrong beats before",
             far, offset, near, (status & STATUS_FRAME_LOST) ? " frame_lost" : "", (status & STATUS_FAR_RESTART) ? " far_restart" : "",
             stale, rx_unreported_wrong[near]);
    if ((status & (STATUS_FRAME_LOST | STATUS_FAR_RESTART)) == 0) begin
      fail($sformatf("lane %0d: LANE_STATUS %04h after its report, neither frame_lost nor far_restart", near, status));
    end
    if (report_ns >= 0.0 && stale > int'(train_setting[7:0]) + DETECT_SYMBOLS) begin
      fail($sformatf("lane %0d reported %0d stored symbols after the first one decided on lane %0d's old timing, more than tx_train + %0d",
                     near, stale, far, DETECT_SYMBOLS));
    end
    ahb_read(REG_IRQ_STATUS, status);
    if ((status & 32'hFF00_0000) != (32'h1 << (IRQ_FRAME + near))) begin
      fail($sformatf("IRQ_STATUS %08h after the report of lane %0d, expected its frame bit alone in bits 31:24", status, near));
    end
    if (irq !== 1'b1) begin
      fail("irq is not high after the report");
    end

    // nothing from the halted lane until its recovery, whose training
    // request waits for the far end's restart mark, since the DAC check
    // expects the mark right after the far end's own training
    host_wait(int'(8.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    while (dac_start[far] >= 0 && dac_count[far] < new_ref + longint'(int'(train_setting[7:0]) + MARK_SYMBOLS) * SYMBOL_CYCLES) begin
      host_tick();
    end
    recover(near, base);
    wait_resumed((LANES'(1) << near) | (LANES'(1) << far), 4000.0);
    raw_on[far] = 0;
    ahb_write(REG_IRQ_STATUS, 32'h1 << (IRQ_FRAME + near));
    host_wait(2);
    if (irq !== 1'b0) begin
      fail("irq is still high after the frame bit was cleared");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    wait_received((LANES'(1) << near) | (LANES'(1) << far), 24, 3000.0, "traffic after the recovery");
    expect_frame_clear((LANES'(1) << near) | (LANES'(1) << far), "after the recovery");
  endtask

  // One link end reset alone at several symbol phases of the new timing:
  // 3 lane cycles (6 samples, just past what the prefix keeps free of the
  // previous symbol) and phases where the old timing decides garbage. The
  // release lands within a lane cycle or two of its aim, so the 6-sample
  // phase is tried again, up to four more times, until it is reached.
  task automatic test_far_end_reset();
    int phases [4];
    longint latency;
    bit edge_reached;
    phases = '{-1, 3, 9, 3};
    loop_pairs();
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 24, 3000.0, "traffic before the resets");
    latency = -1;
    edge_reached = 0;
    for (int round = 0; round < 8 && (round < 4 || !edge_reached); round++) begin
      far_reset_round(2 * (round % 4) + 1, (round < 4) ? phases[round] : 3, latency);
      edge_reached |= (far_offset == 6);
    end
    if (!edge_reached) begin
      fail("bench: no far end's reset landed its new timing 6 samples after the old");
    end
    dac_watch_done = 1;
    drain_and_check('1, 3000.0);
  endtask

  // frame errors of every lane, both counts together
  task automatic frame_counts(output int counts [LANES], output int overflows [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      int errors;
      read_frame_errors(lane, errors, overflows[lane]);
      counts[lane] = errors + overflows[lane];
    end
  endtask

  task automatic check_fault_counts(int start_counts [LANES], int end_counts [LANES], string what, output int total);
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += end_counts[lane] - start_counts[lane];
      if (end_counts[lane] - start_counts[lane] > FAULT_ERRORS) begin
        fail($sformatf("lane %0d counted %0d frame errors and overflows after %s, more than %0d", lane, end_counts[lane] - start_counts[lane],
                       what, FAULT_ERRORS));
      end
    end
  endtask

  // m_axis_tready low for about 19 symbol periods, so that a full RX FIFO
  // drops one symbol or a few; the last that can be lost is the one stored
  // just before the release
  task automatic lose_symbols(int periods);
    real release_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      damage_from(lane, NEVER);
    end
    rx_hold = 1;
    host_wait(int'(periods * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    release_ns = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      longint symbol;
      symbol = 0;
      for (int period = 0; period < dac_periods[lane]; period++) begin
        int first;
        first = dac_start[lane] + SYMBOL_CYCLES * period;
        if (dac_times[lane][first] <= release_ns - (STORE_CYCLES - SYMBOL_CYCLES) * pll_a_ns && dac_data_index[lane][period] >= 0) begin
          symbol = dac_data_index[lane][period];
        end
      end
      damage_from(lane, symbol);
    end
    rx_hold = 0;
  endtask

  // one wrong bin-14 value at every position from 3 before to 3 after a
  // frame start, and lost symbols at full RX FIFOs, at 72 and 70 bits
  task automatic test_frame_faults();
    int start_counts [LANES];
    int end_counts [LANES];
    int overflows [LANES];
    int total;
    int damaged;
    loop_self(1'b1);
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_bitload[lane] = lane[0] ? 24'hFFFFFE : 24'hFFFFFF;
      rx_bitload[lane] = tx_bitload[lane];
    end
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    tx_weighted = 1;
    power_up();
    ahb_write(REG_IRQ_ENABLE, 32'hFF00_0000);
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 40, 4000.0, "traffic before the faults");
    for (int round = 0; round < 3; round++) begin
      int position [LANES];
      int turn [LANES];
        for (int lane = 0; lane < LANES; lane++) begin
        int combination;
        combination = (lane + LANES * round) % 21;
        position[lane] = combination % 7 - 3;
        turn[lane] = combination / 7 + 1;
        end
      frame_counts(start_counts, overflows);
      turn_markers('1, position, turn, 4, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d: bin 14 of data symbol %0d, %0d from a frame start, turned by %0d quarters", lane, fault_target[lane],
                 position[lane], turn[lane]);
      end
      wait_picked_up('1, 4000.0, "after a wrong marker decision");
      host_wait(int'(FRAME_SYMBOLS * SYMBOL_CYCLES * pll_a_ns / fab_ns));
      frame_counts(end_counts, overflows);
      check_fault_counts(start_counts, end_counts, "one wrong bin-14 value", total);
      $display("round %0d of wrong bin-14 values: %0d frame errors counted over the lanes", round, total);
      if (total == 0) begin
        fail("no frame error was counted for eight wrong bin-14 values");
      end
      check_no_halt('1, "after one wrong bin-14 value");
    end
    for (int round = 0; round < 3; round++) begin
      frame_counts(start_counts, overflows);
      damaged = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        damaged -= rx_faults_seen[lane];
      end
      lose_symbols(18 + round);
      wait_picked_up('1, 4000.0, "after its RX FIFO overflowed");
      host_wait(int'(FRAME_SYMBOLS * SYMBOL_CYCLES * pll_a_ns / fab_ns));
      for (int lane = 0; lane < LANES; lane++) begin
        damaged += rx_faults_seen[lane];
      end
      frame_counts(end_counts, overflows);
      check_fault_counts(start_counts, end_counts, "symbols lost at a full RX FIFO", total);
      $display("round %0d of lost symbols: %0d lanes lost beats, %0d frame errors and overflows counted", round, damaged, total);
      check_no_halt('1, "after symbols lost at a full RX FIFO");
      host_wait(int'(4.0 * FRAME_SYMBOLS * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    end
    wait_received('1, 24, 4000.0, "traffic after the faults");
    dac_watch_done = 1;
    drain_and_check('1, 4000.0);
    check_no_halt('1, "at the end");
  endtask

  // the host takes a beat every other cycle while every lane carries 72
  // bits a symbol, so the RX FIFOs fill and drop symbols
  task automatic test_slow_host();
    logic [31:0] status;
    int errors;
    int overflows;
    loop_self(1'b1);
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    ahb_write(REG_IRQ_ENABLE, 32'hFF00_0000);
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 24, 3000.0, "traffic before the slow host");
    for (int lane = 0; lane < LANES; lane++) begin
      rx_lossy[lane] = 1;
    end
    rx_half = 1;
    for (int part = 0; part < 8; part++) begin
      host_wait(1000);
      if (irq !== 1'b0) begin
        fail("irq rose while the host was slow");
      end
    end
    rx_half = 0;
    host_wait(int'(3.0 * FRAME_SYMBOLS * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    for (int lane = 0; lane < LANES; lane++) begin
      rx_lossy[lane] = 0;
      if (rx_lossy_open[lane]) begin
        fail($sformatf("lane %0d did not pick its stream up again once the host was fast", lane));
      end
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      read_frame_errors(lane, errors, overflows);
      $display("lane %0d: %0d frame errors and %0d overflows, %0d windows of wrong beats, %0d beats missing, LANE_STATUS %04h", lane,
               errors, overflows, rx_lossy_windows[lane], rx_lossy_missed[lane], status);
      if (status & STATUS_FRAME_LOST) begin
        fail($sformatf("lane %0d lost its frame while the host was slow", lane));
      end
      if (overflows == 0 || (status & STATUS_RX_OVERFLOW) == 0) begin
        fail($sformatf("lane %0d: FRAME_ERRORS %0d overflows and LANE_STATUS %04h after its RX FIFO overflowed, expected overflows and rx_overflow",
                       lane, overflows, status));
      end
      if (rx_lossy_missed[lane] == 0 && rx_lossy_windows[lane] == 0) begin
        fail($sformatf("bench: lane %0d lost no beat while the host was slow", lane));
      end
    end
    check_no_halt('1, "after the slow host");
    drain_and_check('1, 3000.0);
  endtask

  // receive restarts at 70 and 72 bits a symbol: one while the far end
  // sends data, and the recovery after a loss of frame
  task automatic test_restart_alignment();
    real report_ns;
    logic [31:0] status;
    loop_pairs();
    set_channels(CHANNEL_PLAIN, CHANNEL_INVERT, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_bitload[lane] = (lane < 4) ? 24'hFFFFFE : 24'hFFFFFF;
      rx_bitload[lane] = tx_bitload[lane];
    end
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    tx_weighted = 1;
    power_up();
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 24, 3000.0, "traffic before the restarts");

    // LANE_CMD bit 0 with the far end's data flowing
    for (int index = 0; index < 2; index++) begin
      int near;
      int far;
      near = (index == 0) ? 1 : 5;
      far = source_of[near];
      random_delay_ticks(200);
      ahb_write(lane_reg(near, LANE_CMD), CMD_RX_RESTART);
      host_wait(16);
      rx_frame_wait[near] = 1;
      rx_frame_base[near] = 0;
      rx_frame_after_ns[near] = 1.0e18;
      wait_status(LANES'(1) << near, STATUS_LOCKED | STATUS_TRAINED | STATUS_RX_WAIT, STATUS_LOCKED | STATUS_RX_WAIT, 2000.0,
                  "waiting for training after a receive restart");
      host_wait(int'(40.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
      ahb_write(REG_IRQ_STATUS, 32'h1 << (IRQ_TRAINED + near));
      ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE | CTRL_TX_TRAIN);
      wait_trained_irq(near, 4000.0, "trained after its restart");
      rx_frame_after_ns[near] = $realtime;
      ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE);
      wait_resumed(LANES'(1) << near, 4000.0);
      $display("lane %0d, %0d bits a symbol: restarted while lane %0d sent data, resumed at beat %0d", near,
               payload_bits(rx_bitload[near]), far, rx_start[near]);
    end

    // a loss of frame and its recovery
    for (int index = 0; index < 2; index++) begin
      int near;
      int far;
      int errors;
      int overflows;
      near = (index == 0) ? 3 : 7;
      far = source_of[near];
      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      ahb_write(REG_IRQ_ENABLE, 32'h1 << (IRQ_FRAME + near));
      rx_unreported[near] = 1;
      rx_unreported_wrong[near] = 0;
      lose_frame(far);
      wait_report(near, 2000.0, report_ns);
      ahb_read(lane_reg(near, LANE_STATUS), status);
      read_frame_errors(near, errors, overflows);
      if ((status & STATUS_FRAME_LOST) == 0 || errors < 3) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h and %0d frame errors after three of them in a frame, expected frame_lost", near,
                       status, errors));
      end
      host_wait(int'(8.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
      recover(near, 0);
      wait_resumed(LANES'(1) << near, 4000.0);
      $display("lane %0d, %0d bits a symbol: frame_lost with %0d wrong beats before, resumed at beat %0d", near,
               payload_bits(rx_bitload[near]), rx_unreported_wrong[near], rx_start[near]);
      expect_frame_clear(LANES'(1) << near, "after the recovery");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    end
    wait_received('1, 24, 3000.0, "traffic after the restarts");
    dac_watch_done = 1;
    drain_and_check('1, 3000.0);
  endtask

  // rate switches under traffic keep the frame state
  task automatic test_switch_traffic();
    loop_self(1'b0);
    set_channels(CHANNEL_INVERT, CHANNEL_PLAIN, CHANNEL_INVERT_DOWN, CHANNEL_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    power_up();
    ahb_write(REG_IRQ_ENABLE, 32'hFF00_0000);
    bring_up('1, CTRL_ENABLE, 12);
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | ((round == 0) ? CTRL_RATE : 32'h0));
        random_delay_ticks(20);
      end
      wait_trained('1, round == 0, 6000.0);
      wait_received('1, 16, 4000.0, "traffic after a rate switch");
      expect_frame_clear('1, "after a rate switch under traffic");
      if (irq !== 1'b0) begin
        fail("irq rose during rate switches");
      end
    end
    drain_and_check('1, 3000.0);
    expect_frame_clear('1, "at the end");
  endtask

  // a loss of frame on every lane in the mask, to be cleared by a reset
  task automatic lose_frames(logic [LANES-1:0] lanes);
    int position [LANES];
    int turn [LANES];
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = 8;
      turn[lane] = 1;
      if (lanes[lane]) begin
        rx_unreported[lane] = 1;
      end
    end
    turn_markers(lanes, position, turn, 1, 1'b0);
    turn_markers(lanes, position, turn, 1, 1'b0);
    host_wait(200);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] status;
      int errors;
      int overflows;
      if (!lanes[lane]) begin
        continue;
      end
      rx_unreported[lane] = 0;
      rx_silent[lane] = 1;
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      read_frame_errors(lane, errors, overflows);
      if ((status & STATUS_FRAME_LOST) == 0 || errors == 0) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h with %0d frame errors, expected frame_lost before the reset", lane, status, errors));
      end
    end
  endtask

  // each reset alone in mid-traffic clears the frame status and counts,
  // read in the first cycle after it, and releases the halted demappers
  task automatic test_frame_resets();
    logic [31:0] data;
    int lane;
    loop_self(1'b1);
    set_channels(CHANNEL_INVERT, CHANNEL_PLAIN, CHANNEL_DOWN, CHANNEL_INVERT_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 24, 3000.0, "traffic before the resets");

    // fab_rst_n, with a read of FRAME_ERRORS held through it
    lane = random_below(test_random, LANES);
    ahb_write(REG_IRQ_ENABLE, 32'hFF00_0000);
    lose_frames('1);
    ahb_expect(REG_IRQ_STATUS, 32'hFF00_0000, "IRQ_STATUS after a loss of frame on every lane");
    random_offset();
    fab_rst_n = 1'b0;
    note_reset('1, 0, 0);
    tx_run = 0;
    s_axis_tvalid = 1'b0;
    ahb_address(lane_reg(lane, FRAME_ERRORS), 1'b0);
    #20.0;
    fab_rst_n = 1'b1;
    last_tick_ns = $realtime;
    ahb_address_phase();
    ahb_idle();
    ahb_data_phase(lane_reg(lane, FRAME_ERRORS), 1, data);
    if (data !== 32'h0) begin
      fail($sformatf("FRAME_ERRORS of lane %0d read in the first cycle after fab_rst_n is %08h", lane, data));
    end
    for (int other = 0; other < LANES; other++) begin
      rx_silent[other] = 0;
      ahb_expect(lane_reg(other, LANE_STATUS), 32'h0, "LANE_STATUS after fab_rst_n");
    end
    expect_frame_clear('1, "after fab_rst_n");
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after fab_rst_n");
    ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after fab_rst_n");
    for (int other = 0; other < LANES; other++) begin
      tx_bitload[other] = BITLOAD_RESET[23:0];
      rx_bitload[other] = BITLOAD_RESET[23:0];
    end
    bring_up('1, CTRL_ENABLE, 24);

    // phy_rst_n; the IRQ_STATUS bits are registers and stay
    ahb_write(REG_IRQ_ENABLE, 32'hFF00_0000);
    lose_frames('1);
    random_offset();
    phy_rst_n = 1'b0;
    note_reset('1, 8, 4);
    #30.0;
    phy_rst_n = 1'b1;
    watch_dac('1, 1'b0);
    last_tick_ns = $realtime;
    ahb_read(lane_reg(lane, FRAME_ERRORS), data);
    if (data !== 32'h0) begin
      fail($sformatf("FRAME_ERRORS of lane %0d read in the first cycle after phy_rst_n is %08h", lane, data));
    end
    for (int other = 0; other < LANES; other++) begin
      rx_silent[other] = 0;
    end
    expect_frame_clear('1, "after phy_rst_n");
    ahb_expect(REG_IRQ_STATUS, 32'hFF00_0000, "IRQ_STATUS after phy_rst_n");
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    wait_trained('1, 1'b0, 6000.0);
    wait_received('1, 24, 3000.0, "traffic after phy_rst_n");

    // LANE_CTRL.reset of one lane, its neighbour halted beside it
    begin
      int neighbour;
      int cycles;
      neighbour = (lane + 1) % LANES;
      lose_frames((LANES'(1) << lane) | (LANES'(1) << neighbour));
      cycles = lane_reset_cycles(pll_a_ns);
      ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | CTRL_RESET);
      note_reset(LANES'(1) << lane, 8, 4);
      rx_silent[lane] = 0;
      host_wait(cycles - 2);
      ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE);
      watch_dac(LANES'(1) << lane, 1'b0);
      ahb_read(lane_reg(lane, FRAME_ERRORS), data);
      if (data !== 32'h0) begin
        fail($sformatf("FRAME_ERRORS of lane %0d read in the first cycle after LANE_CTRL.reset is %08h", lane, data));
      end
      expect_frame_clear(LANES'(1) << lane, "after LANE_CTRL.reset");
      ahb_read(lane_reg(neighbour, LANE_STATUS), data);
      if ((data & STATUS_FRAME_LOST) == 0) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h after the reset of lane %0d alone, expected its own frame_lost kept", neighbour, data,
                       lane));
      end
      ahb_expect(REG_IRQ_STATUS, (32'h1 << (IRQ_FRAME + lane)) | (32'h1 << (IRQ_FRAME + neighbour)),
                 "IRQ_STATUS after LANE_CTRL.reset");
      wait_trained(LANES'(1) << lane, 1'b0, 6000.0);
      wait_received(LANES'(1) << lane, 24, 3000.0, "traffic after LANE_CTRL.reset");
      recover(neighbour, rx_start[neighbour]);
      wait_resumed(LANES'(1) << neighbour, 4000.0);
      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    end
    wait_received('1, 12, 3000.0, "traffic after the resets");
    dac_watch_done = 1;
    drain_and_check('1, 3000.0);
  endtask

  // a write whose data phase ends at host tick phase_tick
  task automatic write_at(longint tick, logic [11:0] address, logic [31:0] data, output longint phase_tick);
    host_align();
    while (host_ticks < tick - 2) begin
      host_tick();
    end
    ahb_write(address, data);
    phase_tick = host_ticks;
  endtask

  // the frame registers, and writes in the cycle in which an event sets
  // what they clear (Interface, Frame status and recovery)
  task automatic test_frame_registers();
    logic [31:0] data;
    longint phase_tick;
    longint clear_lag;
    longint latency;
    longint aim [2];
    int hits [2];
    ahb_strict = 1;
    loop_self(1'b1);
    set_channels(CHANNEL_PLAIN, CHANNEL_DOWN, CHANNEL_INVERT, CHANNEL_INVERT_DOWN);
    train_setting = train_word(64, 32, 8, 4);
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_expect(lane_reg(lane, FRAME_ERRORS), 32'h0, "FRAME_ERRORS after reset");
      ahb_write(lane_reg(lane, FRAME_ERRORS), 32'hFFFF_FFFF);
      ahb_expect(lane_reg(lane, FRAME_ERRORS), 32'h0, "FRAME_ERRORS after a write");
      ahb_write(lane_reg(lane, LANE_STATUS), STATUS_FRAME);
      ahb_expect(lane_reg(lane, LANE_STATUS), 32'h0, "LANE_STATUS after a write of its frame bits");
    end
    ahb_write(REG_IRQ_ENABLE, 32'hA500_0000);
    ahb_expect(REG_IRQ_ENABLE, 32'hA500_0000, "IRQ_ENABLE bits 31:24");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE");
    ahb_write(REG_IRQ_STATUS, 32'hFF00_0000);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones to bits 31:24");
    if (irq !== 1'b0) begin
      fail("irq is high with every bit enabled and no event");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    bring_up_quiet('1);
    tx_run = 1;
    wait_received('1, 24, 3000.0, "traffic before the events");

    // lane 0: the tick from an injected fault to irq, and from a write's
    // data phase to the fall of irq; the later lanes, and again lanes 1 to
    // 4 where needed, place their writes from these
    hits = '{0, 0};
    latency = -1;
    clear_lag = -1;
    for (int attempt = 0; attempt < 12 && (attempt < LANES || hits[0] == 0 || hits[1] == 0); attempt++) begin
      real report_ns;
      longint rise;
      longint effect;
      int errors;
      int overflows;
      int kind;
      int lane;
      logic [31:0] status;
      lane = (attempt < LANES) ? attempt : 1 + attempt % (LANES - 1);
      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      ahb_write(REG_IRQ_ENABLE, 32'h1 << (IRQ_FRAME + lane));
      irq_rise_tick = -1;
      rx_unreported[lane] = 1;
      kind = attempt % 2;
      if (lane == 0) begin
        lose_frame(lane);
        wait_report(lane, 2000.0, report_ns);
        latency = irq_rise_tick - inject_tick[lane];
        aim = '{latency, latency};
        ahb_read(lane_reg(lane, LANE_STATUS), status);
        if ((status & STATUS_FRAME) != STATUS_FRAME_LOST) begin
          fail($sformatf("lane %0d: LANE_STATUS %04h after three frame errors in a frame, expected frame_lost alone", lane, status));
        end
        read_frame_errors(lane, errors, overflows);
        if (errors < 3 || overflows != 0) begin
          fail($sformatf("lane %0d: FRAME_ERRORS %0d and %0d overflows after a loss of frame, expected 3 or more and none", lane,
                         errors, overflows));
        end

        // bit 2 clears the status and counts but keeps the demapper halted
        // and the IRQ_STATUS bit set
        ahb_write(lane_reg(lane, LANE_CMD), CMD_CLEAR_FRAME);
        expect_frame_clear(LANES'(1) << lane, "after LANE_CMD bit 2");
        ahb_expect(REG_IRQ_STATUS, 32'h1 << (IRQ_FRAME + lane), "IRQ_STATUS after LANE_CMD bit 2");
        host_wait(int'(2.0 * FRAME_SYMBOLS * SYMBOL_CYCLES * pll_a_ns / fab_ns));
        irq_fall_tick = -1;
        write_at(host_ticks + 4, REG_IRQ_STATUS, 32'h1 << (IRQ_FRAME + lane), phase_tick);
        host_wait(4);
        clear_lag = irq_fall_tick - phase_tick;
        $display("irq rises %0d host cycles after the injected symbol and falls %0d cycles after a write's data phase", latency,
                 clear_lag);
      end else begin
        longint target;
        lose_frame(lane);
        target = inject_tick[lane] + aim[kind] - clear_lag;
        if (host_ticks > target - 3) begin
          fail("bench: the write could not be placed ahead of the event");
        end
        write_at(target, kind ? REG_IRQ_STATUS : lane_reg(lane, LANE_CMD), kind ? 32'h1 << (IRQ_FRAME + lane) : CMD_CLEAR_FRAME,
                 phase_tick);
        wait_report(lane, 2000.0, report_ns);
        rise = irq_rise_tick;
        effect = phase_tick + clear_lag;
        if (rise < 0) begin
          rise = host_ticks;
        end
        ahb_read(REG_IRQ_STATUS, data);
        ahb_read(lane_reg(lane, LANE_STATUS), status);
        read_frame_errors(lane, errors, overflows);
        $display("lane %0d: %s cleared %0d cycles %s the loss of frame", lane, kind ? "IRQ_STATUS" : "LANE_CMD bit 2",
                 (rise > effect) ? rise - effect : effect - rise, (rise > effect) ? "before" : (rise == effect) ? "in the cycle of" : "after");
        if (rise == effect) begin
          hits[kind]++;
        end

        // the next write of this kind aims at the cycle that this one
        // missed; odd lanes see their samples one sample later
        aim[kind] += rise - effect;
        if (kind == 1) begin
          if (data[IRQ_FRAME + lane] !== (rise >= effect)) begin
            fail($sformatf("IRQ_STATUS %08h after a write of its bit %0d %0d cycles from the loss of frame that sets it", data,
                           IRQ_FRAME + lane, rise - effect));
          end
        end else begin
          if ((status & STATUS_FRAME_LOST) != ((rise >= effect) ? STATUS_FRAME_LOST : 32'h0) || errors != ((rise >= effect) ? 1 : 0)) begin
            fail($sformatf("lane %0d: LANE_STATUS %04h and %0d frame errors after LANE_CMD bit 2 %0d cycles from the loss of frame", lane,
                           status, errors, rise - effect));
          end
        end
      end
      host_wait(int'(8.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
      recover(lane, 0);
      wait_resumed(LANES'(1) << lane, 4000.0);
      expect_frame_clear(LANES'(1) << lane, "after the recovery");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    end
    if (hits[0] == 0 || hits[1] == 0) begin
      fail($sformatf("bench: a write fell in the cycle of the loss of frame %0d times for LANE_CMD bit 2 and %0d for IRQ_STATUS, not both",
                     hits[0], hits[1]));
    end

    // overflows on every lane, cleared by bit 2
    overflow_rx_fifos();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] status;
      int errors;
      int overflows;
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      read_frame_errors(lane, errors, overflows);
      if ((status & STATUS_FRAME) != STATUS_RX_OVERFLOW || overflows == 0) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h with %0d overflows after its RX FIFO overflowed, expected rx_overflow alone", lane,
                       status, overflows));
      end
      ahb_write(lane_reg(lane, LANE_CMD), CMD_CLEAR_FRAME);
    end
    expect_frame_clear('1, "after LANE_CMD bit 2");
    dac_watch_done = 1;
    drain_and_check('1, 3000.0);
  endtask

  // every lane's acknowledge time-out on its own count: with pll_b stopped,
  // each lane asks for the reduced rate and must set its rate error 1024 to
  // 1032 fab_clk cycles after its request leaves, and not before
  task automatic test_rate_timeout_all();
    logic [31:0] status;
    real asked_ns [LANES];
    real first_ns;
    real last_ns;
    real start_ns;
    bit pending;
    test_begin();
    drain_and_check('1, 4000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_allowed[lane] = 0;
      asked_ns[lane] = -1.0;
    end

    // every lane at the full rate first, its handshake settled
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE);
    end
    start_ns = $realtime;
    pending = 1'b1;
    while (pending && $realtime < start_ns + 4000.0) begin
      host_tick();
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending |= phy_rate[lane] !== 1'b0 || phy_rate_ack[lane] !== 1'b0;
      end
    end
    if (pending) begin
      fail("the lanes did not settle at the full rate");
    end
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    pll_b_stopped = 1;
    host_wait(8);
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_write(lane_reg(lane, LANE_CTRL), CTRL_ENABLE | CTRL_RATE);
    end

    // the requests leave once each lane has sent its guard symbols
    start_ns = $realtime;
    pending = 1'b1;
    while (pending && $realtime < start_ns + 4000.0) begin
      host_tick();
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (asked_ns[lane] < 0.0 && phy_rate[lane] === 1'b1) begin
          asked_ns[lane] = $realtime;
        end
        pending |= asked_ns[lane] < 0.0;
      end
    end
    first_ns = asked_ns[0];
    last_ns = asked_ns[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (asked_ns[lane] < 0.0) begin
        fail($sformatf("lane %0d: no request for the reduced rate", lane));
      end
      first_ns = (asked_ns[lane] < first_ns) ? asked_ns[lane] : first_ns;
      last_ns = (asked_ns[lane] > last_ns) ? asked_ns[lane] : last_ns;
    end

    while ($realtime < first_ns + (RATE_TIMEOUT_CYCLES - 8) * fab_ns) begin
      host_tick();
    end
    ahb_read(REG_IRQ_STATUS, status);
    if (status[IRQ_RATE_TIMEOUT +: LANES] != '0) begin
      fail($sformatf("IRQ_STATUS %08h before any lane's acknowledge could time out, expected bits 23:16 clear", status));
    end
    while ($realtime < last_ns + (RATE_TIMEOUT_CYCLES + 40) * fab_ns) begin
      host_tick();
    end
    ahb_read(REG_IRQ_STATUS, status);
    if (status[IRQ_RATE_TIMEOUT +: LANES] != '1) begin
      fail($sformatf("IRQ_STATUS %08h after every lane's acknowledge timed out, expected bits 23:16 set", status));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      if ((status & STATUS_RATE_ERROR) == 0) begin
        fail($sformatf("lane %0d: LANE_STATUS %03h after its acknowledge timed out, expected rate_error", lane, status));
      end
    end
    test_end();
  endtask

  // beats on clean links, rate switches behind a channel delay, the DAC in reset

  // a test ends with $error once any of its checks has failed, naming the
  // first, so that the run stops there
  task automatic test_begin();
    test_errors_before = errors;
    test_first_miss = "";
  endtask

  task automatic test_end();
    if (errors > test_errors_before) begin
      $error("test %s: %0d checks failed, the first: %s", test_now, errors - test_errors_before, test_first_miss);
    end
  endtask

  // A test at the reset TRAIN reads it back after power-up instead of
  // writing it, so that it follows a change of the reset value.
  task automatic reset_train();
    ahb_read(lane_reg(0, TRAIN), train_setting);
  endtask

  // every lane in the mask counts its beats from the next one sent
  task automatic tally_start(logic [LANES-1:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        rx_tally[lane] = 1;
        rx_tally_wrong[lane] = 0;
        rx_tally_first[lane] = "";
        rx_next[lane] = tx_sent[source_of[lane]];
        rx_tally_from[lane] = rx_next[lane];
        rx_tally_count[lane] = rx_count[lane];
      end
    end
  endtask

  // waits until every beat sent to the lanes in the mask has had time to
  // arrive, and then each must have arrived once, as sent
  task automatic tally_check(logic [LANES-1:0] lanes, real timeout_ns, string when);
    real deadline;
    bit done;
    deadline = $realtime + timeout_ns;
    do begin
      host_tick();
      done = !s_axis_tvalid;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && (tx_sent[source_of[lane]] < tx_limit[source_of[lane]]
                            || rx_count[lane] - rx_tally_count[lane] < tx_sent[source_of[lane]] - rx_tally_from[lane])) begin
          done = 0;
        end
      end
    end while (!done && $realtime < deadline);
    host_wait(4 * IDLE_CYCLES);
    for (int lane = 0; lane < LANES; lane++) begin
      longint sent;
      longint delivered;
      logic [31:0] status;
      logic [31:0] counts;
      if (!lanes[lane]) begin
        continue;
      end
      sent = tx_sent[source_of[lane]] - rx_tally_from[lane];
      delivered = rx_count[lane] - rx_tally_count[lane];
      if (rx_tally_wrong[lane] > 0 || delivered != sent) begin
        string first;
        ahb_read(lane_reg(lane, LANE_STATUS), status);
        ahb_read(lane_reg(lane, FRAME_ERRORS), counts);
        first = "";
        if (rx_tally_wrong[lane] > 0) begin
          first = {rx_tally_first[lane], "; "};
        end
        fail($sformatf("lane %0d %s: %0d beats sent, %0d delivered, %0d of them not as sent, expected every beat once as sent (%sLANE_STATUS %03h, FRAME_ERRORS %08h)",
                       lane, when, sent, delivered, rx_tally_wrong[lane], first, status, counts));
      end else begin
        $display("lane %0d %s: %0d beats sent and delivered as sent", lane, when, sent);
      end
      rx_tally[lane] = 0;
    end
  endtask

  // One lane looped to itself at the reset bit loading and TRAIN, trained
  // before any beat: 45 random beats, 45 beats of 0 and 45 random beats,
  // back to back. A symbol of zero bits puts every slot on its outermost
  // negative level, and each subband's energy on one tone.
  task automatic test_zero_beats();
    test_begin();
    loop_self(1'b0);
    power_up();
    reset_train();
    bring_up_quiet(8'h01);
    tally_start(8'h01);
    tx_zero_from[0] = 45;
    tx_zero_to[0] = 90;
    tx_limit[0] = 135;
    tx_run = 1;
    tally_check(8'h01, 4000.0, "after 45 random beats, 45 of 0 and 45 random");
    test_end();
  endtask

  // One lane at 48 bits a symbol and the reset TRAIN: single beats, each
  // followed by a pause longer than the idle count, so that each makes a
  // frame start and a padded symbol whose last 32 bits are 0. At this pause
  // a padded symbol is often followed at once by the next frame start,
  // which adapts before the padded symbol's update has been written.
  localparam int PADDED_BEATS = 60;
  localparam int PADDED_PAUSE = 90;

  task automatic test_padded_beats();
    test_begin();
    loop_self(1'b0);
    tx_bitload[0] = 24'hAAAAAA;
    rx_bitload[0] = 24'hAAAAAA;
    power_up();
    reset_train();
    bring_up_quiet(8'h01);
    tally_start(8'h01);
    tx_run = 1;
    for (int beat = 0; beat < PADDED_BEATS; beat++) begin
      tx_limit[0] = tx_sent[0] + 1;
      while (tx_sent[0] < tx_limit[0]) begin
        host_tick();
      end
      host_wait(PADDED_PAUSE);
    end
    tally_check(8'h01, 4000.0, $sformatf("after %0d single beats at 48 bits a symbol", PADDED_BEATS));
    test_end();
  endtask

  // Lanes 0 to 4 looped to themselves through 0 to 4 samples of delay at the
  // reset settings, 144 beats each whose symbols are three contents in
  // turn, each of which clips at the DAC at some marker phase. The four
  // frames of the transfer take four marker phases.
  task automatic test_dac_clip();
    logic [LANES-1:0] lanes;
    test_begin();
    lanes = 8'h1F;
    loop_self(1'b0);
    for (int lane = 0; lane < 5; lane++) begin
      loop_delay[lane] = lane;
      tx_clip[lane] = 1;
    end
    power_up();
    reset_train();
    bring_up_quiet(lanes);
    tally_start(lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_limit[lane] = lanes[lane] ? 144 : 0;
    end
    tx_run = 1;
    tally_check(lanes, 4000.0, "after 144 beats of symbols that clip at the DAC");
    test_end();
  endtask

  // Each round waits until the lanes are trained at the rate in effect and
  // then sends 30 beats to every lane in the mask, checked beat for beat.
  // Round 0 follows the enable, and every later round a switch.
  task automatic switch_rounds(logic [LANES-1:0] lanes, bit first_reduced, int switches, string channel);
    for (int round = 0; round <= switches; round++) begin
      bit reduced;
      string when;
      reduced = first_reduced ^ round[0];
      when = "after its enable";
      if (round > 0) begin
        write_lanes(lanes, LANE_CTRL, CTRL_ENABLE | (reduced ? CTRL_RATE : 32'h0));
        when = $sformatf("after switch %0d", round);
      end
      if (reduced) begin
        when = {when, ", at the reduced rate, ", channel};
      end else begin
        when = {when, ", at the full rate, ", channel};
      end
      wait_trained(lanes, reduced, 5000.0);
      tally_start(lanes);
      for (int lane = 0; lane < LANES; lane++) begin
        tx_allowed[lane] = lanes[lane];
        tx_limit[lane] = tx_sent[lane] + (lanes[lane] ? 30 : 0);
      end
      tx_run = 1;
      tally_check(lanes, 4000.0, when);
      tx_run = 0;
    end
  endtask

  // Every lane looped to itself through 6 + N samples, TRAIN 0x006B1A3E,
  // and a PHY that acknowledges 20 to 300 ns after each request. Each lane
  // is enabled with LANE_CTRL 0x3, so it comes up at full rate and switches
  // at once, and the rate is then toggled three times.
  task automatic test_switch_delay();
    test_begin();
    loop_self(1'b0);
    train_setting = 32'h006B_1A3E;
    for (int lane = 0; lane < LANES; lane++) begin
      loop_delay[lane] = 6 + lane;
      phy_delay_ns[lane] = 20.0;
      phy_spread_ns[lane] = 280.0;
    end
    power_up();
    configure_all('1);
    write_lanes('1, LANE_CTRL, CTRL_ENABLE | CTRL_RATE);
    switch_rounds('1, 1'b1, 3, "through 6 + N samples");
    test_end();
  endtask

  // every lane looped through the longest channel delay at the reset TRAIN,
  // with the same PHY, brought up at full rate and switched to the reduced
  // rate and back
  task automatic test_longest_delay();
    test_begin();
    loop_self(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      loop_delay[lane] = LONGEST_DELAY_SAMPLES;
      phy_delay_ns[lane] = 20.0;
      phy_spread_ns[lane] = 280.0;
    end
    power_up();
    reset_train();
    configure_all('1);
    write_lanes('1, LANE_CTRL, CTRL_ENABLE);
    switch_rounds('1, 1'b0, 2, $sformatf("through %0d samples", LONGEST_DELAY_SAMPLES));
    test_end();
  endtask

  // every lane whose dac_data_N is other than 0 while dac_zero_on is set
  bit dac_zero_on = 0;
  bit dac_zero_seen [LANES];
  logic [15:0] dac_zero_value [LANES];
  real dac_zero_ns [LANES];

  initial begin
    forever begin
      wait (dac_zero_on);
      while (dac_zero_on) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!dac_zero_seen[lane] && dac_data[lane] !== 16'h0000) begin
            dac_zero_seen[lane] = 1;
            dac_zero_value[lane] = dac_data[lane];
            dac_zero_ns[lane] = $realtime;
          end
        end
        #0.5;
      end
    end
  end

  function automatic void dac_zero_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      dac_zero_seen[lane] = 0;
    end
  endfunction

  function automatic void dac_zero_verdict(logic [LANES-1:0] lanes, string when, real since_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && dac_zero_seen[lane]) begin
        fail($sformatf("lane %0d sent %04h to its DAC at %0.1f ns %s, in reset since %0.1f ns, expected 0 from the reset on", lane,
                       dac_zero_value[lane], dac_zero_ns[lane], when, since_ns));
      end
    end
  endfunction

  // Step 1 of the bring-up from the simulator's power-up state, with every
  // lane left disabled, and then phy_rst_n alone while lane 0 sends data.
  // The DAC is judged from 5 ns after the resets fall. A run starts from a
  // random state only where its plusargs ask the simulator for one.
  logic [63:0] power_probe;

  task automatic test_dac_power_up();
    real fall_ns;
    test_begin();
    if (power_probe === 64'h0) begin
      note("the simulator started from zeros, so this run tries no random power-up state");
    end
    dac_zero_clear();
    fork
      begin
        wait (!fab_rst_n && !phy_rst_n);
        #5.0;
        dac_zero_on = 1;
      end
    join_none
    power_up();
    host_wait(500);
    dac_zero_on = 0;
    dac_zero_verdict('1, "while disabled since power-up", phy_reset_ns);

    reset_train();
    configure_all(8'h01);
    ahb_write(lane_reg(0, LANE_CTRL), CTRL_ENABLE);
    wait_trained(8'h01, 1'b0, 6000.0);
    tx_allowed[0] = 1;
    tx_run = 1;
    wait_received(8'h01, 8, 3000.0, "traffic before phy_rst_n");
    random_offset();
    dac_zero_clear();
    phy_rst_n = 1'b0;
    fall_ns = $realtime;
    note_reset('1, 8, 4);
    #5.0;
    dac_zero_on = 1;
    #25.0;
    dac_zero_on = 0;
    phy_rst_n = 1'b1;
    tx_run = 0;
    dac_zero_verdict(8'h01, "in phy_rst_n after sending data", fall_ns);
    test_end();
  endtask

  // a test that failed ends with $error, which stops the run
  task automatic close_test(string name, int errors_before);
    if (errors > errors_before) begin
      $error("test %s: %0d errors, the first: %s", name, errors - errors_before, test_first_miss);
    end
  endtask

  // bin 14 of the 32 samples after the prefix that starts at sample first
  // of a lane's recorded DAC words, seen through a delay of early_delay
  // samples before sample change and later_delay from it
  function automatic void delayed_marker(int source, longint first, longint change, int early_delay, int later_delay,
                                         output real re, output real im, output real sent_ns);
    re = 0.0;
    im = 0.0;
    sent_ns = -1.0;
    for (int n = 0; n < 32; n++) begin
      longint sample;
      longint word;
      int delay;
      int value;
      delay = (first + 4 + n < change) ? early_delay : later_delay;
      sample = first + 4 + n - delay;
      word = sample / 2 - raw_first[source];
      if (word < 0 || word >= raw_words[source].size()) begin
        sent_ns = -1.0;
        return;
      end
      value = (sample % 2 == 0) ? int'($signed(raw_words[source][word][7:0])) : int'($signed(raw_words[source][word][15:8]));
      re += value * marker_cos[n];
      im -= value * marker_sin[n];
      if (n == 31) begin
        sent_ns = raw_times[source][word] + 0.5 * delay * pll_a_ns;
      end
    end
  endfunction

  // Stored symbols that a receiver on the old symbol timing of its source
  // decided by report_ns, from the old period that holds the source's reset,
  // through a delay that changes at sample change: every period less those
  // whose bin 14 shows a training decision.
  function automatic int delayed_stale(int source, longint old_ref, longint reset_count, longint change, int early_delay,
                                       int later_delay, real report_ns);
    longint first_period;
    real last_re;
    real last_im;
    int count;
    bit known_last;
    count = 0;
    known_last = 0;
    first_period = (reset_count - old_ref) / SYMBOL_CYCLES;
    for (longint period = first_period - 1; ; period++) begin
      real re;
      real im;
      real sent_ns;
      delayed_marker(source, 2 * old_ref + early_delay + SYMBOL_SAMPLES * period, change, early_delay, later_delay, re, im, sent_ns);
      if (sent_ns < 0.0) begin
        if (known_last) begin
          break;
        end
        continue;
      end
      if (sent_ns > report_ns - STORE_CYCLES * pll_a_ns) begin
        break;
      end
      if (period >= first_period) begin
        real step_re;
        real step_im;
        real size;
        step_re = re * last_re + im * last_im;
        step_im = im * last_re - re * last_im;
        size = $sqrt(step_re * step_re + step_im * step_im);
        if (!known_last || !(step_re + step_im < -0.2 * size && step_re - step_im < -0.2 * size)) begin
          count++;
        end
      end
      last_re = re;
      last_im = im;
      known_last = 1;
    end
    return count;
  endfunction

  // End B sends three frames, idles on training and is reset alone, so
  // that after its restart mark it sends training for as long as its host
  // sends nothing. While B's DAC sends zero, the delay to end A changes so
  // that B's new symbol timing reaches A exactly offset samples after A's
  // old boundary, whatever lane cycle B's release fell on. A must report
  // within tx_train + 129 stored symbols and deliver nothing after it.
  task automatic idle_reset_round(int near, int offset, int frames);
    int far;
    int bound;
    int early_delay;
    int later_delay;
    int reached;
    int stale;
    int late_wrong;
    int wrong_at_bound;
    int errors_seen;
    int overflows_seen;
    longint old_ref;
    longint reset_count;
    longint new_ref;
    longint change;
    longint base;
    real reset_ns;
    real report_ns;
    real deadline;
    logic [31:0] status;
    far = source_of[near];
    bound = int'(train_setting[7:0]) + DETECT_SYMBOLS;
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_IRQ_ENABLE, 32'h1 << (IRQ_FRAME + near));

    // three frames of data, then training
    tx_limit[far] = tx_sent[far] + (frames * FRAME_SYMBOLS * payload_bits(tx_bitload[far])) / 64;
    tx_allowed[far] = 1;
    tx_run = 1;
    wait_sent(LANES'(1) << far, 4000.0);
    tx_allowed[far] = 0;
    wait_resumed(LANES'(1) << near, 4000.0);
    deadline = $realtime + 4000.0;
    while (rx_next[near] < tx_sent[far] && $realtime < deadline) begin
      host_tick();
    end
    if (rx_next[near] < tx_sent[far]) begin
      fail($sformatf("lane %0d delivered %0d of the %0d beats that lane %0d sent before its reset", near,
                     rx_next[near] - rx_start[near], tx_sent[far] - rx_start[near], far));
    end
    old_ref = dac_base[far] + dac_start[far];
    raw_words[far].delete();
    raw_times[far].delete();
    raw_on[far] = 1;
    host_wait(int'(4.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));

    // far end reset alone
    base = tx_sent[far];
    reset_count = dac_count[far];
    reset_ns = $realtime;
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE | CTRL_RESET);
    rx_unreported[near] = 1;
    rx_unreported_wrong[near] = 0;
    host_wait(lane_reset_cycles(pll_a_ns));
    ahb_write(lane_reg(far, LANE_CTRL), CTRL_ENABLE);
    watch_dac(LANES'(1) << far, 1'b0);
    while (dac_start[far] < 0 && $realtime < reset_ns + 1000.0) begin
      host_tick();
    end
    if (dac_start[far] < 0) begin
      fail($sformatf("bench: lane %0d sent no training symbol in 1000 ns after its reset", far));
      return;
    end

    // The new delay lies between 42 and 77 samples, so that both taps
    // still read the zero samples of the reset at the change.
    new_ref = dac_base[far] + dac_start[far];
    reached = 2 * int'(((new_ref - old_ref) % SYMBOL_CYCLES + SYMBOL_CYCLES) % SYMBOL_CYCLES);
    early_delay = 2 * delay_of[near] + int'(shift_of[near]);
    later_delay = 42 + ((early_delay + offset - reached - 42) % SYMBOL_SAMPLES + 2 * SYMBOL_SAMPLES) % SYMBOL_SAMPLES;
    change = 2 * (dac_count[far] + 1);
    for (longint word = (change - ((early_delay > later_delay) ? early_delay : later_delay)) / 2 - 2; word < new_ref; word++) begin
      if (word < raw_first[far] || raw_words[far][word - raw_first[far]] !== 16'h0000) begin
        fail($sformatf("bench: lane %0d's DAC word %0d is not a zero of its reset where the delay to lane %0d changes", far, word, near));
        break;
      end
    end
    delay_of[near] = later_delay / 2;
    shift_of[near] = later_delay[0];

    // report, or the bound passed without one
    deadline = reset_ns + 8000.0;
    stale = 0;
    for (int tick = 1; irq !== 1'b1 && stale <= bound + 4 && $realtime < deadline; tick++) begin
      host_tick();
      if (tick % 100 == 0) begin
        stale = delayed_stale(far, old_ref, reset_count, change, early_delay, later_delay, $realtime);
      end
    end

    // The estimate takes a step within 37 degrees of the training step as
    // training, and the lane a step within 45, so a lane near that edge
    // stores none of what the estimate counts. Past the bound the lane is
    // watched for 32 more symbol periods, in which one that stores the
    // stale windows delivers wrong beats.
    late_wrong = 0;
    if (irq !== 1'b1 && stale > bound) begin
      wrong_at_bound = rx_unreported_wrong[near];
      for (int tick = 1; irq !== 1'b1 && stale <= bound + 36 && $realtime < deadline + 1000.0; tick++) begin
        host_tick();
        if (tick % 100 == 0) begin
          stale = delayed_stale(far, old_ref, reset_count, change, early_delay, later_delay, $realtime);
        end
      end
      late_wrong = rx_unreported_wrong[near] - wrong_at_bound;
    end
    report_ns = $realtime;
    ahb_read(lane_reg(near, LANE_STATUS), status);
    read_frame_errors(near, errors_seen, overflows_seen);
    if (irq === 1'b1) begin
      host_wait(16);
      rx_unreported[near] = 0;
      rx_silent[near] = 1;
      stale = delayed_stale(far, old_ref, reset_count, change, early_delay, later_delay, report_ns);
      $display("lane %0d restarted %0d samples after lane %0d's old boundary; lane %0d reported LANE_STATUS %04h after %0d stored symbols, with %0d wrong beats before",
               far, offset, near, near, status, stale, rx_unreported_wrong[near]);
      if ((status & (STATUS_FRAME_LOST | STATUS_FAR_RESTART)) == 0) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h after its frame interrupt, expected frame_lost or far_restart", near, status));
      end
      if (stale > bound) begin
        fail($sformatf("lane %0d reported %0d stored symbols after the first one decided on lane %0d's old timing, expected at most tx_train + %0d = %0d",
                       near, stale, far, DETECT_SYMBOLS, bound));
      end
      host_wait(int'(8.0 * SYMBOL_CYCLES * pll_a_ns / fab_ns));
    end else if (stale > bound && late_wrong > 0) begin
      fail($sformatf("lane %0d: neither frame_lost nor far_restart within tx_train + %0d = %0d stored symbols of lane %0d's reset at %0d samples from the old boundary; seen %0d symbols stored on the old timing, LANE_STATUS %04h, FRAME_ERRORS %0d and %0d overflows, %0d wrong beats delivered, %0d of them past the bound",
                     near, DETECT_SYMBOLS, bound, far, offset, stale, status, errors_seen, overflows_seen, rx_unreported_wrong[near], late_wrong));
    end else if (stale > bound) begin
      note($sformatf("lane %0d decided lane %0d's idle training at %0d samples from the old boundary as training: no report and no beat in 32 symbol periods past the bound, %0d wrong beats in all, FRAME_ERRORS %0d",
                     near, far, offset, rx_unreported_wrong[near], errors_seen));
    end else begin
      note($sformatf("lane %0d stored only %0d symbols on the old timing in %0.0f ns after lane %0d's reset and did not report", near, stale,
                     $realtime - reset_ns, far));
    end

    // recovery, after which A delivers from B's next frame start; its
    // training request waits for B's restart mark, since the DAC check
    // expects the mark right after B's own training
    while (dac_start[far] >= 0 && dac_count[far] < new_ref + longint'(int'(train_setting[7:0]) + MARK_SYMBOLS) * SYMBOL_CYCLES) begin
      host_tick();
    end
    recover(near, base);
    rx_unreported[near] = 0;
    raw_on[far] = 0;
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic test_far_end_idle();
    int errors_before;
    int offsets [2];
    errors_before = errors;
    test_first_miss = "";
    offsets = '{13, 20};
    loop_pairs();

    // Lane 0 hears lane 1 through 24 lane cycles and a sample, so that the
    // delay can change by up to a symbol within the zeros of a reset.
    delay_of[0] = 24;
    train_setting = TRAIN_RESET;
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    bring_up_quiet(LANES'(3));
    tx_allowed[0] = 0;
    foreach (offsets[index]) begin
      idle_reset_round(0, offsets[index], 3);
    end
    tx_limit[1] = tx_sent[1] + 36;
    tx_allowed[1] = 1;
    wait_resumed(LANES'(1), 4000.0);
    dac_watch_done = 1;
    drain_and_check(LANES'(1), 3000.0);
    close_test("far_end_idle", errors_before);
  endtask

  // The far end idle at 66 bits a symbol (slots 3, 6 and 11 at 16-QAM),
  // where a padded symbol has only 4 bits of padding, at every shift of its
  // new timing from 1 to 35 samples, or from +idle_first to +idle_last.
  task automatic test_idle_66_bits();
    int errors_before;
    int first;
    int last;
    errors_before = errors;
    test_first_miss = "";
    if (!$value$plusargs("idle_first=%d", first)) begin
      first = 1;
    end
    if (!$value$plusargs("idle_last=%d", last)) begin
      last = SYMBOL_SAMPLES - 1;
    end
    loop_pairs();
    for (int lane = 0; lane < 2; lane++) begin
      tx_bitload[lane] = 24'hBF_EFBF;
      rx_bitload[lane] = 24'hBF_EFBF;
    end
    delay_of[0] = 24;
    train_setting = TRAIN_RESET;
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    bring_up_quiet(LANES'(3));
    tx_allowed[0] = 0;
    for (int offset = first; offset <= last; offset++) begin
      idle_reset_round(0, offset, 3);
    end
    tx_limit[1] = tx_sent[1] + 33;
    tx_allowed[1] = 1;
    wait_resumed(LANES'(1), 4000.0);
    dac_watch_done = 1;
    drain_and_check(LANES'(1), 3000.0);
    close_test("idle_66_bits", errors_before);
  endtask

  // Transfers to every lane while the host takes beats in a share of the
  // cycles, so that RX FIFOs fill and the padded symbol that ends a
  // transfer can be lost with the symbols before it. Every frame error that
  // follows is an overflow. The host keeps up once the lanes have sent the
  // padded symbols, for a while after each transfer.
  task automatic slow_transfer(int beats [LANES], int ready_percent, int keep_cycles);
    int padded [LANES];
    real deadline;
    bit waiting;
    for (int lane = 0; lane < LANES; lane++) begin
      padded[lane] = dac_padded[lane] + padded_symbols(beats[lane], payload_bits(tx_bitload[lane]));
      tx_limit[lane] = tx_sent[lane] + beats[lane];
    end
    rx_ready_percent = ready_percent;
    tx_run = 1;
    wait_sent('1, 8000.0);
    deadline = $realtime + 2000.0;
    do begin
      host_tick();
      waiting = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        waiting |= dac_padded[lane] < padded[lane];
      end
    end while (waiting && $realtime < deadline);
    if (waiting) begin
      fail("bench: a lane did not send the padded symbols of its transfer in 2000 ns");
    end
    host_wait(int'(STORE_CYCLES * pll_a_ns / fab_ns));
    rx_ready_percent = 100;
    host_wait(keep_cycles);
  endtask

  task automatic check_slow_counts(string when);
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      int errors_seen;
      int overflows_seen;
      ahb_read(lane_reg(lane, LANE_STATUS), status);
      read_frame_errors(lane, errors_seen, overflows_seen);
      $display("lane %0d %s: %0d frame errors, %0d overflows, %0d windows of wrong beats, %0d beats missing, LANE_STATUS %04h", lane,
               when, errors_seen, overflows_seen, rx_lossy_windows[lane], rx_lossy_missed[lane], status);
      if (errors_seen != 0) begin
        fail($sformatf("lane %0d: FRAME_ERRORS counts %0d frame errors and %0d overflows %s, expected no frame error, only overflows",
                       lane, errors_seen, overflows_seen, when));
      end
      if (status & STATUS_FRAME_LOST) begin
        fail($sformatf("lane %0d: LANE_STATUS %04h %s, expected frame_lost clear", lane, status, when));
      end
    end
    if (irq !== 1'b0) begin
      fail($sformatf("irq is high %s, a demapper reported a loss of frame or a far-end restart", when));
    end
  endtask

  // the next transfer, with the host keeping up, comes back whole
  task automatic check_resumed(int beats);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_lossy[lane] = 0;
      rx_lossy_open[lane] = 0;
      rx_next[lane] = tx_sent[lane];
      rx_start[lane] = tx_sent[lane];
      tx_limit[lane] = tx_sent[lane] + beats;
    end
    tx_run = 1;
    drain_and_check('1, 4000.0);
  endtask

  task automatic test_slow_transfers();
    int errors_before;
    int beats [LANES];
    errors_before = errors;
    test_first_miss = "";

    // one long transfer at 70 and 72 bits a symbol, 0 to 4 samples of delay
    loop_self(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      delay_of[lane] = (lane % 5) / 2;
      shift_of[lane] = (lane % 5) % 2;
      tx_bitload[lane] = lane[0] ? 24'hFFFFFE : 24'hFFFFFF;
      rx_bitload[lane] = tx_bitload[lane];
      beats[lane] = 250;
      rx_lossy[lane] = 1;
    end
    train_setting = TRAIN_RESET;
    dac_watch_long = 1;
    dac_framing = 1;
    power_up();
    ahb_write(REG_IRQ_ENABLE, 32'hFF00_0000);
    bring_up_quiet('1);
    slow_transfer(beats, 50, 400);
    check_resumed(40);
    check_slow_counts("after a long transfer to a slow host");

    // short transfers at 72 bits a symbol
    write_lanes('1, LANE_CTRL, 32'h0);
    host_wait(40);
    restart_streams();
    for (int lane = 0; lane < LANES; lane++) begin
      tx_bitload[lane] = BITLOAD_RESET[23:0];
      rx_bitload[lane] = BITLOAD_RESET[23:0];
      rx_lossy[lane] = 1;
    end
    train_setting = 32'h0058_2040;
    bring_up_quiet('1);
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        beats[lane] = 30 + random_below(test_random, 41);
        if (padded_symbols(beats[lane], 72) == 0) begin
          beats[lane]++;
        end
      end
      slow_transfer(beats, 10 + random_below(test_random, 21), 300 + random_below(test_random, 601));
    end
    check_resumed(36);
    check_slow_counts("after short transfers to a slow host");
    dac_watch_done = 1;
    close_test("slow_transfers", errors_before);
  endtask

  // A fabric reset that falls 250 ps before a fab_clk edge, in a cycle in
  // which a host beat is offered with s_axis_tready high, m_axis holds a
  // beat and an AHB transfer is in its last data cycle (a write, or the
  // second cycle of a read). The ports are read 100 ps after the fall and
  // 10 ps before the edge.
  task automatic reset_before_edge(bit read, logic [11:0] address, logic [31:0] data);
    bit ready;
    bit placed;
    bit completed;
    logic [31:0] rdata;
    logic resp;
    real edge_ns;
    string kind;
    kind = read ? "read" : "write";
    placed = 0;
    rx_hold = 1;
    for (int attempt = 0; attempt < 50 && !placed; attempt++) begin
      host_align();
      ahb_address(address, !read);
      ahb_address_phase();
      ahb_idle();
      ahb_hwdata = data;
      if (read) begin
        ahb_edge(ready, rdata, resp);
        if (ready) begin
          continue;
        end
      end
      #0.05;
      placed = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1 && ahb_hreadyout === 1'b1;
      if (!placed) begin
        host_align();
        ahb_address_phase();
      end
    end
    if (!placed) begin
      fail("bench: no cycle in 50 had a host beat offered with s_axis_tready high, m_axis_tvalid high and an AHB data phase ending");
      rx_hold = 0;
      return;
    end

    edge_ns = last_tick_ns - 0.1 + fab_ns;
    #(edge_ns - 0.25 - $realtime);
    fab_rst_n = 1'b0;
    note_reset('1, 0, 0);
    tx_run = 0;
    #0.1;
    if (ahb_hreadyout !== 1'b0 || s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("100 ps after fab_rst_n fell: ahb_hreadyout %b, s_axis_tready %b, m_axis_tvalid %b, expected 0 0 0", ahb_hreadyout,
                     s_axis_tready, m_axis_tvalid));
    end
    #(edge_ns - 0.01 - $realtime);
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("a host beat for lane %0d was taken at the fab_clk edge 250 ps after fab_rst_n fell, expected s_axis_tready 0",
                     s_axis_tdest));
    end
    completed = ahb_hreadyout === 1'b1;
    if (completed) begin
      fail($sformatf("an AHB %s of %03h completed at the fab_clk edge 250 ps after fab_rst_n fell, expected ahb_hreadyout 0",
                     kind, address));
    end
    #0.06;
    s_axis_tvalid = 1'b0;
    rx_hold = 0;
    #(20.0 - 0.3);
    fab_rst_n = 1'b1;

    // the transfer held through the reset ends once the register file is out of it
    host_tick();
    for (int cycle = 0; cycle < 20 && !completed; cycle++) begin
      ahb_edge(ready, rdata, resp);
      completed = ready;
    end
    if (!completed) begin
      fail("the AHB transfer held through fab_rst_n had not completed 20 cycles after its release");
    end
  endtask

  task automatic test_fab_reset_edge();
    int errors_before;
    errors_before = errors;
    test_first_miss = "";
    loop_self(1'b0);
    train_setting = TRAIN_RESET;
    tx_gap_percent = 60;
    power_up();
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tx_bitload[lane] = BITLOAD_RESET[23:0];
        rx_bitload[lane] = BITLOAD_RESET[23:0];
      end
      bring_up('1, CTRL_ENABLE, 8);
      reset_before_edge(round == 1, (round == 1) ? REG_ID : REG_IRQ_ENABLE, 32'h0);
    end
    bring_up('1, CTRL_ENABLE, 8);
    drain_and_check('1, 3000.0);
    close_test("fab_reset_edge", errors_before);
  endtask

  // Each test runs in a process of its own, started by name, which keeps
  // the simulator's compiled code for each process to one test.
  int test_step = 0;
  int test_finished = 0;

  int test_code = -1;

  function automatic int test_number(string name);
    case (name)
      "workload": return 0;
      "reduced": return 1;
      "switch": return 2;
      "fab_reset": return 3;
      "phy_reset": return 4;
      "lane_reset": return 5;
      "all_resets": return 6;
      "lane_held": return 7;
      "test_mode": return 8;
      "burst": return 9;
      "registers": return 10;
      "equalizer": return 11;
      "lost_symbol": return 12;
      "padding": return 13;
      "phy_rate": return 14;
      "one_sided_reset": return 15;
      "far_end_reset": return 16;
      "frame_faults": return 17;
      "slow_host": return 18;
      "restart_alignment": return 19;
      "switch_traffic": return 20;
      "frame_resets": return 21;
      "frame_registers": return 22;
      "zero_beats": return 40;
      "padded_beats": return 41;
      "dac_clip": return 42;
      "switch_delay": return 43;
      "longest_delay": return 44;
      "dac_power_up": return 45;
      "rate_timeout_all": return 46;
      "far_end_idle": return 30;
      "idle_66_bits": return 33;
      "slow_transfers": return 31;
      "fab_reset_edge": return 32;
      default: return -1;
    endcase
  endfunction

  initial begin
    forever begin
      wait (test_step > test_finished);
      if (test_code < 0) begin
        fail($sformatf("no test named %s", test_now));
        test_finished = test_step;
      end
      wait (test_step == test_finished);
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 0);
      test_workload();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 1);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_ns[lane] = pll_b_ns;
      end
      test_reduced();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 2);
      test_switch();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 3);
      test_fab_reset();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 4);
      test_phy_reset();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 5);
      test_lane_reset();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 6);
      test_all_resets();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 7);
      test_lane_held();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 8);
      test_test_mode();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 9);
      test_burst();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 10);
      test_registers();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 11);
      test_equalizer();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 12);
      test_lost_symbol();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 13);
      test_padding();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 14);
      test_phy_rate();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 15);
      test_one_sided_reset();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 16);
      test_far_end_reset();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 17);
      test_frame_faults();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 18);
      test_slow_host();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 19);
      test_restart_alignment();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 20);
      test_switch_traffic();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 21);
      test_frame_resets();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 22);
      test_frame_registers();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 40);
      test_zero_beats();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 30);
      test_far_end_idle();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 41);
      test_padded_beats();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 33);
      test_idle_66_bits();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 31);
      test_slow_transfers();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 42);
      test_dac_clip();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 43);
      test_switch_delay();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 44);
      test_longest_delay();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 45);
      test_dac_power_up();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 46);
      test_rate_timeout_all();
      test_finished = test_step;
    end
  end

  initial begin
    forever begin
      wait (test_step > test_finished && test_code == 32);
      test_fab_reset_edge();
      test_finished = test_step;
    end
  end

  // bench state back to its start, between the tests of one run
  task automatic bench_clear();
    rx_hold = 1;
    tx_run = 0;
    tx_focus = -1;
    host_wait(8);
    s_axis_tvalid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      dac_watch[lane]++;
      tx_allowed[lane] = 0;
      tx_limit[lane] = 64'h7FFF_FFFF_FFFF;
      tx_sent[lane] = 0;
      tx_ticks[lane].delete();
      tx_times[lane].delete();
      rx_next[lane] = 0;
      rx_start[lane] = 0;
      rx_count[lane] = 0;
      rx_times[lane].delete();
      rx_resync[lane] = 0;
      rx_wrong[lane] = 0;
      rx_old_left[lane] = 0;
      rx_new_lo[lane] = 0;
      rx_new_hi[lane] = -1;
      rx_damaged[lane] = 0;
      rx_loose[lane] = 0;
      tx_bitload[lane] = BITLOAD_RESET[23:0];
      rx_bitload[lane] = BITLOAD_RESET[23:0];
      lane_case[lane] = CASE_NONE;
      lane_ns[lane] = pll_a_ns;
      phy_delay_ns[lane] = 20.0 + 3.0 * lane;
      inject_from[lane] = -1;
      delay_of[lane] = 0;
      raw_on[lane] = 0;
      raw_words[lane].delete();
      raw_times[lane].delete();
      rx_unreported[lane] = 0;
      rx_silent[lane] = 0;
      rx_frame_wait[lane] = 0;
      rx_lossy[lane] = 0;
      rx_lossy_open[lane] = 0;
      rx_tally[lane] = 0;
      tx_zero_from[lane] = 0;
      tx_zero_to[lane] = 0;
      tx_clip[lane] = 0;
      loop_delay[lane] = 0;
      phy_spread_ns[lane] = 0.0;
    end
    rx_half = 0;
    rx_ready_percent = 100;
    loop_self(1'b0);
    set_channels(CHANNEL_PLAIN, CHANNEL_PLAIN, CHANNEL_PLAIN, CHANNEL_PLAIN);
    tx_gap_percent = 0;
    tx_weighted = 0;
    rx_stall_percent = 0;
    rx_stall_longest = 1;
    ahb_strict = 0;
    dac_check_armed = 0;
    dac_watch_long = 0;
    dac_watch_done = 0;
    dac_framing = 0;
    pll_b_stopped = 0;
    host_wait(8);
  endtask

  // a run holds one test or several, separated by commas
  initial begin
    string names [$];
    int first;
    wait (settings_ready);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ns[lane] = pll_a_ns;
    end
    #0.01;
    marker_setup();
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (names[step]) begin
      if (step > 0) begin
        bench_clear();
        test_random = mix64((64'(seed) ^ 64'h1000) + 64'(step) * 64'h1_0000_0000);
        tx_random = mix64((64'(seed) ^ 64'h2000) + 64'(step) * 64'h1_0000_0000);
        rx_random = mix64((64'(seed) ^ 64'h3000) + 64'(step) * 64'h1_0000_0000);
        phy_random = mix64((64'(seed) ^ 64'h4000) + 64'(step) * 64'h1_0000_0000);
      end
      test_now = names[step];
      watchdog_end_ns = $realtime + ((test_now == "idle_66_bits") ? 8.0 * watchdog_ns
                                     : (test_now == "frame_registers") ? 3.0 * watchdog_ns
                                     : (test_now == "phy_rate" || test_now == "lost_symbol" || test_now == "far_end_reset"
                                        || test_now == "frame_faults") ? 2.0 * watchdog_ns : watchdog_ns);
      $display("test %s starts at %0.1f ns", test_now, $realtime);
      test_code = test_number(test_now);
      test_step++;
      wait (test_finished == test_step);
      host_wait(4);
    end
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
