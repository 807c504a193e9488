module reset_ctrl (
  input  logic       clk,
  input  logic       fab_rst_n,
  input  logic       phy_rst_n,
  input  logic [7:0] lane_run,
  input  logic [7:0] lane_ready,
  output logic       fab_rst,
  output logic [7:0] lane_rst_n,
  output logic [7:0] port_rst
);

  logic fab_rst_sync_n;

  reset_sync u_fab_sync (
    .clk        (clk),
    .rst_n      (fab_rst_n),
    .rst_sync_n (fab_rst_sync_n)
  );

  assign fab_rst = !fab_rst_sync_n;

  // the raw resets assert every lane reset at once and the lane's own synchronizer releases it
  // lane_run is one flop of enable and not reset, so no two registers switching together
  // can pulse the reset
  assign lane_rst_n = {8{fab_rst_n & phy_rst_n}} & lane_run;

  // fabric side of each lane, held until the lane reports ready
  always_ff @(posedge clk) begin
    port_rst <= {8{fab_rst}} | ~lane_ready;
  end

endmodule
