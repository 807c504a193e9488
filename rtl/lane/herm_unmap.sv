module herm_unmap
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rx_locked,
  input  logic                    fft_first,
  input  logic signed [WIDTH-1:0] fft_re,
  input  logic signed [WIDTH-1:0] fft_im,
  output logic                    bin_valid,
  output logic                    bin_marker,
  output logic [WIDTH-1:0]        bin_re,
  output logic [WIDTH-1:0]        bin_im
);

  localparam int PERIOD = SYMBOL_CYCLES;
  localparam int BINS = 13;
  localparam int LATENCY = 5;
  localparam int PRODUCT_BITS = 2 * WIDTH + 2;
  localparam int SUM_BITS = 2 * WIDTH + 4;
  localparam logic signed [PRODUCT_BITS:0] ROUND = (PRODUCT_BITS + 1)'(1) <<< (WIDTH - 1);
  localparam logic signed [SUM_BITS-1:0] HIGH = SUM_BITS'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [SUM_BITS-1:0] LOW = -SUM_BITS'(1 << (WIDTH - 1));

  // reads start at this frame position, which lets bin 3, the third read,
  // take Z[3] as it arrives at position 12
  localparam int READ_START = 10;

  logic [4:0]                     position;
  logic [4:0]                     write_index;
  logic                           pending;
  logic [BINS-1:0]                token;
  logic signed [WIDTH-1:0]        slot_re [2:14];
  logic signed [WIDTH-1:0]        slot_im [2:14];
  logic signed [WIDTH-1:0]        previous4_re;
  logic signed [WIDTH-1:0]        previous4_im;
  logic signed [WIDTH-1:0]        first_re [BINS];
  logic signed [WIDTH-1:0]        first_im [BINS];
  logic signed [WIDTH-1:0]        second_re [BINS];
  logic signed [WIDTH-1:0]        second_im [BINS];
  logic signed [WIDTH-1:0]        bin_first_re;
  logic signed [WIDTH-1:0]        bin_first_im;
  logic signed [WIDTH-1:0]        bin_second_re;
  logic signed [WIDTH-1:0]        bin_second_im;
  logic [4:0]                     bin_index;
  logic signed [WIDTH:0]          cos_part;
  logic signed [WIDTH:0]          sin_part;
  logic signed [WIDTH:0]          twiddle_re;
  logic signed [WIDTH:0]          twiddle_im;
  logic signed [WIDTH:0]          p_re [4];
  logic signed [WIDTH:0]          p_im [4];
  logic signed [WIDTH:0]          d_re;
  logic signed [WIDTH:0]          d_im;
  logic signed [PRODUCT_BITS:0]   product_re;
  logic signed [PRODUCT_BITS:0]   product_im;
  logic signed [PRODUCT_BITS:0]   rotated_re;
  logic signed [PRODUCT_BITS:0]   rotated_im;
  logic signed [SUM_BITS-1:0]     total_re;
  logic signed [SUM_BITS-1:0]     total_im;
  logic [LATENCY-1:0]             valid_delay;
  logic [LATENCY-1:0]             marker_delay;

  function automatic logic [3:0] reversed(input int value);
    logic [3:0] bits;
    bits = 4'(value);
    return {bits[0], bits[1], bits[2], bits[3]};
  endfunction

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [SUM_BITS-1:0] value);
    if (value > HIGH) begin
      return HIGH[WIDTH-1:0];
    end
    if (value < LOW) begin
      return LOW[WIDTH-1:0];
    end
    return value[WIDTH-1:0];
  endfunction

  // the FFT gives Z[k] at frame position bitrev(k)
  assign write_index = fft_first ? 5'd0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (write_index == 5'(PERIOD - 1)) begin
      position <= '0;
    end else begin
      position <= write_index + 5'd1;
    end
  end

  // Z[4] of a symbol is overwritten before bin 12 is read, so the word
  // before it is kept as well
  always_ff @(posedge clk) begin
    for (int k = 2; k <= 14; k++) begin
      if (write_index == {1'b0, reversed(k)}) begin
        slot_re[k] <= fft_re;
        slot_im[k] <= fft_im;
      end
    end
    if (write_index == {1'b0, reversed(4)}) begin
      previous4_re <= slot_re[4];
      previous4_im <= slot_im[4];
    end
  end

  // read order: bin 14, then bins 2 to 13
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      token <= '0;
    end else begin
      if (fft_first) begin
        pending <= 1'b1;
      end else if (write_index == 5'(READ_START - 1)) begin
        pending <= 1'b0;
      end
      token <= {token[BINS-2:0], pending && (write_index == 5'(READ_START - 1))};
    end
  end

  // Z[k] and Z[16-k] of each read; Z[3] is read as it arrives
  always_comb begin
    first_re[0] = slot_re[14];
    first_im[0] = slot_im[14];
    second_re[0] = slot_re[2];
    second_im[0] = slot_im[2];
    for (int j = 1; j < BINS; j++) begin
      first_re[j] = slot_re[j+1];
      first_im[j] = slot_im[j+1];
      second_re[j] = slot_re[15-j];
      second_im[j] = slot_im[15-j];
    end
    first_re[2] = fft_re;
    first_im[2] = fft_im;
    second_re[11] = previous4_re;
    second_im[11] = previous4_im;
  end

  always_comb begin
    bin_first_re = '0;
    bin_first_im = '0;
    bin_second_re = '0;
    bin_second_im = '0;
    bin_index = '0;
    for (int j = 0; j < BINS; j++) begin
      if (token[j]) begin
        bin_first_re = bin_first_re | first_re[j];
        bin_first_im = bin_first_im | first_im[j];
        bin_second_re = bin_second_re | second_re[j];
        bin_second_im = bin_second_im | second_im[j];
        bin_index = bin_index | ((j == 0) ? 5'd14 : 5'(j + 1));
      end
    end
  end

  // P and D; the twiddle is -j e**(-j 2 pi k / 32), which puts Im(D T) into
  // the real part of the product and -Re(D T) into the imaginary part
  twiddle_rom u_twiddle_rom (
    .index    (bin_index),
    .cos_part (cos_part),
    .sin_part (sin_part)
  );

  always_ff @(posedge clk) begin
    p_re[0] <= (WIDTH + 1)'(bin_first_re) + (WIDTH + 1)'(bin_second_re);
    p_im[0] <= (WIDTH + 1)'(bin_first_im) - (WIDTH + 1)'(bin_second_im);
    d_re <= (WIDTH + 1)'(bin_first_re) - (WIDTH + 1)'(bin_second_re);
    d_im <= (WIDTH + 1)'(bin_first_im) + (WIDTH + 1)'(bin_second_im);
    twiddle_re <= -sin_part;
    twiddle_im <= -cos_part;
    for (int i = 1; i < 4; i++) begin
      p_re[i] <= p_re[i-1];
      p_im[i] <= p_im[i-1];
    end
  end

  twiddle_multiply #(
    .DATA_BITS (WIDTH + 1),
    .ROUNDING  (ROUND)
  ) u_twiddle_multiply (
    .clk        (clk),
    .data_re    (d_re),
    .data_im    (d_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge clk) begin
    rotated_re <= product_re;
    rotated_im <= product_im;
  end

  // Y = rnd(P 2**(W-1) + D T'', W)
  assign total_re = (SUM_BITS'(p_re[3]) <<< (WIDTH - 1)) + SUM_BITS'(rotated_re);
  assign total_im = (SUM_BITS'(p_im[3]) <<< (WIDTH - 1)) + SUM_BITS'(rotated_im);

  always_ff @(posedge clk) begin
    bin_re <= saturate(total_re >>> WIDTH);
    bin_im <= saturate(total_im >>> WIDTH);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      marker_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], |token};
      marker_delay <= {marker_delay[LATENCY-2:0], token[0]};
    end
  end

  assign bin_valid = valid_delay[LATENCY-1] && rx_locked;
  assign bin_marker = marker_delay[LATENCY-1] && rx_locked;

endmodule
