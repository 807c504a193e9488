module equalizer
  import dmt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             bin_valid,
  input  logic             bin_marker,
  input  logic [WIDTH-1:0] bin_re,
  input  logic [WIDTH-1:0] bin_im,
  input  logic             rx_locked,
  input  logic             rx_restart,
  input  logic [23:0]      cfg_rx_bitload,
  input  logic [7:0]       cfg_rx_train,
  input  logic [3:0]       cfg_mu_shift,
  input  logic [4:0]       rx_rptr,
  output logic             rxm_wen,
  output logic [5:0]       rxm_waddr,
  output logic [63:0]      rxm_wdata,
  output logic [4:0]       rx_wptr,
  output logic             rx_trained
);

  localparam int W = WIDTH;
  localparam int CW = WIDTH + 6;
  localparam int EW = WIDTH + 1;
  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // products of a coefficient or an error with one split part of Y
  localparam int PW = CW + LOW + 1;
  localparam int SW = CW + WIDTH + 1;
  localparam int QW = EW + LOW + 1;
  localparam int UW = 2 * WIDTH + 2;

  // schedule, in cycles after the marker bin: tone k is read at k + READ,
  // its product is out at k + VALUE, its update enters at k + UPDATE and is
  // written at the end of k + WRITE
  localparam int READ = 1;
  localparam int ROTATE = 1;
  localparam int SIGN = 2;
  localparam int FLAG = 3;
  localparam int COUNT = 4;
  localparam int VALUE = 5;
  localparam int LOW_SLICE = 18;
  localparam int HIGH_SLICE = 19;
  localparam int STEP = 18;
  localparam int LOW_ERROR = 19;
  localparam int STORE = 20;
  localparam int UPDATE = 20;
  localparam int HIGH_ERROR = 23;
  localparam int WRITE = 23;
  localparam int LAST = WRITE + SLOTS - 1;
  localparam int Y_DELAY = UPDATE - READ - 1;

  localparam logic signed [CW-1:0] UNITY = CW'(1) <<< (WIDTH + 2);
  localparam logic signed [SW-1:0] PRODUCT_ROUND = SW'(1) <<< (WIDTH + 1);

  function automatic logic signed [W-1:0] saturate_word(input logic signed [47:0] value);
    if (value > ((48'sd1 <<< (W - 1)) - 48'sd1)) begin
      return {1'b0, {(W - 1){1'b1}}};
    end
    if (value < -(48'sd1 <<< (W - 1))) begin
      return {1'b1, {(W - 1){1'b0}}};
    end
    return value[W-1:0];
  endfunction

  function automatic logic signed [CW-1:0] saturate_coefficient(input logic signed [47:0] value);
    if (value > ((48'sd1 <<< (CW - 1)) - 48'sd1)) begin
      return {1'b0, {(CW - 1){1'b1}}};
    end
    if (value < -(48'sd1 <<< (CW - 1))) begin
      return {1'b1, {(CW - 1){1'b0}}};
    end
    return value[CW-1:0];
  endfunction

  // the step only matters up to the coefficient range, so it is clamped to
  // one bit more than a coefficient before the subtraction
  function automatic logic signed [CW:0] clamp_step(input logic signed [UW-1:0] value);
    if (value > ((UW'(1) <<< CW) - UW'(1))) begin
      return {1'b0, {CW{1'b1}}};
    end
    if (value < -(UW'(1) <<< CW)) begin
      return {1'b1, {CW{1'b0}}};
    end
    return value[CW:0];
  endfunction

  // symbol tokens

  logic flush;
  logic marker_start;
  logic [LAST:1] token;

  assign flush = rst | rx_restart | ~rx_locked;
  assign marker_start = bin_valid & bin_marker & ~flush;

  always_ff @(posedge clk) begin
    if (flush) begin
      token <= '0;
    end else begin
      token <= {token[LAST-1:1], marker_start};
    end
  end

  // training count, on symbols decided as training

  logic [7:0] train_count;
  logic training_left;
  logic symbol_training;

  assign training_left = train_count < cfg_rx_train;

  always_ff @(posedge clk) begin
    if (flush) begin
      train_count <= '0;
    end else if (token[COUNT] && symbol_training && training_left) begin
      train_count <= train_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    rx_trained <= ~flush & ~training_left;
  end

  // Training decisions adapt until the receiver is trained and data decisions
  // after. The choice is made against the count before the symbol's own step
  // and held from UPDATE through the symbol's writes.
  logic adapt_decided;
  logic adapt;
  logic data_decided;

  always_ff @(posedge clk) begin
    if (token[COUNT]) begin
      adapt_decided <= (symbol_training == training_left);
      data_decided <= ~symbol_training;
    end
    if (token[UPDATE]) begin
      adapt <= adapt_decided;
    end
  end

  // coefficient file

  logic signed [CW-1:0] coef_re [SLOTS];
  logic signed [CW-1:0] coef_im [SLOTS];
  logic signed [CW-1:0] next_re;
  logic signed [CW-1:0] next_im;
  logic [SLOTS-1:0] read_select;
  logic [SLOTS-1:0] base_select;
  logic [SLOTS-1:0] write_select;

  assign read_select = token[READ+SLOTS-1:READ];
  assign base_select = token[WRITE+SLOTS-2:WRITE-1];
  assign write_select = token[WRITE+SLOTS-1:WRITE];

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (rst) begin
        coef_re[k] <= UNITY;
        coef_im[k] <= '0;
      end else if (write_select[k] && adapt) begin
        coef_re[k] <= next_re;
        coef_im[k] <= next_im;
      end
    end
  end

  logic signed [CW-1:0] read_re;
  logic signed [CW-1:0] read_im;
  logic signed [CW-1:0] stored_re;
  logic signed [CW-1:0] stored_im;

  always_comb begin
    read_re = '0;
    read_im = '0;
    stored_re = '0;
    stored_im = '0;
    for (int k = 0; k < SLOTS; k++) begin
      read_re = read_re | (coef_re[k] & {CW{read_select[k]}});
      read_im = read_im | (coef_im[k] & {CW{read_select[k]}});
      stored_re = stored_re | (coef_re[k] & {CW{base_select[k]}});
      stored_im = stored_im | (coef_im[k] & {CW{base_select[k]}});
    end
  end

  // product V = C Y

  logic signed [CW-1:0] c_re;
  logic signed [CW-1:0] c_im;
  logic signed [W-1:0] y_re;
  logic signed [W-1:0] y_im;

  always_ff @(posedge clk) begin
    c_re <= read_re;
    c_im <= read_im;
    y_re <= $signed(bin_re);
    y_im <= $signed(bin_im);
  end

  logic signed [LOW:0] y_re_low;
  logic signed [LOW:0] y_im_low;
  logic signed [HIGH-1:0] y_re_high;
  logic signed [HIGH-1:0] y_im_high;

  assign y_re_low = $signed({1'b0, y_re[LOW-1:0]});
  assign y_im_low = $signed({1'b0, y_im[LOW-1:0]});
  assign y_re_high = y_re[W-1:LOW];
  assign y_im_high = y_im[W-1:LOW];

  logic signed [PW-1:0] rr_low;
  logic signed [PW-1:0] rr_high;
  logic signed [PW-1:0] ii_low;
  logic signed [PW-1:0] ii_high;
  logic signed [PW-1:0] ri_low;
  logic signed [PW-1:0] ri_high;
  logic signed [PW-1:0] ir_low;
  logic signed [PW-1:0] ir_high;

  always_ff @(posedge clk) begin
    rr_low <= c_re * y_re_low;
    rr_high <= c_re * y_re_high;
    ii_low <= c_im * y_im_low;
    ii_high <= c_im * y_im_high;
    ri_low <= c_re * y_im_low;
    ri_high <= c_re * y_im_high;
    ir_low <= c_im * y_re_low;
    ir_high <= c_im * y_re_high;
  end

  logic signed [SW-1:0] v_re_sum;
  logic signed [SW-1:0] v_im_sum;

  always_ff @(posedge clk) begin
    v_re_sum <= SW'(rr_low) - SW'(ii_low) + ((SW'(rr_high) - SW'(ii_high)) <<< LOW) + PRODUCT_ROUND;
    v_im_sum <= SW'(ri_low) + SW'(ir_low) + ((SW'(ri_high) + SW'(ir_high)) <<< LOW) + PRODUCT_ROUND;
  end

  logic signed [W-1:0] v_re;
  logic signed [W-1:0] v_im;

  always_ff @(posedge clk) begin
    v_re <= saturate_word(48'(v_re_sum >>> (W + 2)));
    v_im <= saturate_word(48'(v_im_sum >>> (W + 2)));
  end

  // despread, slice, respread

  logic [3:0][W-1:0] low_value_re;
  logic [3:0][W-1:0] low_value_im;
  logic [7:0][W-1:0] high_value_re;
  logic [7:0][W-1:0] high_value_im;
  logic [3:0][W+1:0] low_slot_re;
  logic [3:0][W+1:0] low_slot_im;
  logic [7:0][W+1:0] high_slot_re;
  logic [7:0][W+1:0] high_slot_im;

  despread u_despread (
    .clk           (clk),
    .v_re          (v_re),
    .v_im          (v_im),
    .low_shift     (|token[VALUE+3:VALUE]),
    .high_shift    (|token[VALUE+11:VALUE+4]),
    .low_value_re  (low_value_re),
    .low_value_im  (low_value_im),
    .high_value_re (high_value_re),
    .high_value_im (high_value_im),
    .low_slot_re   (low_slot_re),
    .low_slot_im   (low_slot_im),
    .high_slot_re  (high_slot_re),
    .high_slot_im  (high_slot_im)
  );

  logic [11:0][W-3:0] decision_re;
  logic [11:0][W-3:0] decision_im;
  logic [1:0] symbol_code;

  slicer u_slicer (
    .clk             (clk),
    .clear           (flush),
    .marker_start    (marker_start),
    .marker_rotate   (token[ROTATE]),
    .marker_re       (bin_re),
    .marker_im       (bin_im),
    .sign_load       (token[SIGN]),
    .flag_load       (token[FLAG]),
    .low_load        (token[LOW_SLICE]),
    .high_load       (token[HIGH_SLICE]),
    .cfg_rx_bitload  (cfg_rx_bitload),
    .low_slot_re     (low_slot_re),
    .low_slot_im     (low_slot_im),
    .high_slot_re    (high_slot_re),
    .high_slot_im    (high_slot_im),
    .decision_re     (decision_re),
    .decision_im     (decision_im),
    .symbol_code     (symbol_code),
    .symbol_training (symbol_training)
  );

  logic signed [EW-1:0] error_re;
  logic signed [EW-1:0] error_im;

  respread u_respread (
    .clk           (clk),
    .low_load      (token[LOW_ERROR]),
    .high_load     (token[HIGH_ERROR]),
    .decision_re   (decision_re),
    .decision_im   (decision_im),
    .low_value_re  (low_value_re),
    .low_value_im  (low_value_im),
    .high_value_re (high_value_re),
    .high_value_im (high_value_im),
    .error_re      (error_re),
    .error_im      (error_im)
  );

  rx_store u_rx_store (
    .clk             (clk),
    .rst             (rst),
    .store_start     (token[STORE]),
    .rx_trained      (rx_trained),
    .symbol_code     (symbol_code),
    .decision_re     (decision_re),
    .decision_im     (decision_im),
    .rx_rptr         (rx_rptr),
    .rxm_wen         (rxm_wen),
    .rxm_waddr       (rxm_waddr),
    .rxm_wdata       (rxm_wdata),
    .rx_wptr         (rx_wptr)
  );

  // Y waits for its error

  logic signed [W-1:0] y_line_re [Y_DELAY];
  logic signed [W-1:0] y_line_im [Y_DELAY];

  always_ff @(posedge clk) begin
    y_line_re[0] <= y_re;
    y_line_im[0] <= y_im;
    for (int i = 1; i < Y_DELAY; i++) begin
      y_line_re[i] <= y_line_re[i-1];
      y_line_im[i] <= y_line_im[i-1];
    end
  end

  // update U = E conj(Y)

  logic signed [W-1:0] y_old_re;
  logic signed [W-1:0] y_old_im;
  logic signed [LOW:0] y_old_re_low;
  logic signed [LOW:0] y_old_im_low;
  logic signed [HIGH-1:0] y_old_re_high;
  logic signed [HIGH-1:0] y_old_im_high;

  assign y_old_re = y_line_re[Y_DELAY-1];
  assign y_old_im = y_line_im[Y_DELAY-1];
  assign y_old_re_low = $signed({1'b0, y_old_re[LOW-1:0]});
  assign y_old_im_low = $signed({1'b0, y_old_im[LOW-1:0]});
  assign y_old_re_high = y_old_re[W-1:LOW];
  assign y_old_im_high = y_old_im[W-1:LOW];

  logic signed [QW-1:0] er_low;
  logic signed [QW-1:0] er_high;
  logic signed [QW-1:0] ei_low;
  logic signed [QW-1:0] ei_high;
  logic signed [QW-1:0] fr_low;
  logic signed [QW-1:0] fr_high;
  logic signed [QW-1:0] fi_low;
  logic signed [QW-1:0] fi_high;

  always_ff @(posedge clk) begin
    er_low <= error_re * y_old_re_low;
    er_high <= error_re * y_old_re_high;
    ei_low <= error_re * y_old_im_low;
    ei_high <= error_re * y_old_im_high;
    fr_low <= error_im * y_old_re_low;
    fr_high <= error_im * y_old_re_high;
    fi_low <= error_im * y_old_im_low;
    fi_high <= error_im * y_old_im_high;
  end

  // The shift is max(mu_shift, 4) + W - 10, and 2 more for a data
  // decision. It and its rounding constant are set in flops at STEP, after
  // the last write of the symbol before, and hold through this symbol's
  // writes, so no shift logic sits in front of the update sum.
  localparam int RW = WIDTH + 7;

  logic [3:0] mu_setting;
  logic [4:0] shift_setting;
  logic [4:0] step_shift;
  logic [RW-1:0] step_round;
  logic signed [UW-1:0] u_re;
  logic signed [UW-1:0] u_im;

  assign mu_setting = (cfg_mu_shift < 4'd4) ? 4'd4 : cfg_mu_shift;
  assign shift_setting = 5'(mu_setting) + (data_decided ? 5'd2 : 5'd0) + 5'(WIDTH) - 5'd10;

  always_ff @(posedge clk) begin
    if (token[STEP]) begin
      step_shift <= shift_setting;
      step_round <= RW'(1) << (shift_setting - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    u_re <= UW'(er_low) + UW'(fi_low) + ((UW'(er_high) + UW'(fi_high)) <<< LOW) + UW'($signed({1'b0, step_round}));
    u_im <= UW'(fr_low) - UW'(ei_low) + ((UW'(fr_high) - UW'(ei_high)) <<< LOW) + UW'($signed({1'b0, step_round}));
  end

  logic signed [CW:0] step_re;
  logic signed [CW:0] step_im;
  logic signed [CW-1:0] base_re;
  logic signed [CW-1:0] base_im;

  always_ff @(posedge clk) begin
    step_re <= clamp_step(u_re >>> step_shift);
    step_im <= clamp_step(u_im >>> step_shift);
    base_re <= stored_re;
    base_im <= stored_im;
  end

  assign next_re = saturate_coefficient(48'(base_re) - 48'(step_re));
  assign next_im = saturate_coefficient(48'(base_im) - 48'(step_im));

  // The checks start at the first reset, because at power-up a clock edge can
  // reach the lane before its reset has acted.
  logic checks_armed = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assign checks_off = flush | ~checks_armed;

  // the bin stream: 13 bins in a row, the marker first, 18 cycles a symbol
  a_marker_valid : assert property (@(posedge clk) disable iff (checks_off)
    bin_marker |-> bin_valid);
  a_marker_spacing : assert property (@(posedge clk) disable iff (checks_off)
    marker_start |-> ~|token[SYMBOL_CYCLES-1:1]);
  a_bins_follow : assert property (@(posedge clk) disable iff (checks_off)
    |token[SLOTS:1] |-> bin_valid & ~bin_marker);

  // Every write of tone k must land at most 24 cycles after the read of the
  // same symbol. Reads and writes of a tone pair up in order, so the read
  // cycles of the two symbols that can be in flight are kept per tone. This
  // bookkeeping feeds only the assertions and is dropped by synthesis.
  logic [7:0] cycle;
  logic [7:0] read_cycle [SLOTS][2];
  logic [1:0] pending [SLOTS];

  always_ff @(posedge clk) begin
    if (flush) begin
      cycle <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        pending[k] <= '0;
      end
    end else begin
      cycle <= cycle + 8'd1;
      for (int k = 0; k < SLOTS; k++) begin
        if (read_select[k] && write_select[k]) begin
          read_cycle[k][0] <= (pending[k] == 2'd1) ? cycle : read_cycle[k][1];
          read_cycle[k][1] <= cycle;
        end else if (read_select[k]) begin
          read_cycle[k][pending[k][0]] <= cycle;
          pending[k] <= pending[k] + 2'd1;
        end else if (write_select[k]) begin
          read_cycle[k][0] <= read_cycle[k][1];
          pending[k] <= pending[k] - 2'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_loop_checks
    a_write_deadline : assert property (@(posedge clk) disable iff (checks_off)
      write_select[k] |-> (pending[k] != 2'd0) && (8'(cycle - read_cycle[k][0]) <= 8'd23));
    a_write_base : assert property (@(posedge clk) disable iff (checks_off)
      write_select[k] |-> (base_re == coef_re[k]) && (base_im == coef_im[k]));
    a_read_order : assert property (@(posedge clk) disable iff (checks_off)
      read_select[k] |-> pending[k] < 2'd2);
  end

endmodule
