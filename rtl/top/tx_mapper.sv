module tx_mapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        push_ready,
  input  logic [23:0] bitload,
  input  logic [4:0]  rptr_sync,
  output logic        sram_wen,
  output logic [5:0]  sram_waddr,
  output logic [63:0] sram_wdata,
  output logic [4:0]  wptr_gray
);

  logic [15:0][63:0] buffer;
  logic [15:0]       entry_clk;
  logic [3:0]        buffer_wptr;
  logic [3:0]        buffer_rptr;
  logic [4:0]        buffer_count;
  logic              pop;

  logic              head_valid;
  logic [63:0]       head;

  logic [3:0][5:0]   word_codes;
  logic [3:0][4:0]   word_need;
  logic [3:0][3:0]   word_third_offset;

  logic [1:0]        word;
  logic [1:0]        word_next;
  logic [5:0]        slot_codes;
  logic [4:0]        need;
  logic [3:0]        third_offset;

  logic [80:0]       held;
  logic [6:0]        held_count;
  logic [7:0]        surplus;
  logic [4:0]        next_need;
  logic              full;
  logic              take;
  logic              load;

  logic [17:0]       word_bits;
  logic [5:0]        second_field;
  logic [5:0]        third_field;
  logic [4:0]        wptr;
  logic [4:0]        wptr_next;
  logic [4:0]        wptr_gray_early;

  // a part of h bits with level index L is (2L + 1) * 2**(7-h) - 128, which is L with a
  // one appended, at the top of a byte, with the top bit inverted
  function automatic logic [9:0] part_value(input logic [2:0] gray, input logic [1:0] code);
    logic [7:0] offset;
    case (code)
      2'd1: offset = {gray[0], 7'b100_0000};
      2'd2: offset = {gray[1], gray[1] ^ gray[0], 6'b10_0000};
      default: offset = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0], 5'b1_0000};
    endcase
    if (code == 2'd0) begin
      part_value = 10'd0;
    end else begin
      part_value = {{3{~offset[7]}}, offset[6:0]};
    end
  endfunction

  function automatic logic [19:0] slot_point(input logic [5:0] field, input logic [1:0] code);
    logic [2:0] in_phase;
    logic [2:0] quadrature;
    case (code)
      2'd1: begin
        in_phase = {2'b00, field[0]};
        quadrature = {2'b00, field[1]};
      end
      2'd2: begin
        in_phase = {1'b0, field[1:0]};
        quadrature = {1'b0, field[3:2]};
      end
      default: begin
        in_phase = field[2:0];
        quadrature = field[5:3];
      end
    endcase
    slot_point = {part_value(quadrature, code), part_value(in_phase, code)};
  endfunction

  // beat buffer, with a clock gate for each entry in place of a hold mux on every bit
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && buffer_wptr == 4'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign buffer[entry] = data;
  end

  assign pop = (buffer_count != 5'd0) && (!head_valid || load);

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= buffer[buffer_rptr];
    end
  end

  // the router registers its push, and a beat lands a cycle after it saw push_ready,
  // which leaves ready to fall at 15 beats, counted before this cycle's pop
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_wptr <= '0;
      buffer_rptr <= '0;
      buffer_count <= '0;
      head_valid <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      buffer_wptr <= buffer_wptr + 4'(push);
      buffer_rptr <= buffer_rptr + 4'(pop);
      buffer_count <= buffer_count + 5'(push) - 5'(pop);
      if (pop) begin
        head_valid <= 1'b1;
      end else if (load) begin
        head_valid <= 1'b0;
      end
      push_ready <= buffer_count + 5'(push) <= 5'd14;
    end
  end

  // bits and third slot offset of each word, from the static bit loading
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      word_codes[index] = bitload[6*index +: 6];
      word_third_offset[index] = {3'(bitload[6*index +: 2]) + 3'(bitload[6*index+2 +: 2]), 1'b0};
      word_need[index] = 5'(word_third_offset[index]) + {2'd0, bitload[6*index+4 +: 2], 1'b0};
    end
  end

  // gearbox: take a word once its bits are in, else load the next beat behind them
  // surplus is held_count less the word's need, and its sign bit decides
  assign full = wptr_gray_early == {~rptr_sync[4:3], rptr_sync[2:0]};
  assign take = !surplus[7] && !(word == 2'd0 && full);
  assign load = surplus[7] && head_valid;
  assign word_next = rst ? 2'd0 : word + 2'(take);
  assign next_need = word_need[word + 2'd1];

  always_ff @(posedge clk) begin
    slot_codes <= word_codes[word_next];
    need <= word_need[word_next];
    third_offset <= word_third_offset[word_next];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      held_count <= '0;
      surplus <= -8'(word_need[0]);
      word <= '0;
    end else begin
      if (take) begin
        held <= held >> need;
        held_count <= held_count - 7'(need);
        surplus <= surplus - 8'(next_need);
      end else if (load) begin
        held <= held | (81'(head) << held_count);
        held_count <= held_count + 7'd64;
        surplus <= surplus + 8'd64;
      end
      word <= word_next;
    end
  end

  // map the word's three slots
  assign word_bits = held[17:0];
  assign second_field = 6'(word_bits >> {slot_codes[1:0], 1'b0});
  assign third_field = 6'(word_bits >> third_offset);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_wen <= 1'b0;
    end else begin
      sram_wen <= take;
    end
    sram_waddr <= {wptr[3:0], word};
    sram_wdata <= {4'd0,
                   slot_point(third_field, slot_codes[5:4]),
                   slot_point(second_field, slot_codes[3:2]),
                   slot_point(word_bits[5:0], slot_codes[1:0])};
  end

  // the symbol pointer steps with the last word's take, and the Gray copy for the lane
  // a cycle later, at the edge that writes that word into the SRAM
  assign wptr_next = wptr + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wptr <= '0;
      wptr_gray_early <= '0;
      wptr_gray <= '0;
    end else begin
      if (take && word == 2'd3) begin
        wptr <= wptr_next;
        wptr_gray_early <= wptr_next ^ (wptr_next >> 1);
      end
      wptr_gray <= wptr_gray_early;
    end
  end

  // the check starts at the first reset, as a clock edge can come before it at power-up
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) push |-> buffer_count < 5'd16);

endmodule
