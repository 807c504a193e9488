module rx_strip
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [15:0]             strip_pair,
  input  logic                    frame_start,
  input  logic                    offset_odd,
  output logic                    strip_first,
  output logic signed [WIDTH-1:0] strip_re,
  output logic signed [WIDTH-1:0] strip_im
);

  logic [7:0] held_second;
  logic [1:0] frame_delay;

  function automatic logic signed [WIDTH-1:0] scale(input logic [7:0] sample);
    return WIDTH'(signed'(sample)) <<< (WIDTH - 9);
  endfunction

  // a frame starts on the first pair wholly inside the symbol, so the data
  // begins two pairs later, or three samples later at an odd offset
  always_ff @(posedge clk) begin
    held_second <= strip_pair[15:8];
    if (offset_odd) begin
      strip_re <= scale(held_second);
      strip_im <= scale(strip_pair[7:0]);
    end else begin
      strip_re <= scale(strip_pair[7:0]);
      strip_im <= scale(strip_pair[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_delay <= '0;
      strip_first <= 1'b0;
    end else begin
      frame_delay <= {frame_delay[0], frame_start};
      strip_first <= frame_delay[1];
    end
  end

endmodule
