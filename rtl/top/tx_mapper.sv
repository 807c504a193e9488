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
  logic [6:0]        symbol_bits;

  logic [1:0]        word;
  logic [1:0]        word_next;
  logic [5:0]        slot_codes;
  logic [4:0]        shift;
  logic [3:0]        third_offset;
  logic [4:0]        shift_next;
  logic [4:0]        pad_first;
  logic [4:0]        pad_following;
  logic [6:0]        pad_after;

  logic [80:0]       held;
  logic [6:0]        held_count;
  logic [7:0]        surplus;
  logic [8:0]        symbol_surplus;
  logic [4:0]        next_need;
  logic              full;
  logic              take;
  logic              load;
  logic              symbol_begin;
  logic [7:0]        surplus_next;
  logic [8:0]        symbol_surplus_next;
  logic              head_valid_next;
  logic              full_next;
  logic              padding_next;
  logic              pad_ready_next;
  logic [4:0]        wptr_gray_early_next;

  logic              idle;
  logic [5:0]        idle_count;
  logic              pad_decide;
  logic              padding;
  logic              pad_ready;
  logic              pad_end;
  logic [6:0]        pad_left;
  logic              pad_keeps_beat;
  logic [2:0]        mark_left;
  logic              marking;
  logic [1:0]        mark_code;

  logic [4:0]        frame_count;
  logic [1:0]        start_code;
  logic [1:0]        symbol_code;
  logic [1:0]        word_code;

  logic [17:0]       word_mask;
  logic [17:0]       word_bits;
  logic [5:0]        second_field;
  logic [5:0]        third_field;
  logic [4:0]        wptr;
  logic [4:0]        wptr_next;
  logic [4:0]        wptr_gray_early;

  // take a word, or load the head beat behind the held bits
  // A symbol starts once all its bits are held or in the head register, so that its words
  // then wait only for that beat to be loaded. A padded symbol needs no more bits.
  function automatic logic [1:0] gearbox_action(input logic [1:0] at_word, input logic word_short,
                                                input logic [8:0] bits_surplus, input logic beat_waiting,
                                                input logic fifo_full, input logic pad_mode,
                                                input logic pad_armed);
    logic enough;
    logic ready;
    logic begin_ok;
    enough = !bits_surplus[8] || (beat_waiting && $signed(bits_surplus) >= -9'sd64);
    ready = !word_short || pad_mode;
    begin_ok = at_word == 2'd0 && !fifo_full && (pad_mode ? pad_armed : enough);
    gearbox_action[1] = ready && (at_word != 2'd0 || begin_ok);
    gearbox_action[0] = !pad_mode && beat_waiting && (word_short || (at_word == 2'd0 && !enough));
  endfunction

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

  always_ff @(posedge clk) begin
    symbol_bits <= 7'(word_need[0]) + 7'(word_need[1]) + 7'(word_need[2]) + 7'(word_need[3]);
  end

  // gearbox
  // surplus is held_count less the word's need, symbol_surplus held_count less the symbol's
  // take and load are registered, decided on the next cycle's state, with the FIFO's read
  // pointer a cycle old, which can only see it fuller than it is
  assign symbol_begin = take && word == 2'd0;
  assign pad_end = padding && take && word == 2'd3;
  assign word_next = rst ? 2'd0 : word + 2'(take);
  assign next_need = word_need[word + 2'd1];

  always_comb begin
    surplus_next = surplus;
    symbol_surplus_next = symbol_surplus;
    if (take) begin
      symbol_surplus_next = symbol_surplus - 9'(shift);
      if (pad_end) begin
        surplus_next = (pad_keeps_beat ? 8'd64 : 8'd0) - 8'(word_need[0]);
      end else begin
        surplus_next = surplus - 8'(next_need);
      end
    end else if (load) begin
      surplus_next = surplus + 8'd64;
      symbol_surplus_next = symbol_surplus + 9'd64;
    end
  end

  assign head_valid_next = pop || (head_valid && !load);
  assign padding_next = pad_decide || (padding && !pad_end) || (pad_end && mark_left != 3'd0);
  assign pad_ready_next = padding && !pad_end;
  assign wptr_gray_early_next = (take && word == 2'd3) ? wptr_next ^ (wptr_next >> 1) : wptr_gray_early;
  assign full = wptr_gray_early == {~rptr_sync[4:3], rptr_sync[2:0]};
  assign full_next = wptr_gray_early_next == {~rptr_sync[4:3], rptr_sync[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      load <= 1'b0;
    end else begin
      {take, load} <= gearbox_action(word_next, surplus_next[7], symbol_surplus_next, head_valid_next, full_next,
                                     padding_next, pad_ready_next);
    end
  end

  // bits that a word takes, fewer in a padded symbol, which carries pad_left more data bits
  // the cycle after the decision gives the first word's share, and each take the next one's
  assign pad_after = pad_left - 7'(shift);
  assign pad_first = pad_left < 7'(word_need[0]) ? 5'(pad_left) : word_need[0];
  assign pad_following = pad_after < 7'(next_need) ? 5'(pad_after) : next_need;

  always_comb begin
    if (!padding || pad_end) begin
      shift_next = word_need[word_next];
    end else if (!pad_ready) begin
      shift_next = pad_first;
    end else if (take) begin
      shift_next = pad_following;
    end else begin
      shift_next = shift;
    end
  end

  always_ff @(posedge clk) begin
    slot_codes <= word_codes[word_next];
    shift <= shift_next;
    third_offset <= word_third_offset[word_next];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      held_count <= '0;
      surplus <= -8'(word_need[0]);
      symbol_surplus <= -9'(symbol_bits);
      word <= '0;
    end else begin
      if (take) begin
        held <= held >> shift;
        held_count <= held_count - 7'(shift);
      end else if (load) begin
        held <= held | (81'(head) << held_count);
        held_count <= held_count + 7'd64;
      end
      surplus <= surplus_next;
      symbol_surplus <= symbol_surplus_next;
      word <= word_next;
    end
  end

  // idle count and padded symbol
  // The rest of the beat open at the far end is r = h, or h - 64 when h > 64, and the
  // h - r bits left form the next symbol's first beat.
  // The restart mark runs as five padded symbols that take no bits, each following at the
  // end of the one before, so that no beat is loaded between. Only their codes differ.
  assign idle = word == 2'd0 && !padding && held_count != 7'd0 && symbol_surplus[8]
              && buffer_count == 5'd0 && !head_valid && !push;
  assign pad_decide = idle && idle_count == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= '0;
      padding <= 1'b1;
      pad_ready <= 1'b0;
      mark_left <= 3'd4;
      marking <= 1'b1;
    end else begin
      idle_count <= idle ? idle_count + 6'd1 : 6'd0;
      padding <= padding_next;
      pad_ready <= pad_ready_next;
      if (pad_end && mark_left != 3'd0) begin
        mark_left <= mark_left - 3'd1;
      end
      if (pad_end && mark_left == 3'd0) begin
        marking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_left <= '0;
      pad_keeps_beat <= 1'b0;
    end else if (pad_decide) begin
      pad_left <= held_count > 7'd64 ? held_count - 7'd64 : held_count;
      pad_keeps_beat <= held_count > 7'd64;
    end else if (padding && take) begin
      pad_left <= pad_after;
    end
  end

  // symbol code, a frame start after the restart mark, 32 symbols after the last one and after a padded symbol
  // restart mark codes padded, data, data, padded, data
  assign mark_code = (mark_left == 3'd4 || mark_left == 3'd1) ? 2'd3 : 2'd0;
  assign start_code = marking ? mark_code : padding ? 2'd3 : {1'b0, frame_count == 5'd0};
  assign word_code = word == 2'd0 ? start_code : symbol_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (symbol_begin) begin
      frame_count <= padding ? 5'd0 : frame_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_begin) begin
      symbol_code <= start_code;
    end
  end

  // map the word's three slots, with the bits past the word's share cleared
  // The mark's data bits are all 1. Zero bits put every slot on its outermost level, on
  // which the far end's equalizer overshoots.
  always_comb begin
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      word_mask[bit_index] = shift > 5'(bit_index);
    end
  end

  assign word_bits = marking ? 18'h3_FFFF : held[17:0] & word_mask;
  assign second_field = 6'(word_bits >> {slot_codes[1:0], 1'b0});
  assign third_field = 6'(word_bits >> third_offset);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_wen <= 1'b0;
    end else begin
      sram_wen <= take;
    end
    sram_waddr <= {wptr[3:0], word};
    sram_wdata <= {2'd0,
                   word_code,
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
  assert property (@(posedge clk) disable iff (rst || !checks_armed) symbol_begin |-> !full);

endmodule
