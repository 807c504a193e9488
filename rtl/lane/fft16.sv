module fft16
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int PERIOD = SYMBOL_CYCLES;
  localparam int PRODUCT_BITS = 2 * WIDTH + 1;
  localparam logic signed [PRODUCT_BITS:0] ROUND = (PRODUCT_BITS + 1)'(1) <<< (WIDTH - 2);
  localparam logic signed [PRODUCT_BITS:0] HIGH = (PRODUCT_BITS + 1)'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [PRODUCT_BITS:0] LOW = -(PRODUCT_BITS + 1)'(1 << (WIDTH - 1));

  // words reach each stage this many cycles after they enter
  localparam int STAGE2_LAG = 9;
  localparam int TWIDDLE_LAG = 14;
  localparam int STAGE3_LAG = 17;
  localparam int STAGE4_LAG = 20;
  localparam int OUT_LAG = 22;

  logic [4:0]                     position;
  logic [4:0]                     current;
  logic [4:0]                     stage2_position;
  logic [4:0]                     twiddle_position;
  logic [4:0]                     stage3_position;
  logic [4:0]                     stage4_position;
  logic [4:0]                     twiddle_index;
  logic                           live;
  logic                           previous_live;
  logic                           second2;
  logic                           rotate2;
  logic                           second3;
  logic                           second4;
  logic                           rotate4;
  logic signed [WIDTH:0]          cos_part;
  logic signed [WIDTH:0]          sin_part;
  logic signed [WIDTH:0]          twiddle_re;
  logic signed [WIDTH:0]          twiddle_im;
  logic signed [WIDTH-1:0]        stage1_re;
  logic signed [WIDTH-1:0]        stage1_im;
  logic signed [WIDTH-1:0]        stage2_re;
  logic signed [WIDTH-1:0]        stage2_im;
  logic signed [PRODUCT_BITS:0]   rotated_re_sum;
  logic signed [PRODUCT_BITS:0]   rotated_im_sum;
  logic signed [WIDTH-1:0]        rotated_re;
  logic signed [WIDTH-1:0]        rotated_im;
  logic signed [WIDTH-1:0]        stage3_re;
  logic signed [WIDTH-1:0]        stage3_im;

  // frame position count cycles on
  function automatic logic [4:0] ahead(input logic [4:0] value, input int count);
    int sum;
    sum = int'(value) + count;
    if (sum >= PERIOD) begin
      sum = sum - PERIOD;
    end
    return 5'(sum);
  endfunction

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [PRODUCT_BITS:0] value);
    if (value > HIGH) begin
      return HIGH[WIDTH-1:0];
    end
    if (value < LOW) begin
      return LOW[WIDTH-1:0];
    end
    return value[WIDTH-1:0];
  endfunction

  // frame position, 16 words and 2 idle cycles a symbol
  assign current = in_first ? 5'd0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      live <= 1'b0;
      previous_live <= 1'b0;
      out_first <= 1'b0;
    end else begin
      position <= ahead(current, 1);
      if (in_first) begin
        live <= 1'b1;
      end else if (current == 5'(PERIOD - 1)) begin
        live <= 1'b0;
        previous_live <= live;
      end
      out_first <= previous_live && (current == 5'(OUT_LAG - 1 - PERIOD));
    end
  end

  // stage controls, registered one cycle ahead of the words they steer
  assign stage2_position = ahead(current, 1 + PERIOD - STAGE2_LAG);
  assign stage3_position = ahead(current, 1 + PERIOD - STAGE3_LAG);
  assign stage4_position = ahead(current, 1 + 2 * PERIOD - STAGE4_LAG);

  always_ff @(posedge clk) begin
    second2 <= stage2_position[2];
    rotate2 <= stage2_position[3];
    second3 <= stage3_position[1];
    second4 <= stage4_position[0];
    rotate4 <= stage4_position[1];
  end

  // stage 1 and 2: distance 8, halved, and distance 4
  fft16_stage #(
    .DISTANCE (8),
    .HALVE    (1'b1)
  ) u_stage1 (
    .clk         (clk),
    .second_half (current[3]),
    .rotate      (1'b0),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  fft16_stage #(
    .DISTANCE (4),
    .HALVE    (1'b0)
  ) u_stage2 (
    .clk         (clk),
    .second_half (second2),
    .rotate      (rotate2),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  // twiddle e**(-j 2 pi k3 e / 16), k3 from bits 1:0 and e from bits 3:2 reversed
  assign twiddle_position = ahead(current, 1 + PERIOD - TWIDDLE_LAG);
  assign twiddle_index = 5'(2 * int'(twiddle_position[1:0]) * (int'(twiddle_position[3]) + 2 * int'(twiddle_position[2])));

  twiddle_rom u_twiddle_rom (
    .index    (twiddle_index),
    .cos_part (cos_part),
    .sin_part (sin_part)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= cos_part;
    twiddle_im <= -sin_part;
  end

  twiddle_multiply #(
    .DATA_BITS (WIDTH),
    .ROUNDING  (ROUND)
  ) u_twiddle_multiply (
    .clk        (clk),
    .data_re    (stage2_re),
    .data_im    (stage2_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product_re (rotated_re_sum),
    .product_im (rotated_im_sum)
  );

  always_ff @(posedge clk) begin
    rotated_re <= saturate(rotated_re_sum >>> (WIDTH - 1));
    rotated_im <= saturate(rotated_im_sum >>> (WIDTH - 1));
  end

  // stage 3 and 4: distance 2 and 1
  fft16_stage #(
    .DISTANCE (2),
    .HALVE    (1'b0)
  ) u_stage3 (
    .clk         (clk),
    .second_half (second3),
    .rotate      (1'b0),
    .in_re       (rotated_re),
    .in_im       (rotated_im),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  fft16_stage #(
    .DISTANCE (1),
    .HALVE    (1'b0)
  ) u_stage4 (
    .clk         (clk),
    .second_half (second4),
    .rotate      (rotate4),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .out_re      (out_re),
    .out_im      (out_im)
  );

endmodule
