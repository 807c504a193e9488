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

  logic [2:0]       last;
  logic [7:0]       request;
  logic [7:0]       upper;
  logic [7:0]       upper_request;
  logic [7:0]       candidates;
  logic [7:0]       pick;
  logic [2:0]       pick_id;
  logic [2:0]       held;
  logic             room;

  logic [2:0]       fetch_id;
  logic             fetch_valid;
  logic [63:0]      fetch_data;

  logic [1:0][63:0] spare_data;
  logic [1:0][2:0]  spare_id;
  logic [1:0]       spare_count;
  logic             spare_read;
  logic             spare_write;
  logic             spare_any;
  logic             out_free;
  logic [1:0]       count_free;
  logic [1:0]       count_held;

  // round robin from the lane after the last grant, leaving out the lane being fetched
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

  // the grant is registered, and room counts the beat being fetched but no pop in this
  // cycle, which needs three places for one beat a cycle
  assign held = 3'(m_axis_tvalid) + 3'(spare_count) + 3'(fetch_valid);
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

  // output register and two spare places behind it, in order
  // a fetched beat is also written into the next spare place when it goes straight out,
  // and that place then stays free
  // m_axis_tready arrives late and only picks between the next states for a free and a
  // held output register
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign spare_any = spare_count != 2'd0;
  assign count_free = spare_count + 2'(fetch_valid && spare_any) - 2'(spare_any);
  assign count_held = spare_count + 2'(fetch_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      spare_count <= '0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= spare_any || fetch_valid;
      spare_count <= count_free;
      spare_read <= spare_read ^ spare_any;
      spare_write <= spare_write ^ (fetch_valid && spare_any);
    end else begin
      spare_count <= count_held;
      spare_write <= spare_write ^ fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      m_axis_tdata <= spare_any ? spare_data[spare_read] : fetch_data;
      m_axis_tid <= spare_any ? spare_id[spare_read] : fetch_id;
    end
    if (fetch_valid) begin
      spare_data[spare_write] <= fetch_data;
      spare_id[spare_write] <= fetch_id;
    end
  end

endmodule
