module respread
  import dmt_pkg::*;
(
  input  logic                   clk,
  input  logic                   low_load,
  input  logic                   high_load,
  input  logic [11:0][WIDTH-3:0] decision_re,
  input  logic [11:0][WIDTH-3:0] decision_im,
  input  logic [3:0][WIDTH-1:0]  low_value_re,
  input  logic [3:0][WIDTH-1:0]  low_value_im,
  input  logic [7:0][WIDTH-1:0]  high_value_re,
  input  logic [7:0][WIDTH-1:0]  high_value_im,
  output logic [WIDTH:0]         error_re,
  output logic [WIDTH:0]         error_im
);

  localparam int EW = WIDTH + 1;
  localparam int AW = WIDTH + 2;
  localparam int PW = WIDTH + 11;
  localparam logic signed [9:0] ROOT = 10'sd181;

  // Decisions never lie beyond the outermost level (112 in 10-bit units), so
  // the spread of any decision vector stays well inside W bits and the
  // spreader's saturation can never act. The error V - rnd(P, s) is taken in
  // one sum as (V 2**s + 2**(s-1) - 1 - P) >> s. The decisions are held for
  // the whole symbol, so every step reads the step before it directly.

  logic signed [AW-1:0] d_re [12];
  logic signed [AW-1:0] d_im [12];

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      d_re[slot] = AW'($signed(decision_re[slot]));
      d_im[slot] = AW'($signed(decision_im[slot]));
    end
  end

  // subband 0: X = rnd(sum s_n (-j)**(n k), 1), error in the same cycle

  logic signed [AW-1:0] low_p_re [2];
  logic signed [AW-1:0] low_p_im [2];
  logic signed [AW-1:0] low_q_re [2];
  logic signed [AW-1:0] low_q_im [2];
  logic signed [AW-1:0] low_x_re [4];
  logic signed [AW-1:0] low_x_im [4];
  logic signed [EW-1:0] low_error_re [4];
  logic signed [EW-1:0] low_error_im [4];

  always_comb begin
    low_p_re[0] = d_re[0] + d_re[2];
    low_p_im[0] = d_im[0] + d_im[2];
    low_p_re[1] = d_re[0] - d_re[2];
    low_p_im[1] = d_im[0] - d_im[2];
    low_q_re[0] = d_re[1] + d_re[3];
    low_q_im[0] = d_im[1] + d_im[3];
    low_q_re[1] = d_re[1] - d_re[3];
    low_q_im[1] = d_im[1] - d_im[3];
    low_x_re[0] = low_p_re[0] + low_q_re[0];
    low_x_im[0] = low_p_im[0] + low_q_im[0];
    low_x_re[2] = low_p_re[0] - low_q_re[0];
    low_x_im[2] = low_p_im[0] - low_q_im[0];
    low_x_re[1] = low_p_re[1] + low_q_im[1];
    low_x_im[1] = low_p_im[1] - low_q_re[1];
    low_x_re[3] = low_p_re[1] - low_q_im[1];
    low_x_im[3] = low_p_im[1] + low_q_re[1];
    for (int k = 0; k < 4; k++) begin
      low_error_re[k] = EW'(((AW'($signed(low_value_re[k])) <<< 1) - low_x_re[k]) >>> 1);
      low_error_im[k] = EW'(((AW'($signed(low_value_im[k])) <<< 1) - low_x_im[k]) >>> 1);
    end
  end

  // subband 1, step 1: E_k = sum a_n (-j)**(n k), and b_n with the twiddles
  // of step 2

  logic signed [AW-1:0] a_re [4];
  logic signed [AW-1:0] a_im [4];
  logic signed [AW-1:0] even_p_re [2];
  logic signed [AW-1:0] even_p_im [2];
  logic signed [AW-1:0] even_q_re [2];
  logic signed [AW-1:0] even_q_im [2];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      a_re[n] = d_re[4+n] + d_re[8+n];
      a_im[n] = d_im[4+n] + d_im[8+n];
    end
    even_p_re[0] = a_re[0] + a_re[2];
    even_p_im[0] = a_im[0] + a_im[2];
    even_p_re[1] = a_re[0] - a_re[2];
    even_p_im[1] = a_im[0] - a_im[2];
    even_q_re[0] = a_re[1] + a_re[3];
    even_q_im[0] = a_im[1] + a_im[3];
    even_q_re[1] = a_re[1] - a_re[3];
    even_q_im[1] = a_im[1] - a_im[3];
  end

  logic signed [AW-1:0] even_re [4];
  logic signed [AW-1:0] even_im [4];
  logic signed [AW-1:0] x1_re;
  logic signed [AW-1:0] x1_im;
  logic signed [AW-1:0] x3_re;
  logic signed [AW-1:0] x3_im;
  logic signed [AW-1:0] t0_re;
  logic signed [AW-1:0] t0_im;
  logic signed [AW-1:0] t2_re;
  logic signed [AW-1:0] t2_im;

  always_ff @(posedge clk) begin
    even_re[0] <= even_p_re[0] + even_q_re[0];
    even_im[0] <= even_p_im[0] + even_q_im[0];
    even_re[2] <= even_p_re[0] - even_q_re[0];
    even_im[2] <= even_p_im[0] - even_q_im[0];
    even_re[1] <= even_p_re[1] + even_q_im[1];
    even_im[1] <= even_p_im[1] - even_q_re[1];
    even_re[3] <= even_p_re[1] - even_q_im[1];
    even_im[3] <= even_p_im[1] + even_q_re[1];
    // b_1 (1 - j) and b_3 (-1 - j)
    x1_re <= d_re[5] - d_re[9] + d_im[5] - d_im[9];
    x1_im <= d_im[5] - d_im[9] - d_re[5] + d_re[9];
    x3_re <= d_im[7] - d_im[11] - d_re[7] + d_re[11];
    x3_im <= d_re[11] - d_re[7] + d_im[11] - d_im[7];
    // b_0 and -j b_2
    t0_re <= d_re[4] - d_re[8];
    t0_im <= d_im[4] - d_im[8];
    t2_re <= d_im[6] - d_im[10];
    t2_im <= d_re[10] - d_re[6];
  end

  // step 2: t_1 and t_3

  logic signed [AW-1:0] t1_re;
  logic signed [AW-1:0] t1_im;
  logic signed [AW-1:0] t3_re;
  logic signed [AW-1:0] t3_im;

  always_ff @(posedge clk) begin
    t1_re <= AW'((PW'(x1_re) * ROOT + PW'(128)) >>> 8);
    t1_im <= AW'((PW'(x1_im) * ROOT + PW'(128)) >>> 8);
    t3_re <= AW'((PW'(x3_re) * ROOT + PW'(128)) >>> 8);
    t3_im <= AW'((PW'(x3_im) * ROOT + PW'(128)) >>> 8);
  end

  // step 3: O_k = t_0 + (-j)**k t_1 + (-1)**k t_2 + j**k t_3

  logic signed [AW-1:0] odd_u_re [2];
  logic signed [AW-1:0] odd_u_im [2];
  logic signed [AW-1:0] odd_v_re [2];
  logic signed [AW-1:0] odd_v_im [2];

  always_comb begin
    odd_u_re[0] = t0_re + t2_re;
    odd_u_im[0] = t0_im + t2_im;
    odd_u_re[1] = t0_re - t2_re;
    odd_u_im[1] = t0_im - t2_im;
    odd_v_re[0] = t1_re + t3_re;
    odd_v_im[0] = t1_im + t3_im;
    odd_v_re[1] = t1_re - t3_re;
    odd_v_im[1] = t1_im - t3_im;
  end

  logic signed [AW-1:0] odd_re [4];
  logic signed [AW-1:0] odd_im [4];

  always_ff @(posedge clk) begin
    odd_re[0] <= odd_u_re[0] + odd_v_re[0];
    odd_im[0] <= odd_u_im[0] + odd_v_im[0];
    odd_re[2] <= odd_u_re[0] - odd_v_re[0];
    odd_im[2] <= odd_u_im[0] - odd_v_im[0];
    odd_re[1] <= odd_u_re[1] + odd_v_im[1];
    odd_im[1] <= odd_u_im[1] - odd_v_re[1];
    odd_re[3] <= odd_u_re[1] - odd_v_im[1];
    odd_im[3] <= odd_u_im[1] + odd_v_re[1];
  end

  // step 4: errors of bins 6 + 2k and 7 + 2k

  logic signed [EW-1:0] high_error_re [8];
  logic signed [EW-1:0] high_error_im [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high_error_re[2*k] = EW'(((PW'($signed(high_value_re[2*k])) <<< 9) + PW'(255) - PW'(even_re[k]) * ROOT) >>> 9);
      high_error_im[2*k] = EW'(((PW'($signed(high_value_im[2*k])) <<< 9) + PW'(255) - PW'(even_im[k]) * ROOT) >>> 9);
      high_error_re[2*k+1] = EW'(((PW'($signed(high_value_re[2*k+1])) <<< 9) + PW'(255) - PW'(odd_re[k]) * ROOT) >>> 9);
      high_error_im[2*k+1] = EW'(((PW'($signed(high_value_im[2*k+1])) <<< 9) + PW'(255) - PW'(odd_im[k]) * ROOT) >>> 9);
    end
  end

  // errors leave one a cycle in tone order: subband 0 is loaded 4 cycles
  // ahead of subband 1, which follows right behind it
  logic signed [EW-1:0] queue_re [8];
  logic signed [EW-1:0] queue_im [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (high_load) begin
        queue_re[i] <= high_error_re[i];
        queue_im[i] <= high_error_im[i];
      end else if (low_load && i < 4) begin
        queue_re[i] <= low_error_re[i];
        queue_im[i] <= low_error_im[i];
      end else if (i < 7) begin
        queue_re[i] <= queue_re[i+1];
        queue_im[i] <= queue_im[i+1];
      end
    end
  end

  assign error_re = queue_re[0];
  assign error_im = queue_im[0];

endmodule
