module rx_demapper (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] bitload,
  input  logic [4:0]  wptr_sync,
  output logic [4:0]  rptr_gray,
  output logic        sram_ren,
  output logic [5:0]  sram_raddr,
  input  logic [63:0] sram_rdata,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_ack
);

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
  logic            queue1_valid;
  logic [17:0]     queue1_bits;
  logic [4:0]      queue1_need;
  logic [1:0]      queue1_word;
  logic [1:0]      queue1_code;

  logic [80:0]     held;
  logic [6:0]      held_count;
  logic [80:0]     held_base;
  logic [80:0]     held_word;
  logic            emit;
  logic            append;
  logic            frame_start;
  logic            padded;
  logic            pad_drop;
  logic [6:0]      pad_left;
  logic [6:0]      pad_open;
  logic [4:0]      word_take;
  logic [17:0]     word_mask;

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

  // symbol code, from bits 61:60 of the first word
  assign return_code = return_word == 2'd0 ? sram_rdata[61:60] : symbol_code;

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
    end else if (!queue0_valid) begin
      queue0_bits <= return_bits;
      queue0_need <= return_need;
      queue0_word <= return_word;
      queue0_code <= return_code;
    end
    if (!queue1_valid || append) begin
      queue1_bits <= return_bits;
      queue1_need <= return_need;
      queue1_word <= return_word;
      queue1_code <= return_code;
    end
  end

  // pack into beats, lowest bit first
  // a word also goes in while a beat leaves, at the count less 64, which is count[5:0]
  // A frame start drops the bits of an open beat, and a padded symbol gives only the
  // bits that complete it, or drops the beat with its padding where it has too few.
  // Code 2 is never stored and counts as data.
  assign emit = held_count[6] && !beat_valid;
  assign append = queue0_valid && (!held_count[6] || emit);
  assign frame_start = append && queue0_word == 2'd0 && queue0_code == 2'd1;
  assign padded = queue0_code == 2'd3;
  assign pad_open = queue0_word == 2'd0 ? 7'd64 - 7'(held_count[5:0]) : pad_left;
  assign pad_drop = append && padded && queue0_word == 2'd3 && pad_open != 7'(word_take);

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

  assign held_base = (frame_start || pad_drop) ? 81'd0 : (emit ? (held >> 64) : held);
  assign held_word = (!append || pad_drop) ? 81'd0
                   : frame_start ? 81'(queue0_bits)
                   : (81'(queue0_bits & word_mask) << held_count[5:0]);

  always_ff @(posedge clk) begin
    if (append && padded) begin
      pad_left <= pad_open - 7'(word_take);
    end
  end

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
      end else begin
        held_count <= held_count - (emit ? 7'd64 : 7'd0) + (append ? 7'(word_take) : 7'd0);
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

endmodule
