module sync_2ff_clr #(
  parameter int BITS = 1
) (
  input  logic            clk,
  input  logic            clr_n,
  input  logic [BITS-1:0] d,
  output logic [BITS-1:0] q
);

  logic [BITS-1:0] stage1;
  logic [BITS-1:0] stage2;

  // asynchronous clear, for enables that must close while the clock is stopped
  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
