module tx_fetch
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  output logic                    txm_ren,
  output logic [5:0]              txm_raddr,
  input  logic [63:0]             txm_rdata,
  input  logic [4:0]              tx_wptr,
  output logic [4:0]              tx_rptr,
  output logic                    tx_symbol_start,
  input  logic                    tx_send_training,
  output logic                    slots_ready,
  output logic signed [WIDTH-1:0] slot_re [SLOTS],
  output logic signed [WIDTH-1:0] slot_im [SLOTS],
  output logic [1:0]              marker_phase
);

  // training points as FIFO words
  function automatic logic [59:0] training_word(input int word);
    case (word)
      0:       return {10'sd0, 10'sd90, 10'sd0, 10'sd90, 10'sd0, 10'sd90};
      1:       return {10'sd0, 10'sd90, 10'sd0, 10'sd90, 10'sd0, -10'sd90};
      2:       return {10'sd0, -10'sd90, 10'sd90, 10'sd0, 10'sd0, 10'sd90};
      default: return {10'sd90, 10'sd0, 10'sd0, -10'sd90, 10'sd0, 10'sd90};
    endcase
  endfunction

  localparam int UP = (WIDTH >= 10) ? WIDTH - 10 : 0;
  localparam int DOWN = (WIDTH >= 10) ? 0 : 10 - WIDTH;

  function automatic logic signed [WIDTH-1:0] scale(input logic [9:0] value);
    logic signed [WIDTH+9:0] wide;
    wide = (WIDTH + 10)'($signed(value));
    return WIDTH'((wide <<< UP) >>> DOWN);
  endfunction

  logic [4:0]  phase;
  logic [4:0]  wptr_sync;
  logic [4:0]  rptr_binary;
  logic [4:0]  rptr_next;
  logic        fifo_filled;
  logic        send_data;
  logic        data_symbol;
  logic [1:0]  sent_code;
  logic        last_start;
  logic        held_back;
  logic [59:0] words [WORDS_PER_SYMBOL];

  sync_2ff #(
    .BITS (5)
  ) u_wptr_sync (
    .clk (clk),
    .d   (tx_wptr),
    .q   (wptr_sync)
  );

  assign fifo_filled = (tx_rptr != wptr_sync);
  assign send_data = fifo_filled && !tx_send_training;

  // symbol period
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (phase == 5'(SYMBOL_CYCLES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  assign tx_symbol_start = (phase == 5'd0);

  // data or training
  always_ff @(posedge clk) begin
    if (rst) begin
      data_symbol <= 1'b0;
    end else if (tx_symbol_start) begin
      data_symbol <= send_data;
    end
  end

  // four reads in phases 1 to 4
  always_ff @(posedge clk) begin
    if (rst) begin
      txm_ren <= 1'b0;
      txm_raddr <= '0;
    end else if (tx_symbol_start) begin
      txm_ren <= send_data;
      txm_raddr <= {rptr_binary[3:0], 2'd0};
    end else if (txm_ren) begin
      txm_ren <= (txm_raddr[1:0] != 2'd3);
      txm_raddr[1:0] <= txm_raddr[1:0] + 2'd1;
    end
  end

  // A padded symbol read right after a frame start is held back a symbol
  // period and a training symbol goes in its place, so that the far end
  // can tell it from the frame start and padded symbol pairs that its
  // stale timing makes of training.
  always_ff @(posedge clk) begin
    if (phase == 5'd2) begin
      sent_code <= data_symbol ? txm_rdata[61:60] : 2'd2;
    end
  end

  assign held_back = data_symbol && last_start && sent_code == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_start <= 1'b0;
    end else if (phase == 5'd5) begin
      last_start <= !held_back && sent_code == 2'd1;
    end
  end

  // advance by one symbol after the fourth read
  assign rptr_next = rptr_binary + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rptr_binary <= '0;
      tx_rptr <= '0;
    end else if (data_symbol && !held_back && phase == 5'd5) begin
      rptr_binary <= rptr_next;
      tx_rptr <= rptr_next ^ (rptr_next >> 1);
    end
  end

  // word w arrives in phase w + 2
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS_PER_SYMBOL; w++) begin
      if (phase == 5'(w + 2)) begin
        words[w] <= (data_symbol && !(w > 0 && held_back)) ? txm_rdata[59:0] : training_word(w);
      end
    end
    if (phase == 5'd3 && held_back) begin
      words[0] <= training_word(0);
    end
  end

  // The marker phase steps by the code as word 0 arrives in phase 2, and a
  // held back padded symbol's step of 3 is made the training step of 2 in
  // phase 3. The spreader takes it with the slots in phase 6, so it is
  // stable by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_phase <= '0;
    end else if (phase == 5'd2) begin
      marker_phase <= marker_phase + (data_symbol ? txm_rdata[61:60] : 2'd2);
    end else if (phase == 5'd3 && held_back) begin
      marker_phase <= marker_phase + 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_ready <= 1'b0;
    end else begin
      slots_ready <= (phase == 5'd5);
    end
  end

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      slot_re[n] = scale(words[n/3][20*(n%3) +: 10]);
      slot_im[n] = scale(words[n/3][20*(n%3)+10 +: 10]);
    end
  end

  // the check starts at the first reset, as a clock edge can come before it at power-up
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // data symbol rate
  word_rate : assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    $past(txm_ren && txm_raddr[1:0] == 2'd0, 18) && $past(send_data)
    |-> txm_ren && txm_raddr[1:0] == 2'd0
  );

endmodule
