module sdf_butterfly
  import dmt_pkg::*;
#(
  parameter int         DISTANCE = 8,
  parameter bit         ROTATE   = 1'b0,
  parameter bit         HALVE    = 1'b1,
  parameter logic [3:0] START    = 4'd0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int SPAN = $clog2(DISTANCE);
  localparam int TURN_BIT = ROTATE ? SPAN + 1 : SPAN;
  localparam logic signed [WIDTH+1:0] ROUNDING = HALVE ? 1 : 0;

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [WIDTH+1:0] value);
    logic signed [WIDTH+1:0] scaled;
    scaled = value >>> HALVE;
    if (scaled > (2 ** (WIDTH - 1)) - 1) begin
      return (WIDTH)'((2 ** (WIDTH - 1)) - 1);
    end
    if (scaled < -(2 ** (WIDTH - 1))) begin
      return (WIDTH)'(-(2 ** (WIDTH - 1)));
    end
    return scaled[WIDTH-1:0];
  endfunction

  logic [3:0]              position;
  logic                    upper;
  logic                    turn;
  logic signed [WIDTH-1:0] line_re [DISTANCE];
  logic signed [WIDTH-1:0] line_im [DISTANCE];
  logic signed [WIDTH-1:0] head_re;
  logic signed [WIDTH-1:0] head_im;
  logic signed [WIDTH+1:0] second_re;
  logic signed [WIDTH+1:0] second_im;
  logic signed [WIDTH+1:0] sum_re;
  logic signed [WIDTH+1:0] sum_im;
  logic signed [WIDTH+1:0] difference_re;
  logic signed [WIDTH+1:0] difference_im;
  logic signed [WIDTH-1:0] push_re;
  logic signed [WIDTH-1:0] push_im;

  // position in the block of 16
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= START;
    end else if (in_valid) begin
      position <= position + 4'd1;
    end
  end

  assign upper = position[SPAN];
  assign turn = ROTATE && position[TURN_BIT];
  assign head_re = line_re[DISTANCE-1];
  assign head_im = line_im[DISTANCE-1];

  // second operand times +j on the rotated half, j (a + jb) = -b + ja
  assign second_re = turn ? (WIDTH + 2)'(in_im) : (WIDTH + 2)'(in_re);
  assign second_im = turn ? (WIDTH + 2)'(in_re) : (WIDTH + 2)'(in_im);

  assign sum_re = turn ? head_re - second_re + ROUNDING : head_re + second_re + ROUNDING;
  assign sum_im = head_im + second_im + ROUNDING;
  assign difference_re = turn ? head_re + second_re + ROUNDING : head_re - second_re + ROUNDING;
  assign difference_im = head_im - second_im + ROUNDING;

  assign push_re = upper ? saturate(difference_re) : in_re;
  assign push_im = upper ? saturate(difference_im) : in_im;

  // feedback delay line
  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_re[0] <= push_re;
      line_im[0] <= push_im;
      for (int i = 1; i < DISTANCE; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_re <= upper ? saturate(sum_re) : head_re;
      out_im <= upper ? saturate(sum_im) : head_im;
    end
  end

endmodule
