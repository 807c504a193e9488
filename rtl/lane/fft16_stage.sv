module fft16_stage
  import dmt_pkg::*;
#(
  parameter int DISTANCE = 8,
  parameter bit HALVE = 1'b0
) (
  input  logic                    clk,
  input  logic                    second_half,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam logic signed [WIDTH:0] HIGH = (WIDTH + 1)'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [WIDTH:0] LOW = -(WIDTH + 1)'(1 << (WIDTH - 1));

  logic signed [WIDTH-1:0] held_re [DISTANCE];
  logic signed [WIDTH-1:0] held_im [DISTANCE];
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   difference_im;

  function automatic logic signed [WIDTH-1:0] finish(input logic signed [WIDTH:0] value);
    logic signed [WIDTH:0] halved;
    halved = (value + (WIDTH + 1)'(1)) >>> 1;
    if (HALVE) begin
      return halved[WIDTH-1:0];
    end
    if (value > HIGH) begin
      return HIGH[WIDTH-1:0];
    end
    if (value < LOW) begin
      return LOW[WIDTH-1:0];
    end
    return value[WIDTH-1:0];
  endfunction

  // butterfly of the held word and the current one, which is first
  // multiplied by -j when rotating
  always_comb begin
    if (rotate) begin
      sum_re = (WIDTH + 1)'(held_re[0]) + (WIDTH + 1)'(in_im);
      sum_im = (WIDTH + 1)'(held_im[0]) - (WIDTH + 1)'(in_re);
      difference_re = (WIDTH + 1)'(held_re[0]) - (WIDTH + 1)'(in_im);
      difference_im = (WIDTH + 1)'(held_im[0]) + (WIDTH + 1)'(in_re);
    end else begin
      sum_re = (WIDTH + 1)'(held_re[0]) + (WIDTH + 1)'(in_re);
      sum_im = (WIDTH + 1)'(held_im[0]) + (WIDTH + 1)'(in_im);
      difference_re = (WIDTH + 1)'(held_re[0]) - (WIDTH + 1)'(in_re);
      difference_im = (WIDTH + 1)'(held_im[0]) - (WIDTH + 1)'(in_im);
    end
  end

  // the first half of each group is held, the second half leaves as sums
  // while its differences take the place of the held words
  always_ff @(posedge clk) begin
    for (int i = 0; i < DISTANCE - 1; i++) begin
      held_re[i] <= held_re[i+1];
      held_im[i] <= held_im[i+1];
    end
    if (second_half) begin
      out_re <= finish(sum_re);
      out_im <= finish(sum_im);
      held_re[DISTANCE-1] <= finish(difference_re);
      held_im[DISTANCE-1] <= finish(difference_im);
    end else begin
      out_re <= held_re[0];
      out_im <= held_im[0];
      held_re[DISTANCE-1] <= in_re;
      held_im[DISTANCE-1] <= in_im;
    end
  end

endmodule
