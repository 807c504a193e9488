module herm_map
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic signed [WIDTH-1:0] bin_re [2:13],
  input  logic signed [WIDTH-1:0] bin_im [2:13],
  input  logic [1:0]              bin14_phase,
  input  logic                    map_start,
  output logic                    freq_valid,
  output logic signed [WIDTH-1:0] freq_re,
  output logic signed [WIDTH-1:0] freq_im
);

  localparam int PRODUCT_BITS = 2 * WIDTH + 3;
  localparam int UP = (WIDTH >= 10) ? WIDTH - 10 : 0;
  localparam logic signed [WIDTH-1:0] MARKER = (WIDTH >= 10) ? (90 <<< UP) : 45;

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [PRODUCT_BITS:0] value);
    logic signed [PRODUCT_BITS:0] scaled;
    scaled = value >>> WIDTH;
    if (scaled > (2 ** (WIDTH - 1)) - 1) begin
      return (WIDTH)'((2 ** (WIDTH - 1)) - 1);
    end
    if (scaled < -(2 ** (WIDTH - 1))) begin
      return (WIDTH)'(-(2 ** (WIDTH - 1)));
    end
    return scaled[WIDTH-1:0];
  endfunction

  logic                           reading;
  logic [3:0]                     pair;
  logic [4:0]                     mirror;
  logic signed [WIDTH-1:0]        bin14_re;
  logic signed [WIDTH-1:0]        bin14_im;
  logic signed [WIDTH-1:0]        lookup_near_re;
  logic signed [WIDTH-1:0]        lookup_near_im;
  logic signed [WIDTH-1:0]        lookup_far_re;
  logic signed [WIDTH-1:0]        lookup_far_im;
  logic signed [WIDTH:0]          rom_re;
  logic signed [WIDTH:0]          rom_im;
  logic                           split_valid;
  logic signed [WIDTH+1:0]        sum_re;
  logic signed [WIDTH+1:0]        sum_im;
  logic signed [WIDTH:0]          difference_re;
  logic signed [WIDTH:0]          difference_im;
  logic signed [WIDTH:0]          twiddle_re;
  logic signed [WIDTH:0]          twiddle_im;
  logic [1:0]                     product_valid;
  logic signed [WIDTH+1:0]        delayed_sum_re [2];
  logic signed [WIDTH+1:0]        delayed_sum_im [2];
  logic signed [PRODUCT_BITS-1:0] product_re;
  logic signed [PRODUCT_BITS-1:0] product_im;
  logic                           total_valid;
  logic signed [PRODUCT_BITS:0]   total_re;
  logic signed [PRODUCT_BITS:0]   total_im;

  // pair counter, k = 0 to 15
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      pair <= '0;
    end else if (map_start) begin
      reading <= 1'b1;
      pair <= '0;
    end else if (reading) begin
      reading <= (pair != 4'd15);
      pair <= pair + 4'd1;
    end
  end

  // bins k and 16 - k, zero outside bins 2 to 14
  assign mirror = 5'd16 - 5'(pair);

  // marker j**q
  always_comb begin
    case (bin14_phase)
      2'd0: begin
        bin14_re = MARKER;
        bin14_im = '0;
      end
      2'd1: begin
        bin14_re = '0;
        bin14_im = MARKER;
      end
      2'd2: begin
        bin14_re = -MARKER;
        bin14_im = '0;
      end
      default: begin
        bin14_re = '0;
        bin14_im = -MARKER;
      end
    endcase
  end

  always_comb begin
    lookup_near_re = '0;
    lookup_near_im = '0;
    lookup_far_re = '0;
    lookup_far_im = '0;
    if (pair >= 4'd2 && pair <= 4'd13) begin
      lookup_near_re = bin_re[pair];
      lookup_near_im = bin_im[pair];
    end
    if (pair == 4'd14) begin
      lookup_near_re = bin14_re;
      lookup_near_im = bin14_im;
    end
    if (mirror >= 5'd2 && mirror <= 5'd13) begin
      lookup_far_re = bin_re[mirror];
      lookup_far_im = bin_im[mirror];
    end
    if (mirror == 5'd14) begin
      lookup_far_re = bin14_re;
      lookup_far_im = bin14_im;
    end
  end

  twiddle_rom u_rom (
    .index    ({1'b0, pair}),
    .cos_part (rom_re),
    .sin_part (rom_im)
  );

  // P + 1 and D
  always_ff @(posedge clk) begin
    sum_re <= lookup_near_re + lookup_far_re + 1;
    sum_im <= lookup_near_im - lookup_far_im + 1;
    difference_re <= lookup_near_re - lookup_far_re;
    difference_im <= lookup_near_im + lookup_far_im;
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
  end

  twiddle_multiply #(
    .DATA_BITS (WIDTH + 1)
  ) u_multiply (
    .clk        (clk),
    .data_re    (difference_re),
    .data_im    (difference_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge clk) begin
    delayed_sum_re[0] <= sum_re;
    delayed_sum_im[0] <= sum_im;
    delayed_sum_re[1] <= delayed_sum_re[0];
    delayed_sum_im[1] <= delayed_sum_im[0];
  end

  // (P + 1) 2**(W-1) holds the rounding term of rnd(., W)
  always_ff @(posedge clk) begin
    total_re <= ((PRODUCT_BITS + 1)'(delayed_sum_re[1]) <<< (WIDTH - 1)) - product_im;
    total_im <= ((PRODUCT_BITS + 1)'(delayed_sum_im[1]) <<< (WIDTH - 1)) + product_re;
    freq_re <= saturate(total_re);
    freq_im <= saturate(total_im);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      product_valid <= '0;
      total_valid <= 1'b0;
      freq_valid <= 1'b0;
    end else begin
      split_valid <= reading;
      product_valid <= {product_valid[0], split_valid};
      total_valid <= product_valid[1];
      freq_valid <= total_valid;
    end
  end

endmodule
