module reset_ctrl (
  input  logic       clk,
  input  logic       fab_rst_n,
  input  logic       phy_rst_n,
  input  logic [7:0] lane_run,
  input  logic [7:0] lane_error,
  input  logic [7:0] lane_settled,
  input  logic [7:0] lane_ready,
  output logic       fab_rst,
  output logic       host_open,
  output logic       phy_rst,
  output logic [7:0] lane_rst_n,
  output logic [7:0] lane_released,
  output logic [7:0] lane_up,
  output logic [7:0] port_rst
);

  localparam int RELEASE_CYCLES = 16;

  logic            fab_rst_sync_n;
  logic            phy_rst_sync_n;
  logic [7:0]      lane_go;
  logic [7:0]      lane_release;
  logic [7:0][3:0] release_count;

  reset_sync u_fab_sync (
    .clk        (clk),
    .rst_n      (fab_rst_n),
    .rst_sync_n (fab_rst_sync_n)
  );

  reset_sync u_phy_sync (
    .clk        (clk),
    .rst_n      (phy_rst_n),
    .rst_sync_n (phy_rst_sync_n)
  );

  assign fab_rst = !fab_rst_sync_n;
  assign phy_rst = !phy_rst_sync_n;

  // The host, AHB and interrupt outputs are gated with this flop, because their
  // own flops reset only at the next edge. It clears with fab_rst_n and opens at
  // the edge after the fabric leaves reset, when those flops can first be set.
  // Its D is still 0 when fab_rst_n rises, so the release needs no stage of its own.
  always_ff @(posedge clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      host_open <= 1'b0;
    end else begin
      host_open <= fab_rst_sync_n;
    end
  end

  // A lane's reset is released once its run bit has been set and its rate
  // handshake settled for 16 cycles in a row, so its clock has run in reset,
  // and its ready counts only once released. A reset that is low from power-up
  // has no edge for the synchronizer's clear, and a simulation from a random
  // start leaves a stopped lane ready without this. Once released, the lane
  // stays out of reset through a rate switch, while the handshake is open.
  assign lane_go = lane_run & ~lane_error;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!lane_go[lane] || phy_rst) begin
        release_count[lane] <= '0;
        lane_release[lane] <= 1'b0;
      end else if (!lane_release[lane]) begin
        if (lane_settled[lane]) begin
          release_count[lane] <= release_count[lane] + 4'd1;
        end else begin
          release_count[lane] <= '0;
        end
        lane_release[lane] <= lane_settled[lane] && (release_count[lane] == 4'(RELEASE_CYCLES - 1));
      end
    end
  end

  // the raw resets assert every lane reset at once and the lane's own synchronizer releases it
  // lane_release is one flop, so no two registers switching together can pulse the reset
  assign lane_rst_n = {8{fab_rst_n & phy_rst_n}} & lane_release;
  assign lane_released = lane_release;
  assign lane_up = lane_ready & lane_release;

  // fabric side of each lane, held until the lane reports ready
  always_ff @(posedge clk) begin
    port_rst <= {8{fab_rst}} | ~lane_up;
  end

endmodule
