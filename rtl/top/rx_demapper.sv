module rx_demapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [23:0] bitload,
  input  logic [4:0]  wptr_sync,
  output logic [4:0]  rptr_gray,
  output logic        sram_ren,
  output logic [5:0]  sram_raddr,
  input  logic [63:0] sram_rdata,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_ack,
  input  logic        drain,
  input  logic        status_clear,
  output logic        frame_lost,
  output logic        far_restart,
  output logic        rx_overflow,
  output logic        frame_alarm,
  output logic [15:0] error_count,
  output logic [15:0] overflow_count
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] IN_FRAME = 2'd1;
  localparam logic [1:0] OUT_OF_FRAME = 2'd2;
  localparam logic [1:0] HALTED = 2'd3;

  logic [3:0][5:0] word_codes;
  logic [3:0][4:0] word_need;
  logic [3:0][3:0] word_third_offset;

  logic [4:0]      rptr;
  logic [4:0]      rptr_next;
  logic [1:0]      word;
  logic            empty;
  logic            issue;

  logic            returning;
  logic [1:0]      return_word;
  logic [1:0]      return_code;
  logic            return_dropped;
  logic            return_trained;
  logic [1:0]      symbol_code;
  logic [5:0]      return_codes;
  logic [4:0]      return_need;
  logic [3:0]      return_third_offset;
  logic [5:0]      first_field;
  logic [5:0]      second_field;
  logic [5:0]      third_field;
  logic [17:0]     return_bits;

  logic            queue0_valid;
  logic [17:0]     queue0_bits;
  logic [4:0]      queue0_need;
  logic [1:0]      queue0_word;
  logic [1:0]      queue0_code;
  logic            queue0_dropped;
  logic            queue0_trained;
  logic            queue1_valid;
  logic [17:0]     queue1_bits;
  logic [4:0]      queue1_need;
  logic [1:0]      queue1_word;
  logic [1:0]      queue1_code;
  logic            queue1_dropped;
  logic            queue1_trained;

  logic [80:0]     held;
  logic [6:0]      held_count;
  logic [80:0]     held_base;
  logic [80:0]     held_word;
  logic            emit;
  logic            append;
  logic            frame_start;
  logic            padded;
  logic            pad_drop;
  logic            pad_one;
  logic            pad_room;
  logic            pad_set;
  logic            pad_none;
  logic            pad_untrained;
  logic            pad_fault;
  logic [6:0]      pad_left;
  logic [6:0]      pad_open;
  logic [4:0]      word_take;
  logic [17:0]     word_mask;
  logic            pack;
  logic            beat_drop;

  logic [1:0]      frame_state;
  logic [1:0]      state_next;
  logic [5:0]      symbol_count;
  logic            frame_due;
  logic            hunt_due;
  logic            after_padded;
  logic            after_start;
  logic [2:0]      mark_match;
  logic [2:0]      match_next;
  logic            mark_taken;
  logic            frame_open;
  logic            symbol_first;
  logic            symbol_pass;
  logic            symbol_kept;
  logic            checking;
  logic            code_start;
  logic            code_padded;
  logic            code_data;
  logic            code_dropped;
  logic            restart_mark;
  logic            count_clear;
  logic            frame_error;
  logic            mark_seen;
  logic            overflow;
  logic            counted_error;
  logic            lost;
  logic            drop_held;

  logic            check_clk;
  logic            loss_window;
  logic [6:0]      window_symbols;
  logic            window_second;

  logic            draining;
  logic            drain_end;

  logic            error_event;
  logic            overflow_event;
  logic            lost_event;
  logic            mark_event;

  // a decision lies on the grid, where the level index of a part of h bits is the top
  // h bits of the value plus 128, that is of the value with bit 7 inverted
  function automatic logic [2:0] part_gray(input logic [9:0] value, input logic [1:0] code);
    logic [2:0] index;
    index = {~value[7], value[6], value[5]};
    case (code)
      2'd1: part_gray = {2'b00, index[2]};
      2'd2: part_gray = {1'b0, index[2], index[2] ^ index[1]};
      default: part_gray = {index[2], index[2] ^ index[1], index[1] ^ index[0]};
    endcase
  endfunction

  function automatic logic [5:0] slot_field(input logic [19:0] point, input logic [1:0] code);
    logic [2:0] in_phase;
    logic [2:0] quadrature;
    in_phase = part_gray(point[9:0], code);
    quadrature = part_gray(point[19:10], code);
    case (code)
      2'd0: slot_field = 6'd0;
      2'd1: slot_field = {4'd0, quadrature[0], in_phase[0]};
      2'd2: slot_field = {2'd0, quadrature[1:0], in_phase[1:0]};
      default: slot_field = {quadrature, in_phase};
    endcase
  endfunction

  // bits and third slot offset of each word, from the static bit loading
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      word_codes[index] = bitload[6*index +: 6];
      word_third_offset[index] = {3'(bitload[6*index +: 2]) + 3'(bitload[6*index+2 +: 2]), 1'b0};
      word_need[index] = 5'(word_third_offset[index]) + {2'd0, bitload[6*index+4 +: 2], 1'b0};
    end
  end

  // SRAM reads, at most two words returning or queued
  assign empty = rptr_gray == wptr_sync;
  assign issue = !rst && !empty && (2'(queue0_valid) + 2'(queue1_valid) + 2'(returning) <= 2'd1);
  assign sram_ren = issue;
  assign sram_raddr = {rptr[3:0], word};
  assign rptr_next = rptr + 5'd1;

  // the pointer steps at the edge that reads the symbol's last word
  always_ff @(posedge clk) begin
    if (rst) begin
      rptr <= '0;
      rptr_gray <= '0;
      word <= '0;
      returning <= 1'b0;
    end else begin
      if (issue) begin
        word <= word + 2'd1;
      end
      if (issue && word == 2'd3) begin
        rptr <= rptr_next;
        rptr_gray <= rptr_next ^ (rptr_next >> 1);
      end
      returning <= issue;
    end
  end

  always_ff @(posedge clk) begin
    return_word <= word;
    return_codes <= word_codes[word];
    return_need <= word_need[word];
    return_third_offset <= word_third_offset[word];
  end

  // demap the returning word and pack its slots' bits
  assign first_field = slot_field(sram_rdata[19:0], return_codes[1:0]);
  assign second_field = slot_field(sram_rdata[39:20], return_codes[3:2]);
  assign third_field = slot_field(sram_rdata[59:40], return_codes[5:4]);
  assign return_bits = 18'(first_field)
                     | (18'(second_field) << {return_codes[1:0], 1'b0})
                     | (18'(third_field) << return_third_offset);

  // symbol code from bits 61:60 of the first word, bit 62, the lane's mark of a drop,
  // and bit 63, its mark of a training symbol decided before
  assign return_code = return_word == 2'd0 ? sram_rdata[61:60] : symbol_code;
  assign return_dropped = sram_rdata[62];
  assign return_trained = sram_rdata[63];

  always_ff @(posedge clk) begin
    if (returning && return_word == 2'd0) begin
      symbol_code <= sram_rdata[61:60];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else if (append) begin
      queue0_valid <= queue1_valid || returning;
      queue1_valid <= queue1_valid && returning;
    end else if (returning) begin
      if (queue0_valid) begin
        queue1_valid <= 1'b1;
      end else begin
        queue0_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      queue0_bits <= queue1_valid ? queue1_bits : return_bits;
      queue0_need <= queue1_valid ? queue1_need : return_need;
      queue0_word <= queue1_valid ? queue1_word : return_word;
      queue0_code <= queue1_valid ? queue1_code : return_code;
      queue0_dropped <= queue1_valid ? queue1_dropped : return_dropped;
      queue0_trained <= queue1_valid ? queue1_trained : return_trained;
    end else if (!queue0_valid) begin
      queue0_bits <= return_bits;
      queue0_need <= return_need;
      queue0_word <= return_word;
      queue0_code <= return_code;
      queue0_dropped <= return_dropped;
      queue0_trained <= return_trained;
    end
    if (!queue1_valid || append) begin
      queue1_bits <= return_bits;
      queue1_need <= return_need;
      queue1_word <= return_word;
      queue1_code <= return_code;
      queue1_dropped <= return_dropped;
      queue1_trained <= return_trained;
    end
  end

  // pack into beats, lowest bit first
  // a word also goes in while a beat leaves, at the count less 64, which is count[5:0]
  // A frame start drops the bits of an open beat, and a padded symbol gives only the
  // bits that complete it, or drops the beat with its padding where it has too few.
  // Code 2 is never stored and counts as data.
  // Only the symbols that the frame check passes are packed. Where it drops the open
  // beat, held keeps stale bits that the next frame start clears, and a complete beat
  // still waiting in held is delivered.
  assign emit = held_count[6] && !beat_valid;
  assign append = queue0_valid && (!held_count[6] || emit);
  assign symbol_first = append && queue0_word == 2'd0;
  assign pack = append && !drain && (queue0_word == 2'd0 ? symbol_pass : symbol_kept);
  assign beat_drop = drain || (symbol_first && !symbol_pass);
  assign frame_start = pack && queue0_word == 2'd0 && queue0_code == 2'd1;
  assign frame_open = pack && queue0_word == 2'd0 && frame_state != IN_FRAME;
  assign padded = queue0_code == 2'd3;
  assign pad_open = queue0_word == 2'd0 ? 7'd64 - 7'(held_count[5:0]) : pad_left;
  assign pad_drop = pack && padded && queue0_word == 2'd3 && pad_open != 7'(word_take);

  always_comb begin
    if (!padded) begin
      word_take = queue0_need;
    end else if (pad_open < 7'(queue0_need)) begin
      word_take = 5'(pad_open);
    end else begin
      word_take = queue0_need;
    end
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      word_mask[bit_index] = word_take > 5'(bit_index);
    end
  end

  assign held_base = (frame_start || frame_open || pad_drop) ? 81'd0 : (emit ? (held >> 64) : held);
  assign held_word = (!pack || pad_drop) ? 81'd0
                   : frame_start ? 81'(queue0_bits)
                   : (81'(queue0_bits & word_mask) << held_count[5:0]);

  always_ff @(posedge clk) begin
    if (append && padded) begin
      pad_left <= pad_open - 7'(word_take);
    end
  end

  // A padded symbol must leave at least one bit past the open beat, and all such bits 0,
  // and right after a frame start it must follow a training symbol, which the far end's
  // lane sends between them and its stale timing never makes.
  // The flags are complete before the next symbol's first word, where the check reads them.
  assign pad_one = |(queue0_bits & ~word_mask);
  assign pad_room = word_take != queue0_need;

  always_ff @(posedge clk) begin
    if (pack && padded) begin
      pad_set <= pad_one || (queue0_word != 2'd0 && pad_set);
      pad_none <= !pad_room && (queue0_word == 2'd0 || pad_none);
    end
    if (pack && padded && queue0_word == 2'd0) begin
      pad_untrained <= after_start && !queue0_trained;
    end
  end

  assign pad_fault = pad_set || pad_none || pad_untrained;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      held_count <= '0;
      beat_valid <= 1'b0;
    end else begin
      held <= held_base | held_word;
      if (frame_start) begin
        held_count <= 7'(queue0_need);
      end else if (pad_drop) begin
        held_count <= 7'd0;
      end else if (beat_drop) begin
        held_count <= {held_count[6] && !emit, 6'd0};
      end else begin
        held_count <= held_count - (emit ? 7'd64 : 7'd0) + (pack ? 7'(word_take) : 7'd0);
      end
      if (emit) begin
        beat_valid <= 1'b1;
      end else if (beat_ack) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_data <= held[63:0];
    end
  end

  // frame check, at the first word of each symbol
  // Symbols are counted from the last frame start in frame, and
  // from the last frame error, reset or drain out of frame and in search.
  // frame_due and hunt_due flag the counts of 31 and 32 a symbol ahead, to keep the
  // compare off the path into the packer.
  // In search the symbol after a restart mark opens the frame, whether it is a frame start
  // or a padded symbol that flushes a short transfer.
  // A frame start right after a frame start opens a frame without a frame error, so that
  // one noisy value that makes two frame starts of a padded and a training symbol makes
  // no more than two frame errors.
  assign checking = symbol_first && !drain && !draining && frame_state != HALTED;
  assign code_start = queue0_code == 2'd1;
  assign code_padded = queue0_code == 2'd3;
  assign code_data = !code_start && !code_padded;
  assign code_dropped = queue0_dropped;

  // restart mark, codes padded, data, data, padded, data
  // mark_match counts the codes matched so far. A symbol stored after a loss starts the
  // match again, and a whole mark leaves its last two codes matched.
  assign restart_mark = mark_match == 3'd4 && code_data && !code_dropped;

  always_comb begin
    if (code_start) begin
      match_next = 3'd0;
    end else if (code_padded) begin
      match_next = (mark_match == 3'd3 && !code_dropped) ? 3'd4 : 3'd1;
    end else if (code_dropped) begin
      match_next = 3'd0;
    end else begin
      case (mark_match)
        3'd1: match_next = 3'd2;
        3'd2: match_next = 3'd3;
        3'd4: match_next = 3'd2;
        default: match_next = 3'd0;
      endcase
    end
  end

  always_comb begin
    state_next = frame_state;
    count_clear = 1'b0;
    frame_error = 1'b0;
    mark_seen = 1'b0;
    if (restart_mark) begin
      count_clear = 1'b1;
      if (frame_state != SEARCH) begin
        state_next = HALTED;
        mark_seen = 1'b1;
      end
    end else if (frame_state == IN_FRAME) begin
      if (code_start) begin
        count_clear = 1'b1;
        frame_error = after_padded ? pad_fault : !frame_due && !after_start;
      end else if (after_padded ? (pad_fault || code_data) : (code_data && frame_due)) begin
        state_next = OUT_OF_FRAME;
        count_clear = 1'b1;
        frame_error = 1'b1;
      end
    end else if (code_start || (code_padded && mark_taken)) begin
      state_next = IN_FRAME;
      count_clear = 1'b1;
    end else if (hunt_due) begin
      state_next = OUT_OF_FRAME;
      count_clear = 1'b1;
      frame_error = 1'b1;
    end
    // a frame error is an overflow up to the first count restart after a loss
    overflow = frame_error && (drop_held || code_dropped);
    counted_error = frame_error && !(drop_held || code_dropped);
    lost = counted_error && loss_window && window_second;
    if (lost) begin
      state_next = HALTED;
    end
  end

  assign symbol_pass = !draining && frame_state != HALTED && state_next == IN_FRAME;

  // The frame check's state takes its clock through a gate that opens at each checked
  // symbol, a reset and a drain, in place of a hold mux on every bit.
  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (rst || drain || draining || checking),
    .test_enable (scan_en),
    .gclk        (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (rst || drain || draining) begin
      frame_state <= SEARCH;
      symbol_count <= '0;
      frame_due <= 1'b0;
      hunt_due <= 1'b0;
      after_padded <= 1'b0;
      after_start <= 1'b0;
      mark_match <= '0;
      mark_taken <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      frame_state <= state_next;
      symbol_count <= count_clear ? 6'd0 : symbol_count + 6'd1;
      frame_due <= !count_clear && symbol_count == 6'd30;
      hunt_due <= !count_clear && symbol_count == 6'd31;
      after_padded <= code_padded;
      after_start <= code_start;
      mark_match <= match_next;
      mark_taken <= restart_mark && state_next == SEARCH;
      drop_held <= (drop_held || code_dropped) && !count_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || drain) begin
      symbol_kept <= 1'b0;
    end else if (symbol_first) begin
      symbol_kept <= symbol_pass;
    end
  end

  // loss window of 96 stored symbols from a frame error that is not an overflow
  // While the receive path drains, the window's count counts the drain's cycles.
  always_ff @(posedge check_clk) begin
    if (rst || drain || draining) begin
      loss_window <= 1'b0;
      window_second <= 1'b0;
      if (rst) begin
        window_symbols <= '0;
      end else if (drain) begin
        window_symbols <= 7'd1;
      end else if (!window_symbols[6]) begin
        window_symbols <= window_symbols + 7'd1;
      end
    end else begin
      if (!loss_window) begin
        loss_window <= counted_error;
        window_symbols <= '0;
        window_second <= 1'b0;
      end else begin
        loss_window <= window_symbols != 7'd95;
        window_symbols <= window_symbols + 7'd1;
        window_second <= window_second || counted_error;
      end
    end
  end

  // drain after a receive restart, until the FIFO is found empty 64 cycles on
  assign drain_end = draining && window_symbols[6] && empty && !returning && !queue0_valid && !queue1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end else if (drain) begin
      draining <= 1'b1;
    end else if (drain_end) begin
      draining <= 1'b0;
    end
  end

  // frame status and counts, a cycle after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event <= 1'b0;
      overflow_event <= 1'b0;
      lost_event <= 1'b0;
      mark_event <= 1'b0;
    end else begin
      error_event <= checking && counted_error;
      overflow_event <= checking && overflow;
      lost_event <= checking && lost;
      mark_event <= checking && mark_seen;
    end
  end

  assign frame_alarm = lost_event || mark_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_lost <= 1'b0;
      far_restart <= 1'b0;
      rx_overflow <= 1'b0;
    end else begin
      frame_lost <= (frame_lost && !status_clear) || lost_event;
      far_restart <= (far_restart && !status_clear) || mark_event;
      rx_overflow <= (rx_overflow && !status_clear) || overflow_event;
    end
  end

  // The counts take their clock through a gate each, in place of a hold mux on every
  // bit. A frame error is counted either as an error or as an overflow, never both,
  // so both counts share one saturating incrementer.
  logic [15:0] count_pick;
  logic [15:0] count_next;
  logic        count_step;
  logic        error_clk;
  logic        overflow_clk;
  assign count_pick = error_event ? error_count : overflow_count;
  assign count_next = count_pick + 16'd1;
  assign count_step = count_pick != 16'hFFFF;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (rst || status_clear || (error_event && count_step)),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (rst || status_clear || (overflow_event && count_step)),
    .test_enable (scan_en),
    .gclk        (overflow_clk)
  );

  always_ff @(posedge error_clk) begin
    error_count <= (rst || status_clear) ? 16'(error_event && !rst) : count_next;
  end

  always_ff @(posedge overflow_clk) begin
    overflow_count <= (rst || status_clear) ? 16'(overflow_event && !rst) : count_next;
  end

endmodule
