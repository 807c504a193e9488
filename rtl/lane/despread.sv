module despread
  import dmt_pkg::*;
(
  input  logic                  clk,
  input  logic [WIDTH-1:0]      v_re,
  input  logic [WIDTH-1:0]      v_im,
  input  logic                  low_shift,
  input  logic                  high_shift,
  output logic [3:0][WIDTH-1:0] low_value_re,
  output logic [3:0][WIDTH-1:0] low_value_im,
  output logic [7:0][WIDTH-1:0] high_value_re,
  output logic [7:0][WIDTH-1:0] high_value_im,
  output logic [3:0][WIDTH+1:0] low_slot_re,
  output logic [3:0][WIDTH+1:0] low_slot_im,
  output logic [7:0][WIDTH+1:0] high_slot_re,
  output logic [7:0][WIDTH+1:0] high_slot_im
);

  localparam int W = WIDTH;
  localparam int AW = WIDTH + 3;
  localparam int PW = WIDTH + 11;
  localparam logic signed [9:0] ROOT = 10'sd181;

  // The slots go only to the slicer, which compares them with levels inside
  // the W-bit range. Saturating them to W bits first cannot change a
  // decision, so they leave unsaturated in W + 2 bits.
  localparam int SW = WIDTH + 2;

  // products of each subband, newest first, held until the next symbol

  logic signed [W-1:0] low_re [4];
  logic signed [W-1:0] low_im [4];
  logic signed [W-1:0] high_re [8];
  logic signed [W-1:0] high_im [8];

  always_ff @(posedge clk) begin
    if (low_shift) begin
      low_re[0] <= $signed(v_re);
      low_im[0] <= $signed(v_im);
      for (int i = 1; i < 4; i++) begin
        low_re[i] <= low_re[i-1];
        low_im[i] <= low_im[i-1];
      end
    end
    if (high_shift) begin
      high_re[0] <= $signed(v_re);
      high_im[0] <= $signed(v_im);
      for (int i = 1; i < 8; i++) begin
        high_re[i] <= high_re[i-1];
        high_im[i] <= high_im[i-1];
      end
    end
  end

  // tone m of a subband in natural order
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      low_value_re[m] = low_re[3-m];
      low_value_im[m] = low_im[3-m];
    end
    for (int m = 0; m < 8; m++) begin
      high_value_re[m] = high_re[7-m];
      high_value_im[m] = high_im[7-m];
    end
  end

  // subband 0: s_n = rnd(sum V_k j**(n k), 1)

  logic signed [AW-1:0] low_p_re [2];
  logic signed [AW-1:0] low_p_im [2];
  logic signed [AW-1:0] low_q_re [2];
  logic signed [AW-1:0] low_q_im [2];
  logic signed [AW-1:0] low_sum_re [4];
  logic signed [AW-1:0] low_sum_im [4];

  always_comb begin
    low_p_re[0] = AW'(low_re[3]) + AW'(low_re[1]);
    low_p_im[0] = AW'(low_im[3]) + AW'(low_im[1]);
    low_p_re[1] = AW'(low_re[3]) - AW'(low_re[1]);
    low_p_im[1] = AW'(low_im[3]) - AW'(low_im[1]);
    low_q_re[0] = AW'(low_re[2]) + AW'(low_re[0]);
    low_q_im[0] = AW'(low_im[2]) + AW'(low_im[0]);
    low_q_re[1] = AW'(low_re[2]) - AW'(low_re[0]);
    low_q_im[1] = AW'(low_im[2]) - AW'(low_im[0]);
    low_sum_re[0] = low_p_re[0] + low_q_re[0];
    low_sum_im[0] = low_p_im[0] + low_q_im[0];
    low_sum_re[2] = low_p_re[0] - low_q_re[0];
    low_sum_im[2] = low_p_im[0] - low_q_im[0];
    low_sum_re[1] = low_p_re[1] - low_q_im[1];
    low_sum_im[1] = low_p_im[1] + low_q_re[1];
    low_sum_re[3] = low_p_re[1] + low_q_im[1];
    low_sum_im[3] = low_p_im[1] - low_q_re[1];
  end

  logic signed [SW-1:0] low_out_re [4];
  logic signed [SW-1:0] low_out_im [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      low_out_re[n] <= SW'((PW'(low_sum_re[n]) + PW'(1)) >>> 1);
      low_out_im[n] <= SW'((PW'(low_sum_im[n]) + PW'(1)) >>> 1);
    end
  end

  // Subband 1 arrives one product a cycle. t_1 starts when V_5 is in the
  // chain and t_3 with V_7 at the input, so that both are ready when the
  // chain is full. Every step reads the chain at the place its inputs hold in
  // that cycle, and its result is used in the next cycle only.
  logic signed [AW-1:0] v_now_re;
  logic signed [AW-1:0] v_now_im;

  assign v_now_re = AW'($signed(v_re));
  assign v_now_im = AW'($signed(v_im));

  // t_1 = rnd(b_1 (1 + j) r, 8), b_1 = V_1 - V_5, with V_5 first in the chain
  logic signed [AW-1:0] x1_re;
  logic signed [AW-1:0] x1_im;
  logic signed [AW-1:0] t1_re;
  logic signed [AW-1:0] t1_im;

  always_ff @(posedge clk) begin
    x1_re <= AW'(high_re[4]) - AW'(high_im[4]) - AW'(high_re[0]) + AW'(high_im[0]);
    x1_im <= AW'(high_re[4]) + AW'(high_im[4]) - AW'(high_re[0]) - AW'(high_im[0]);
    t1_re <= AW'((PW'(x1_re) * ROOT + PW'(128)) >>> 8);
    t1_im <= AW'((PW'(x1_im) * ROOT + PW'(128)) >>> 8);
  end

  // t_3 = rnd(b_3 (-1 + j) r, 8), b_3 = V_3 - V_7, with V_7 at the input
  logic signed [AW-1:0] x3_re;
  logic signed [AW-1:0] x3_im;
  logic signed [AW-1:0] t3_re;
  logic signed [AW-1:0] t3_im;

  always_ff @(posedge clk) begin
    x3_re <= v_now_re + v_now_im - AW'(high_re[3]) - AW'(high_im[3]);
    x3_im <= AW'(high_re[3]) - AW'(high_im[3]) - v_now_re + v_now_im;
    t3_re <= AW'((PW'(x3_re) * ROOT + PW'(128)) >>> 8);
    t3_im <= AW'((PW'(x3_im) * ROOT + PW'(128)) >>> 8);
  end

  // with the chain full V_m is at place 7 - m: E_n = sum a_n j**(n k) and
  // O'_n = t_0 + j**n t_1 + j**(2n) t_2, t_3 follows in the last step
  logic signed [AW-1:0] a_re [4];
  logic signed [AW-1:0] a_im [4];
  logic signed [AW-1:0] even_p_re [2];
  logic signed [AW-1:0] even_p_im [2];
  logic signed [AW-1:0] even_q_re [2];
  logic signed [AW-1:0] even_q_im [2];
  logic signed [AW-1:0] b0_re;
  logic signed [AW-1:0] b0_im;
  logic signed [AW-1:0] b2_re;
  logic signed [AW-1:0] b2_im;
  logic signed [AW-1:0] odd_u_re [2];
  logic signed [AW-1:0] odd_u_im [2];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      a_re[m] = AW'(high_re[7-m]) + AW'(high_re[3-m]);
      a_im[m] = AW'(high_im[7-m]) + AW'(high_im[3-m]);
    end
    even_p_re[0] = a_re[0] + a_re[2];
    even_p_im[0] = a_im[0] + a_im[2];
    even_p_re[1] = a_re[0] - a_re[2];
    even_p_im[1] = a_im[0] - a_im[2];
    even_q_re[0] = a_re[1] + a_re[3];
    even_q_im[0] = a_im[1] + a_im[3];
    even_q_re[1] = a_re[1] - a_re[3];
    even_q_im[1] = a_im[1] - a_im[3];
    b0_re = AW'(high_re[7]) - AW'(high_re[3]);
    b0_im = AW'(high_im[7]) - AW'(high_im[3]);
    b2_re = AW'(high_re[5]) - AW'(high_re[1]);
    b2_im = AW'(high_im[5]) - AW'(high_im[1]);
    odd_u_re[0] = b0_re - b2_im;
    odd_u_im[0] = b0_im + b2_re;
    odd_u_re[1] = b0_re + b2_im;
    odd_u_im[1] = b0_im - b2_re;
  end

  logic signed [AW-1:0] even_re [4];
  logic signed [AW-1:0] even_im [4];
  logic signed [AW-1:0] odd_re [4];
  logic signed [AW-1:0] odd_im [4];

  always_ff @(posedge clk) begin
    even_re[0] <= even_p_re[0] + even_q_re[0];
    even_im[0] <= even_p_im[0] + even_q_im[0];
    even_re[2] <= even_p_re[0] - even_q_re[0];
    even_im[2] <= even_p_im[0] - even_q_im[0];
    even_re[1] <= even_p_re[1] - even_q_im[1];
    even_im[1] <= even_p_im[1] + even_q_re[1];
    even_re[3] <= even_p_re[1] + even_q_im[1];
    even_im[3] <= even_p_im[1] - even_q_re[1];
    odd_re[0] <= odd_u_re[0] + t1_re;
    odd_im[0] <= odd_u_im[0] + t1_im;
    odd_re[2] <= odd_u_re[0] - t1_re;
    odd_im[2] <= odd_u_im[0] - t1_im;
    odd_re[1] <= odd_u_re[1] - t1_im;
    odd_im[1] <= odd_u_im[1] + t1_re;
    odd_re[3] <= odd_u_re[1] + t1_im;
    odd_im[3] <= odd_u_im[1] - t1_re;
  end

  // s_2n = rnd(E_n r, 9), s_2n+1 = rnd((O'_n + j**(3n) t_3) r, 9)
  logic signed [AW-1:0] t3_turn_re [4];
  logic signed [AW-1:0] t3_turn_im [4];

  always_comb begin
    t3_turn_re[0] = t3_re;
    t3_turn_im[0] = t3_im;
    t3_turn_re[1] = t3_im;
    t3_turn_im[1] = -t3_re;
    t3_turn_re[2] = -t3_re;
    t3_turn_im[2] = -t3_im;
    t3_turn_re[3] = -t3_im;
    t3_turn_im[3] = t3_re;
  end

  logic signed [SW-1:0] high_out_re [8];
  logic signed [SW-1:0] high_out_im [8];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      high_out_re[2*n] <= SW'((PW'(even_re[n]) * ROOT + PW'(256)) >>> 9);
      high_out_im[2*n] <= SW'((PW'(even_im[n]) * ROOT + PW'(256)) >>> 9);
      high_out_re[2*n+1] <= SW'(((PW'(odd_re[n]) + PW'(t3_turn_re[n])) * ROOT + PW'(256)) >>> 9);
      high_out_im[2*n+1] <= SW'(((PW'(odd_im[n]) + PW'(t3_turn_im[n])) * ROOT + PW'(256)) >>> 9);
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      low_slot_re[n] = low_out_re[n];
      low_slot_im[n] = low_out_im[n];
    end
    for (int n = 0; n < 8; n++) begin
      high_slot_re[n] = high_out_re[n];
      high_slot_im[n] = high_out_im[n];
    end
  end

endmodule
