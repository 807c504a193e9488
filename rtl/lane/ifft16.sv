module ifft16
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    freq_valid,
  input  logic signed [WIDTH-1:0] freq_re,
  input  logic signed [WIDTH-1:0] freq_im,
  output logic                    time_valid,
  output logic [3:0]              time_index,
  output logic signed [WIDTH-1:0] time_re,
  output logic signed [WIDTH-1:0] time_im
);

  localparam int PRODUCT_BITS = 2 * WIDTH + 2;

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [PRODUCT_BITS-1:0] value);
    logic signed [PRODUCT_BITS-1:0] scaled;
    scaled = value >>> (WIDTH - 1);
    if (scaled > (2 ** (WIDTH - 1)) - 1) begin
      return (WIDTH)'((2 ** (WIDTH - 1)) - 1);
    end
    if (scaled < -(2 ** (WIDTH - 1))) begin
      return (WIDTH)'(-(2 ** (WIDTH - 1)));
    end
    return scaled[WIDTH-1:0];
  endfunction

  logic                           first_valid;
  logic signed [WIDTH-1:0]        first_re;
  logic signed [WIDTH-1:0]        first_im;
  logic                           second_valid;
  logic signed [WIDTH-1:0]        second_re;
  logic signed [WIDTH-1:0]        second_im;
  logic [3:0]                     rotate_position;
  logic [4:0]                     rotate_index;
  logic signed [WIDTH:0]          rom_re;
  logic signed [WIDTH:0]          rom_im;
  logic signed [WIDTH:0]          twiddle_re;
  logic signed [WIDTH:0]          twiddle_im;
  logic [1:0]                     product_valid;
  logic signed [PRODUCT_BITS-1:0] product_re;
  logic signed [PRODUCT_BITS-1:0] product_im;
  logic                           rotated_valid;
  logic signed [WIDTH-1:0]        rotated_re;
  logic signed [WIDTH-1:0]        rotated_im;
  logic                           third_valid;
  logic signed [WIDTH-1:0]        third_re;
  logic signed [WIDTH-1:0]        third_im;

  // Each stage counts the block position of its own input. A stage delays
  // the stream by its distance in samples, so the counts after stage 1 start
  // at 8, 4 and 2.
  sdf_butterfly #(
    .DISTANCE (8),
    .ROTATE   (1'b0),
    .HALVE    (1'b1),
    .START    (4'd0)
  ) u_stage1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (freq_valid),
    .in_re     (freq_re),
    .in_im     (freq_im),
    .out_valid (first_valid),
    .out_re    (first_re),
    .out_im    (first_im)
  );

  // stage 2, distance 4
  sdf_butterfly #(
    .DISTANCE (4),
    .ROTATE   (1'b1),
    .HALVE    (1'b1),
    .START    (4'd8)
  ) u_stage2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (first_valid),
    .in_re     (first_re),
    .in_im     (first_im),
    .out_valid (second_valid),
    .out_re    (second_re),
    .out_im    (second_im)
  );

  // twiddle 2 k3 (m1 + 2 m2) of 32
  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_position <= 4'd4;
    end else if (first_valid) begin
      rotate_position <= rotate_position + 4'd1;
    end
  end

  assign rotate_index = {4'(rotate_position[1:0]) * 4'({rotate_position[2], rotate_position[3]}), 1'b0};

  twiddle_rom u_rom (
    .index    (rotate_index),
    .cos_part (rom_re),
    .sin_part (rom_im)
  );

  always_ff @(posedge clk) begin
    if (first_valid) begin
      twiddle_re <= rom_re;
      twiddle_im <= rom_im;
    end
  end

  // rnd(., W-1) of the rotated value
  twiddle_multiply #(
    .DATA_BITS (WIDTH),
    .ROUNDING  (2 ** (WIDTH - 2))
  ) u_multiply (
    .clk        (clk),
    .data_re    (second_re),
    .data_im    (second_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge clk) begin
    rotated_re <= saturate(product_re);
    rotated_im <= saturate(product_im);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= '0;
      rotated_valid <= 1'b0;
    end else begin
      product_valid <= {product_valid[0], second_valid};
      rotated_valid <= product_valid[1];
    end
  end

  // stage 3, distance 2
  sdf_butterfly #(
    .DISTANCE (2),
    .ROTATE   (1'b0),
    .HALVE    (1'b1),
    .START    (4'd4)
  ) u_stage3 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rotated_valid),
    .in_re     (rotated_re),
    .in_im     (rotated_im),
    .out_valid (third_valid),
    .out_re    (third_re),
    .out_im    (third_im)
  );

  // stage 4, distance 1, without scaling
  sdf_butterfly #(
    .DISTANCE (1),
    .ROTATE   (1'b1),
    .HALVE    (1'b0),
    .START    (4'd2)
  ) u_stage4 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (third_valid),
    .in_re     (third_re),
    .in_im     (third_im),
    .out_valid (time_valid),
    .out_re    (time_re),
    .out_im    (time_im)
  );

  // output position, m in bit-reversed order
  always_ff @(posedge clk) begin
    if (rst) begin
      time_index <= 4'd1;
    end else if (time_valid) begin
      time_index <= time_index + 4'd1;
    end
  end

endmodule
