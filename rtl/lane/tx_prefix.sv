module tx_prefix
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    time_valid,
  input  logic [3:0]              time_index,
  input  logic signed [WIDTH-1:0] time_re,
  input  logic signed [WIDTH-1:0] time_im,
  output logic [15:0]             dac_data
);

  // sat(x >> (W-9), 8)
  function automatic logic [7:0] dac_sample(input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH:0] unscaled;
    unscaled = (WIDTH + 1)'(value) >>> (WIDTH - 9);
    if (unscaled > 127) begin
      return 8'd127;
    end
    if (unscaled < -128) begin
      return 8'h80;
    end
    return unscaled[7:0];
  endfunction

  logic [15:0] buffer [2][16];
  logic [3:0]  write_address;
  logic        write_half;
  logic        writing;
  logic        symbol_written;
  logic        running;
  logic        read_half;
  logic [3:0]  read_address;
  logic [4:0]  read_count;

  // the IFFT gives m in bit-reversed order
  assign write_address = {time_index[0], time_index[1], time_index[2], time_index[3]};

  // writing starts with the first whole symbol after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
    end else if (time_valid && time_index == 4'd0) begin
      writing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (time_valid && (writing || time_index == 4'd0)) begin
      buffer[write_half][write_address] <= {dac_sample(time_im), dac_sample(time_re)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      symbol_written <= 1'b0;
    end else begin
      symbol_written <= time_valid && writing && time_index == 4'd15;
      if (time_valid && writing && time_index == 4'd15) begin
        write_half <= !write_half;
      end
    end
  end

  // x[28] to x[31], then x[0] to x[31], from the half just written
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      read_half <= 1'b0;
      read_address <= '0;
      read_count <= '0;
    end else if (symbol_written) begin
      running <= 1'b1;
      read_half <= !write_half;
      read_address <= 4'd14;
      read_count <= '0;
    end else if (read_count != 5'(SYMBOL_CYCLES - 1)) begin
      read_address <= read_address + 4'd1;
      read_count <= read_count + 5'd1;
    end
  end

  // the DAC port takes this flop through the lane's reset gate and nothing else
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      dac_data <= '0;
    end else begin
      dac_data <= buffer[read_half][read_address];
    end
  end

endmodule
