module rx_store
  import dmt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   store_start,
  input  logic                   rx_trained,
  input  logic [1:0]             symbol_code,
  input  logic [11:0][WIDTH-3:0] decision_re,
  input  logic [11:0][WIDTH-3:0] decision_im,
  input  logic [4:0]             rx_rptr,
  output logic                   rxm_wen,
  output logic [5:0]             rxm_waddr,
  output logic [63:0]            rxm_wdata,
  output logic [4:0]             rx_wptr
);

  localparam int W = WIDTH;

  function automatic logic [POINT_BITS-1:0] unscale(input logic [W-3:0] value);
    if (W >= 10) begin
      return POINT_BITS'($signed(value) >>> (W - 10));
    end
    return POINT_BITS'($signed(value)) <<< 1;
  endfunction

  // fabric read pointer

  logic [4:0] read_gray;

  sync_2ff #(
    .BITS (5)
  ) u_read_sync (
    .clk (clk),
    .d   (rx_rptr),
    .q   (read_gray)
  );

  // full when the write pointer is one lap ahead of the read pointer
  logic full;

  assign full = rx_wptr == {~read_gray[4:3], read_gray[2:0]};

  // four words a symbol, then the pointer

  logic [4:0] write_count;
  logic storing;
  logic [1:0] word;
  logic [1:0] code;
  logic advance;
  logic dropped;
  logic after_drop;
  logic last_training;
  logic after_training;

  always_ff @(posedge clk) begin
    if (rst) begin
      storing <= 1'b0;
      word <= '0;
      advance <= 1'b0;
    end else begin
      advance <= rxm_wen && (rxm_waddr[1:0] == 2'd3);
      if (store_start && rx_trained && symbol_code != 2'd2 && !full) begin
        storing <= 1'b1;
      end else if (word == 2'd3) begin
        storing <= 1'b0;
      end
      if (storing) begin
        word <= word + 2'd1;
      end
    end
  end

  // the next symbol's decision replaces symbol_code before the last word
  always_ff @(posedge clk) begin
    if (store_start) begin
      code <= symbol_code;
      after_drop <= dropped;
      after_training <= last_training;
    end
  end

  // bit 63 tells the demapper that the symbol before was decided as training
  always_ff @(posedge clk) begin
    if (rst || !rx_trained) begin
      last_training <= 1'b1;
    end else if (store_start) begin
      last_training <= symbol_code == 2'd2;
    end
  end

  // a symbol dropped at the full FIFO marks the next one stored, so that the
  // demapper counts the frame error that the loss makes as an overflow
  always_ff @(posedge clk) begin
    if (rst || !rx_trained) begin
      dropped <= 1'b0;
    end else if (store_start && symbol_code != 2'd2) begin
      dropped <= full;
    end
  end

  logic [63:0] word_data;

  always_comb begin
    word_data = '0;
    word_data[63] = after_training;
    word_data[62] = after_drop;
    word_data[61:60] = code;
    for (int place = 0; place < 3; place++) begin
      word_data[20*place+:10] = unscale(decision_re[3*word+place]);
      word_data[20*place+10+:10] = unscale(decision_im[3*word+place]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rxm_wen <= 1'b0;
    end else begin
      rxm_wen <= storing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rxm_waddr <= '0;
    end else if (storing) begin
      rxm_waddr <= {write_count[3:0], word};
    end
  end

  always_ff @(posedge clk) begin
    if (storing) begin
      rxm_wdata <= word_data;
    end
  end

  // the pointer moves the cycle after the fourth word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      rx_wptr <= '0;
    end else if (advance) begin
      write_count <= write_count + 5'd1;
      rx_wptr <= (write_count + 5'd1) ^ ((write_count + 5'd1) >> 1);
    end
  end

endmodule
