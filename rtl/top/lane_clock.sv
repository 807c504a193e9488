module lane_clock (
  input  logic pll_a,
  input  logic pll_b,
  input  logic scan_clk,
  input  logic phy_rst_n,
  input  logic test_mode,
  input  logic run,
  input  logic rate_sel,
  output logic lane_clk
);

  // the pll legs never overlap and every phase of lane_clk is a whole phase of one leg:
  // - a leg opens at its own edge after its view of the other leg's open flop has been
  //   closed for two edges, more than 444 ps after the other leg's last pulse ended
  // - both legs want to open only while their views of rate_sel differ, and rate_sel is
  //   the fab_clk flop clock_rate of phy_rate_ctrl, which changes at most once in 16
  //   fab_clk cycles, longer than a handover of the legs takes, so at most once while
  //   one leg is open
  // - the rate view takes three stages against two for the open view, and the waiting
  //   leg sees the other leg open no later than the new rate, even for a change on the
  //   first edge after a leg opens
  // - run and test_mode act on both legs alike and never make both want to open
  // - phy_rst_n clears only the run synchronizers and the open flops close at their next
  //   edge, which keeps every gate enable synchronous
  // - an open flop that samples that clear may go metastable once, with half a period
  //   to settle before its gate latch opens
  // - the rate and open views are not cleared, and at release they already hold the
  //   settled rate and both legs closed
  // - test_mode closes a pll leg within 3.5 of its cycles, inside the four that must
  //   pass before scan_clk rises, and the scan leg's enable moves only while scan_clk
  //   is low
  // - clock_rate stays 0 through shift and for 16 fab_clk cycles after test_mode falls,
  //   so both legs hold the same settled rate when test_mode lets them open again

  logic run_a;
  logic rate_early_a;
  logic rate_a;
  logic test_a;
  logic other_a;
  logic open_a;
  logic enable_a;
  logic gclk_a;

  logic run_b;
  logic rate_early_b;
  logic rate_b;
  logic test_b;
  logic other_b;
  logic open_b;
  logic enable_b;
  logic gclk_b;

  logic gclk_scan;

  // pll_a leg, asked for by rate_sel low
  sync_2ff_clr u_run_sync_a (
    .clk   (pll_a),
    .clr_n (phy_rst_n),
    .d     (run),
    .q     (run_a)
  );

  sync_2ff #(
    .BITS (3)
  ) u_view_sync_a (
    .clk (pll_a),
    .d   ({rate_sel, test_mode, open_b}),
    .q   ({rate_early_a, test_a, other_a})
  );

  always_ff @(posedge pll_a) begin
    rate_a <= rate_early_a;
    open_a <= run_a & ~rate_a & ~test_a & ~other_a;
  end

  assign enable_a = open_a & ~test_a;

  clock_gate u_gate_a (
    .clk         (pll_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gclk        (gclk_a)
  );

  // pll_b leg, asked for by rate_sel high
  sync_2ff_clr u_run_sync_b (
    .clk   (pll_b),
    .clr_n (phy_rst_n),
    .d     (run),
    .q     (run_b)
  );

  sync_2ff #(
    .BITS (3)
  ) u_view_sync_b (
    .clk (pll_b),
    .d   ({rate_sel, test_mode, open_a}),
    .q   ({rate_early_b, test_b, other_b})
  );

  always_ff @(posedge pll_b) begin
    rate_b <= rate_early_b;
    open_b <= run_b & rate_b & ~test_b & ~other_b;
  end

  assign enable_b = open_b & ~test_b;

  clock_gate u_gate_b (
    .clk         (pll_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gclk        (gclk_b)
  );

  // scan leg
  clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gclk        (gclk_scan)
  );

  clock_or3 u_or (
    .a (gclk_a),
    .b (gclk_b),
    .c (gclk_scan),
    .y (lane_clk)
  );

endmodule
