module rx_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] adc_data,
  output logic [15:0] sample_pair
);

  logic [15:0] falling_pair;

  // the converter launches on the rising edge, so its bus is taken half a
  // cycle later; these are the lane's only falling-edge flops
  always_ff @(negedge clk) begin
    falling_pair <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_pair <= '0;
    end else begin
      sample_pair <= falling_pair;
    end
  end

endmodule
