module twiddle_multiply
  import dmt_pkg::*;
#(
  parameter int DATA_BITS = WIDTH,
  parameter int ROUNDING  = 0
) (
  input  logic                              clk,
  input  logic signed [DATA_BITS-1:0]       data_re,
  input  logic signed [DATA_BITS-1:0]       data_im,
  input  logic signed [WIDTH:0]             twiddle_re,
  input  logic signed [WIDTH:0]             twiddle_im,
  output logic signed [DATA_BITS+WIDTH+1:0] product_re,
  output logic signed [DATA_BITS+WIDTH+1:0] product_im
);

  // the twiddle is split so that each stage holds half a multiplier
  localparam int LOW_BITS = (WIDTH + 1) / 2;
  localparam int HIGH_BITS = WIDTH + 1 - LOW_BITS;
  localparam int SUM_BITS = DATA_BITS + WIDTH + 2;

  logic signed [LOW_BITS:0]              twiddle_re_low;
  logic signed [LOW_BITS:0]              twiddle_im_low;
  logic signed [DATA_BITS+LOW_BITS:0]    low_rr;
  logic signed [DATA_BITS+LOW_BITS:0]    low_ii;
  logic signed [DATA_BITS+LOW_BITS:0]    low_ri;
  logic signed [DATA_BITS+LOW_BITS:0]    low_ir;
  logic signed [DATA_BITS+HIGH_BITS-1:0] high_rr;
  logic signed [DATA_BITS+HIGH_BITS-1:0] high_ii;
  logic signed [DATA_BITS+HIGH_BITS-1:0] high_ri;
  logic signed [DATA_BITS+HIGH_BITS-1:0] high_ir;

  assign twiddle_re_low = $signed({1'b0, twiddle_re[LOW_BITS-1:0]});
  assign twiddle_im_low = $signed({1'b0, twiddle_im[LOW_BITS-1:0]});

  // partial products
  always_ff @(posedge clk) begin
    low_rr  <= data_re * twiddle_re_low;
    low_ii  <= data_im * twiddle_im_low;
    low_ri  <= data_re * twiddle_im_low;
    low_ir  <= data_im * twiddle_re_low;
    high_rr <= data_re * $signed(twiddle_re[WIDTH:LOW_BITS]);
    high_ii <= data_im * $signed(twiddle_im[WIDTH:LOW_BITS]);
    high_ri <= data_re * $signed(twiddle_im[WIDTH:LOW_BITS]);
    high_ir <= data_im * $signed(twiddle_re[WIDTH:LOW_BITS]);
  end

  // re = rr - ii and im = ri + ir from the halves
  always_ff @(posedge clk) begin
    product_re <= (((SUM_BITS)'(high_rr) - (SUM_BITS)'(high_ii)) <<< LOW_BITS) + low_rr - low_ii + ROUNDING;
    product_im <= (((SUM_BITS)'(high_ri) + (SUM_BITS)'(high_ir)) <<< LOW_BITS) + low_ri + low_ir + ROUNDING;
  end

endmodule
