module slicer
  import dmt_pkg::*;
(
  input  logic                   clk,
  input  logic                   clear,
  input  logic                   marker_start,
  input  logic                   marker_rotate,
  input  logic [WIDTH-1:0]       marker_re,
  input  logic [WIDTH-1:0]       marker_im,
  input  logic                   sign_load,
  input  logic                   flag_load,
  input  logic                   low_load,
  input  logic                   high_load,
  input  logic [23:0]            cfg_rx_bitload,
  input  logic [3:0][WIDTH+1:0]  low_slot_re,
  input  logic [3:0][WIDTH+1:0]  low_slot_im,
  input  logic [7:0][WIDTH+1:0]  high_slot_re,
  input  logic [7:0][WIDTH+1:0]  high_slot_im,
  output logic [11:0][WIDTH-3:0] decision_re,
  output logic [11:0][WIDTH-3:0] decision_im,
  output logic [1:0]             symbol_code,
  output logic                   symbol_training
);

  localparam int W = WIDTH;
  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;
  localparam int MW = 2 * WIDTH + 2;
  localparam int LW = WIDTH + LOW + 1;
  localparam int HW = WIDTH + HIGH + 1;
  localparam int TRAINING = 90;

  // every level and training point lies within 112 in 10-bit units, so a
  // decision fits in W - 2 bits
  localparam int DW = WIDTH - 2;

  function automatic int scale(input int value);
    if (W >= 10) begin
      return value <<< (W - 10);
    end
    return value >>> 1;
  endfunction

  function automatic logic signed [W+1:0] threshold(input int value);
    return (W + 2)'(scale(value));
  endfunction

  function automatic logic [DW-1:0] decide(input int value);
    return DW'(scale(value));
  endfunction

  function automatic logic [DW-1:0] slice_part(input logic signed [W+1:0] value, input logic [1:0] code);
    case (code)
      2'd1: begin
        return (value >= threshold(0)) ? decide(64) : decide(-64);
      end
      2'd2: begin
        if (value >= threshold(64)) begin
          return decide(96);
        end
        if (value >= threshold(0)) begin
          return decide(32);
        end
        if (value >= threshold(-64)) begin
          return decide(-32);
        end
        return decide(-96);
      end
      2'd3: begin
        if (value >= threshold(96)) begin
          return decide(112);
        end
        if (value >= threshold(64)) begin
          return decide(80);
        end
        if (value >= threshold(32)) begin
          return decide(48);
        end
        if (value >= threshold(0)) begin
          return decide(16);
        end
        if (value >= threshold(-32)) begin
          return decide(-16);
        end
        if (value >= threshold(-64)) begin
          return decide(-48);
        end
        if (value >= threshold(-96)) begin
          return decide(-80);
        end
        return decide(-112);
      end
      default: begin
        return '0;
      end
    endcase
  endfunction

  // training points: c (1, 1, 1, -1) and c (1, 1, 1, j, -1, 1, -1, j)
  localparam logic [11:0] TRAINING_NEGATIVE = 12'b0101_0000_1000;
  localparam logic [11:0] TRAINING_IMAGINARY = 12'b1000_1000_0000;

  function automatic logic [DW-1:0] training_re(input logic [3:0] slot);
    if (TRAINING_IMAGINARY[slot]) begin
      return '0;
    end
    return TRAINING_NEGATIVE[slot] ? decide(-TRAINING) : decide(TRAINING);
  endfunction

  function automatic logic [DW-1:0] training_im(input logic [3:0] slot);
    return TRAINING_IMAGINARY[slot] ? decide(TRAINING) : '0;
  endfunction

  // marker code from d = Y14[n] conj(Y14[n-1])

  logic signed [W-1:0] current_re;
  logic signed [W-1:0] current_im;
  logic signed [W:0] turned_re;
  logic signed [W:0] turned_im;

  // clearing the newest bin makes the first symbol after a flush compare
  // against zero, which decides data
  always_ff @(posedge clk) begin
    if (clear) begin
      current_re <= '0;
      current_im <= '0;
    end else if (marker_start) begin
      current_re <= $signed(marker_re);
      current_im <= $signed(marker_im);
    end
  end

  // The previous bin is kept turned by 1 + j, so that the real part of the
  // product is a = Re d + Im d. Turned by -j in the next cycle, the same
  // product gives b = Re d - Im d, and one set of multipliers serves both.
  always_ff @(posedge clk) begin
    if (marker_start) begin
      turned_re <= (W + 1)'(current_re) - (W + 1)'(current_im);
      turned_im <= (W + 1)'(current_re) + (W + 1)'(current_im);
    end else if (marker_rotate) begin
      turned_re <= turned_im;
      turned_im <= -turned_re;
    end
  end

  logic signed [LOW:0] turned_re_low;
  logic signed [LOW:0] turned_im_low;
  logic signed [HIGH:0] turned_re_high;
  logic signed [HIGH:0] turned_im_high;
  logic signed [LW-1:0] rr_low;
  logic signed [HW-1:0] rr_high;
  logic signed [LW-1:0] ii_low;
  logic signed [HW-1:0] ii_high;
  logic signed [MW-1:0] marker_sum;

  assign turned_re_low = $signed({1'b0, turned_re[LOW-1:0]});
  assign turned_im_low = $signed({1'b0, turned_im[LOW-1:0]});
  assign turned_re_high = turned_re[W:LOW];
  assign turned_im_high = turned_im[W:LOW];

  always_ff @(posedge clk) begin
    rr_low <= current_re * turned_re_low;
    rr_high <= current_re * turned_re_high;
    ii_low <= current_im * turned_im_low;
    ii_high <= current_im * turned_im_high;
  end

  assign marker_sum = MW'(rr_low) + MW'(ii_low) + ((MW'(rr_high) + MW'(ii_high)) <<< LOW);

  // code 0 to 3 by the signs of a and b, a value of 0 counting as positive
  logic a_negative;

  always_ff @(posedge clk) begin
    if (sign_load) begin
      a_negative <= marker_sum[MW-1];
    end
    if (flag_load) begin
      symbol_code <= {a_negative, a_negative ^ marker_sum[MW-1]};
    end
  end

  assign symbol_training = (symbol_code == 2'd2);

  // decisions

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (low_load) begin
        if (symbol_training) begin
          decision_re[slot] <= training_re(4'(slot));
          decision_im[slot] <= training_im(4'(slot));
        end else begin
          decision_re[slot] <= slice_part($signed(low_slot_re[slot]), cfg_rx_bitload[2*slot+:2]);
          decision_im[slot] <= slice_part($signed(low_slot_im[slot]), cfg_rx_bitload[2*slot+:2]);
        end
      end
    end
    for (int slot = 4; slot < 12; slot++) begin
      if (high_load) begin
        if (symbol_training) begin
          decision_re[slot] <= training_re(4'(slot));
          decision_im[slot] <= training_im(4'(slot));
        end else begin
          decision_re[slot] <= slice_part($signed(high_slot_re[slot-4]), cfg_rx_bitload[2*slot+:2]);
          decision_im[slot] <= slice_part($signed(high_slot_im[slot-4]), cfg_rx_bitload[2*slot+:2]);
        end
      end
    end
  end

endmodule
