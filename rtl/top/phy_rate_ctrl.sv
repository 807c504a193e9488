module phy_rate_ctrl (
  input  logic clk,
  input  logic test_mode,
  input  logic fab_rst,
  input  logic phy_rst,
  input  logic released,
  input  logic rate_sel,
  input  logic rate_ack,
  input  logic error_clear,
  output logic request,
  output logic clock_rate,
  output logic settled,
  output logic rate_pending,
  output logic rate_error,
  output logic ack_sync
);

  localparam int HOLD_CYCLES = 16;
  localparam int TEST_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 1024;

  logic       rate_sync;
  logic       rate_target;
  logic [3:0] hold_count;
  logic [9:0] wait_count;
  logic [3:0] test_count;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (rate_ack),
    .q   (ack_sync)
  );

  sync_2ff u_rate_sync (
    .clk (clk),
    .d   (rate_sel),
    .q   (rate_sync)
  );

  // clock switch select, held for 16 cycles after each change
  // It stays on pll_a until the fabric releases the lane's reset, so a lane whose clock
  // stopped on pll_b comes back on pll_a. A reset may cut the hold short, which is safe
  // because the same reset closes both legs through the run synchronizers, a stage
  // shorter than the rate view.
  assign rate_target = released && !rate_error && rate_sync;

  // Test mode holds the select on pll_a, and for 16 cycles after it ends, so both
  // legs see one settled rate when they may open again while the fabric state is
  // still that of the shift. test_count and clock_rate are kept off the scan
  // chains and take these values at every edge of shift.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      test_count <= 4'(TEST_CYCLES - 1);
    end else if (fab_rst) begin
      test_count <= '0;
    end else if (test_count != 4'd0) begin
      test_count <= test_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (test_mode || test_count != 4'd0) begin
      clock_rate <= 1'b0;
      hold_count <= '0;
    end else if (fab_rst || phy_rst) begin
      clock_rate <= 1'b0;
      hold_count <= '0;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end else if (rate_target != clock_rate) begin
      clock_rate <= rate_target;
      hold_count <= 4'(HOLD_CYCLES - 1);
    end
  end

  // request to the phy, one at a time
  always_ff @(posedge clk) begin
    if (phy_rst) begin
      request <= 1'b0;
    end else if (ack_sync == request) begin
      request <= clock_rate;
    end
  end

  assign rate_pending = ack_sync != request;
  assign settled = !rate_pending && request == clock_rate;

  // acknowledge time-out
  always_ff @(posedge clk) begin
    if (fab_rst || phy_rst || error_clear) begin
      wait_count <= '0;
      rate_error <= 1'b0;
    end else if (rate_pending) begin
      wait_count <= wait_count + 10'd1;
      if (wait_count == 10'(TIMEOUT_CYCLES - 1)) begin
        rate_error <= 1'b1;
      end
    end else begin
      wait_count <= '0;
    end
  end

endmodule
