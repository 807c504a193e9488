module rx_timing
  import dmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_restart,
  input  logic [15:0] sample_pair,
  output logic [15:0] strip_pair,
  output logic        frame_start,
  output logic        offset_odd,
  output logic        rx_locked
);

  localparam int PERIOD = SYMBOL_CYCLES;
  localparam int PERIODS = 8;
  localparam int SYMBOL = 2 * PERIOD;
  localparam int PREFIX = 4;
  localparam int LAG = 16;

  // the metric is at most 32 * 255**2 = 2080800
  localparam int SUM_BITS = 21;

  // pipeline steps, in pairs from the start of acquisition
  localparam int FIRST_SUM = LAG + 7;
  localparam int FIRST_PICK = FIRST_SUM + (PERIODS - 1) * PERIOD + 2;
  localparam int LAST_PICK = FIRST_PICK + PERIOD - 1;
  localparam int LAST_SAMPLE = PERIODS * SYMBOL - 1 + PREFIX - 1 + 2 * LAG;
  localparam int LAST_PAIR = LAST_SAMPLE / 2;

  // the strip reads the pairs this many cycles late, so that its first frame
  // after lock is the first symbol that starts after the last sample used
  localparam int TAP = LAST_PICK + 1 - LAST_PAIR;

  logic                       restart;
  logic [7:0]                 step;
  logic [4:0]                 phase;
  logic [4:0]                 phase_next;
  logic [4:0]                 start_phase;
  logic [4:0]                 pair_index;
  logic [15:0]                history [LAG];
  logic [7:0]                 magnitude [2];
  logic [7:0]                 high_square [2];
  logic [7:0]                 mixed [2];
  logic [7:0]                 low_square [2];
  logic [15:0]                square [2];
  logic [15:0]                square_last [2];
  logic [16:0]                pair_sum [2];
  logic [16:0]                pair_sum_last [2];
  logic [17:0]                window [2];
  logic                       first_period;
  logic [SUM_BITS-1:0]        even_sum [PERIOD];
  logic [SUM_BITS-1:0]        odd_sum [PERIOD];
  logic                       pick_odd;
  logic [SUM_BITS-1:0]        pick_value;
  logic                       picking;
  logic                       take;
  logic [SUM_BITS-1:0]        best_value;
  logic [5:0]                 best_offset;

  assign restart = rst || rx_restart;

  // sequence
  assign phase_next = (phase == 5'(PERIOD - 1)) ? 5'd0 : phase + 5'd1;

  // step starts at -1, so that pair 0 is the first one captured after restart
  always_ff @(posedge clk) begin
    if (restart) begin
      step <= '1;
      phase <= 5'(PERIOD - 1);
      first_period <= 1'b0;
      rx_locked <= 1'b0;
    end else begin
      if (!rx_locked) begin
        step <= step + 8'd1;
      end
      phase <= phase_next;
      first_period <= (step >= 8'(FIRST_SUM - 1)) && (step < 8'(FIRST_SUM + PERIOD - 1));
      if (step == 8'(LAST_PICK)) begin
        rx_locked <= 1'b1;
      end
    end
  end

  // 32 samples of history
  always_ff @(posedge clk) begin
    history[0] <= sample_pair;
    for (int i = 1; i < LAG; i++) begin
      history[i] <= history[i-1];
    end
  end

  assign strip_pair = history[TAP-1];

  // |r[n] - r[n+32]|, squared by nibbles: (16 h + l)**2 = 256 h**2 + 32 h l + l**2
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (signed'(history[LAG-1][8*i +: 8]) > signed'(sample_pair[8*i +: 8])) begin
        magnitude[i] <= history[LAG-1][8*i +: 8] - sample_pair[8*i +: 8];
      end else begin
        magnitude[i] <= sample_pair[8*i +: 8] - history[LAG-1][8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      high_square[i] <= magnitude[i][7:4] * magnitude[i][7:4];
      mixed[i] <= magnitude[i][7:4] * magnitude[i][3:0];
      low_square[i] <= magnitude[i][3:0] * magnitude[i][3:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      square[i] <= {high_square[i], low_square[i]} + (16'(mixed[i]) << 5);
      square_last[i] <= square[i];
    end
  end

  // sums of four squares: neighbours first, then two of those
  always_ff @(posedge clk) begin
    pair_sum[0] <= 17'(square_last[0]) + 17'(square_last[1]);
    pair_sum[1] <= 17'(square_last[1]) + 17'(square[0]);
    pair_sum_last <= pair_sum;
    for (int i = 0; i < 2; i++) begin
      window[i] <= 18'(pair_sum_last[i]) + 18'(pair_sum[i]);
    end
  end

  // 36 accumulators in a ring of 18 pairs, even offsets and odd offsets
  always_ff @(posedge clk) begin
    for (int i = 0; i < PERIOD - 1; i++) begin
      even_sum[i] <= even_sum[i+1];
      odd_sum[i] <= odd_sum[i+1];
    end
    even_sum[PERIOD-1] <= (first_period ? SUM_BITS'(0) : even_sum[0]) + SUM_BITS'(window[0]);
    odd_sum[PERIOD-1] <= (first_period ? SUM_BITS'(0) : odd_sum[0]) + SUM_BITS'(window[1]);
  end

  // pick the smallest metric, the lower offset on a tie
  always_ff @(posedge clk) begin
    pick_odd <= odd_sum[PERIOD-1] < even_sum[PERIOD-1];
    pick_value <= (odd_sum[PERIOD-1] < even_sum[PERIOD-1]) ? odd_sum[PERIOD-1] : even_sum[PERIOD-1];
  end

  assign picking = (step >= 8'(FIRST_PICK)) && (step <= 8'(LAST_PICK));
  assign pair_index = 5'(step - 8'(FIRST_PICK));
  assign take = picking && ((step == 8'(FIRST_PICK)) || (pick_value < best_value));

  always_ff @(posedge clk) begin
    if (take) begin
      best_value <= pick_value;
      best_offset <= {pair_index, pick_odd};
    end
  end

  assign offset_odd = best_offset[0];

  // frames on the delayed pairs, from the first pair that lies wholly in a symbol
  always_comb begin
    start_phase = 5'((best_offset + 6'd1) >> 1) + 5'(TAP);
    if (start_phase >= 5'(PERIOD)) begin
      start_phase = start_phase - 5'(PERIOD);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= rx_locked && (phase_next == start_phase);
    end
  end

endmodule
