module axis_router (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tdest,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [7:0]  lane_ready,
  input  logic [7:0]  lane_rst,
  input  logic [7:0]  lane_error,
  output logic [7:0]  push,
  output logic [63:0] push_data,
  output logic [7:0]  drop
);

  logic        head_valid;
  logic [63:0] head_data;
  logic [2:0]  head_dest;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [2:0]  skid_dest;
  logic        skid_next;
  logic        accept;
  logic [7:0]  lane_open;
  logic        pass;
  logic        discard;
  logic        head_free;
  logic [7:0]  push_next;
  logic [7:0]  drop_next;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign lane_open = lane_ready & ~lane_rst & ~lane_error;
  assign pass = head_valid & lane_open[head_dest];

  // a beat for a lane in rate error is taken and dropped
  assign discard = head_valid & lane_error[head_dest];
  assign head_free = !head_valid || pass || discard;

  // the head waits for its lane, and the beat accepted meanwhile waits behind it
  assign skid_next = !head_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      s_axis_tready <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : s_axis_tdata;
      head_dest <= skid_valid ? skid_dest : s_axis_tdest;
    end
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_dest <= s_axis_tdest;
    end
  end

  // registered push and drop, one lane at a time
  always_comb begin
    push_next = '0;
    drop_next = '0;
    push_next[head_dest] = pass;
    drop_next[head_dest] = discard;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= '0;
      drop <= '0;
    end else begin
      push <= push_next;
      drop <= drop_next;
    end
    push_data <= head_data;
  end

endmodule
