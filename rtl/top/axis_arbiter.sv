module axis_arbiter (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       beat_valid,
  input  logic [7:0][63:0] beat_data,
  output logic [7:0]       beat_ack,
  output logic [63:0]      m_axis_tdata,
  output logic [2:0]       m_axis_tid,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  logic [2:0]  last;
  logic [7:0]  request;
  logic [7:0]  upper;
  logic [7:0]  upper_request;
  logic [7:0]  candidates;
  logic [7:0]  pick;
  logic [2:0]  pick_id;
  logic [2:0]  held;
  logic        room;

  logic [2:0]  fetch_id;
  logic        fetch_valid;
  logic [63:0] fetch_data;

  logic        queue0_valid;
  logic [63:0] queue0_data;
  logic [2:0]  queue0_id;
  logic        queue1_valid;
  logic [63:0] queue1_data;
  logic [2:0]  queue1_id;
  logic        out_free;

  // round robin from the lane after the last grant; a lane being fetched is not asked again
  assign request = beat_valid & ~beat_ack;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      upper[lane] = lane > last;
    end
  end

  assign upper_request = request & upper;
  assign candidates = (|upper_request) ? upper_request : request;
  assign pick = candidates & (~candidates + 8'd1);

  always_comb begin
    pick_id = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (pick[lane]) begin
        pick_id = lane[2:0];
      end
    end
  end

  // The grant is registered, so room counts the beat being fetched and ignores a pop
  // in this cycle. Three places keep one beat a cycle while m_axis_tready stays high.
  assign held = 3'(m_axis_tvalid) + 3'(queue0_valid) + 3'(queue1_valid) + 3'(fetch_valid);
  assign room = held <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ack <= '0;
      last <= 3'd7;
    end else begin
      beat_ack <= room ? pick : 8'd0;
      if (room && |pick) begin
        last <= pick_id;
      end
    end
    fetch_id <= pick_id;
  end

  assign fetch_valid = |beat_ack;
  assign fetch_data = beat_data[fetch_id];

  // output register and the two places behind it, in order
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= queue0_valid || fetch_valid;
      if (queue0_valid) begin
        queue0_valid <= queue1_valid || fetch_valid;
        queue1_valid <= queue1_valid && fetch_valid;
      end
    end else if (fetch_valid) begin
      if (queue0_valid) begin
        queue1_valid <= 1'b1;
      end else begin
        queue0_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      m_axis_tdata <= queue0_valid ? queue0_data : fetch_data;
      m_axis_tid <= queue0_valid ? queue0_id : fetch_id;
    end
    if (out_free && queue0_valid) begin
      queue0_data <= queue1_valid ? queue1_data : fetch_data;
      queue0_id <= queue1_valid ? queue1_id : fetch_id;
    end else if (!queue0_valid) begin
      queue0_data <= fetch_data;
      queue0_id <= fetch_id;
    end
    if (!queue1_valid || out_free) begin
      queue1_data <= fetch_data;
      queue1_id <= fetch_id;
    end
  end

endmodule
