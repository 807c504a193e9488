module spreader
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    slots_ready,
  input  logic signed [WIDTH-1:0] slot_re [SLOTS],
  input  logic signed [WIDTH-1:0] slot_im [SLOTS],
  input  logic [1:0]              marker_phase,
  output logic signed [WIDTH-1:0] bin_re [2:13],
  output logic signed [WIDTH-1:0] bin_im [2:13],
  output logic [1:0]              bin14_phase,
  output logic                    map_start
);

  localparam logic [1:0] SOURCE_SLOTS = 2'd0;
  localparam logic [1:0] SOURCE_ODD = 2'd1;
  localparam logic [1:0] SOURCE_EVEN = 2'd2;
  localparam logic [1:0] SOURCE_ROTOR = 2'd3;

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [WIDTH+11:0] value);
    logic signed [WIDTH+11:0] scaled;
    scaled = value >>> 9;
    if (scaled > (2 ** (WIDTH - 1)) - 1) begin
      return (WIDTH)'((2 ** (WIDTH - 1)) - 1);
    end
    if (scaled < -(2 ** (WIDTH - 1))) begin
      return (WIDTH)'(-(2 ** (WIDTH - 1)));
    end
    return scaled[WIDTH-1:0];
  endfunction

  logic [4:0]              cycle;
  logic [4:0]              cycle_next;
  logic                    next_bin;
  logic                    next_rotor;
  logic [1:0]              next_source;
  logic [1:0]              next_tone;
  logic [1:0]              held_marker;
  logic signed [WIDTH:0]   even_re [4];
  logic signed [WIDTH:0]   even_im [4];
  logic signed [WIDTH:0]   first_re;
  logic signed [WIDTH:0]   first_im;
  logic signed [WIDTH:0]   turned_re;
  logic signed [WIDTH:0]   turned_im;
  logic signed [WIDTH:0]   rotor_re [2];
  logic signed [WIDTH:0]   rotor_im [2];
  logic signed [WIDTH+1:0] rotated_re [2];
  logic signed [WIDTH+1:0] rotated_im [2];
  logic                    select_bin;
  logic                    select_rotor;
  logic                    select_third;
  logic [1:0]              select_source;
  logic [1:0]              select_tone;
  logic signed [WIDTH+1:0] operand_re [4];
  logic signed [WIDTH+1:0] operand_im [4];
  logic                    half_bin;
  logic                    half_rotor;
  logic                    half_third;
  logic [1:0]              half_source;
  logic [1:0]              half_tone;
  logic signed [WIDTH+2:0] half_a_re;
  logic signed [WIDTH+2:0] half_a_im;
  logic signed [WIDTH+2:0] half_b_re;
  logic signed [WIDTH+2:0] half_b_im;
  logic                    tone_bin;
  logic                    tone_rotor;
  logic                    tone_third;
  logic [1:0]              tone_source;
  logic [1:0]              tone_index;
  logic signed [WIDTH+3:0] tone_re;
  logic signed [WIDTH+3:0] tone_im;
  logic [3:0]              bin_index;
  logic                    times5_bin;
  logic                    times5_rotor;
  logic                    times5_third;
  logic                    times5_plain;
  logic [3:0]              times5_index;
  logic signed [WIDTH+6:0] times5_re;
  logic signed [WIDTH+6:0] times5_im;
  logic signed [WIDTH+3:0] times5_input_re;
  logic signed [WIDTH+3:0] times5_input_im;
  logic                    times45_bin;
  logic                    times45_rotor;
  logic                    times45_third;
  logic                    times45_plain;
  logic [3:0]              times45_index;
  logic signed [WIDTH+9:0] times45_re;
  logic signed [WIDTH+9:0] times45_im;
  logic signed [WIDTH+3:0] times45_input_re;
  logic signed [WIDTH+3:0] times45_input_im;
  logic                    product_bin;
  logic                    product_rotor;
  logic                    product_third;
  logic [3:0]              product_index;
  logic signed [WIDTH+11:0] product_re;
  logic signed [WIDTH+11:0] product_im;

  // engine schedule
  always_comb begin
    if (slots_ready) begin
      cycle_next = 5'd1;
    end else if (cycle == 5'd0 || cycle == 5'd17) begin
      cycle_next = 5'd0;
    end else begin
      cycle_next = cycle + 5'd1;
    end
  end

  // Each bin is written five cycles after its slot, while herm_map is still
  // reading the previous symbol's bins (pair k in cycle k - 3). The slot order
  // puts every write after the last read of the old bin and before the first
  // read of the new one, with one cycle to spare either way.
  always_comb begin
    next_bin = 1'b1;
    next_rotor = 1'b0;
    next_source = SOURCE_SLOTS;
    next_tone = 2'd0;
    case (cycle_next)
      5'd1: begin
        next_bin = 1'b0;
        next_rotor = 1'b1;
        next_source = SOURCE_ROTOR;
        next_tone = 2'd1;
      end
      5'd2: begin
        next_bin = 1'b0;
        next_rotor = 1'b1;
        next_source = SOURCE_ROTOR;
        next_tone = 2'd3;
      end
      5'd4:    next_tone = 2'd3;
      5'd5:    next_tone = 2'd2;
      5'd6:    next_tone = 2'd1;
      5'd7:    next_tone = 2'd0;
      5'd8: begin
        next_source = SOURCE_ODD;
        next_tone = 2'd0;
      end
      5'd9: begin
        next_source = SOURCE_ODD;
        next_tone = 2'd1;
      end
      5'd10: begin
        next_source = SOURCE_ODD;
        next_tone = 2'd2;
      end
      5'd11: begin
        next_source = SOURCE_ODD;
        next_tone = 2'd3;
      end
      5'd12: begin
        next_source = SOURCE_EVEN;
        next_tone = 2'd3;
      end
      5'd13: begin
        next_source = SOURCE_EVEN;
        next_tone = 2'd2;
      end
      5'd14: begin
        next_source = SOURCE_EVEN;
        next_tone = 2'd0;
      end
      5'd15: begin
        next_source = SOURCE_EVEN;
        next_tone = 2'd1;
      end
      default: next_bin = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      select_bin <= 1'b0;
      select_rotor <= 1'b0;
      map_start <= 1'b0;
    end else begin
      cycle <= cycle_next;
      select_bin <= next_bin;
      select_rotor <= next_rotor;
      map_start <= (cycle_next == 5'd14);
    end
  end

  always_ff @(posedge clk) begin
    select_third <= (cycle_next == 5'd2);
    select_source <= next_source;
    select_tone <= next_tone;
  end

  // first step of the 8-point DFT
  always_ff @(posedge clk) begin
    if (slots_ready) begin
      for (int n = 0; n < 4; n++) begin
        even_re[n] <= slot_re[4+n] + slot_re[8+n];
        even_im[n] <= slot_im[4+n] + slot_im[8+n];
      end
      first_re <= slot_re[4] - slot_re[8];
      first_im <= slot_im[4] - slot_im[8];
      turned_re <= slot_im[6] - slot_im[10];
      turned_im <= slot_re[10] - slot_re[6];
      rotor_re[0] <= slot_re[5] - slot_re[9];
      rotor_im[0] <= slot_im[5] - slot_im[9];
      rotor_re[1] <= slot_re[11] - slot_re[7];
      rotor_im[1] <= slot_im[11] - slot_im[7];
      held_marker <= marker_phase;
    end
  end

  // tone operands. A rotor slot passes (b, b, 0, 0) as tone 1 or 3, so the
  // two DFT steps form b1 (1 - j) and -b3 (1 + j) for t1 and t3.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      case (select_source)
        SOURCE_ROTOR: begin
          if (n < 2) begin
            operand_re[n] = (WIDTH + 2)'(rotor_re[select_third]);
            operand_im[n] = (WIDTH + 2)'(rotor_im[select_third]);
          end else begin
            operand_re[n] = '0;
            operand_im[n] = '0;
          end
        end
        SOURCE_ODD: begin
          if (n == 0) begin
            operand_re[n] = (WIDTH + 2)'(first_re);
            operand_im[n] = (WIDTH + 2)'(first_im);
          end else if (n == 2) begin
            operand_re[n] = (WIDTH + 2)'(turned_re);
            operand_im[n] = (WIDTH + 2)'(turned_im);
          end else begin
            operand_re[n] = rotated_re[n/2];
            operand_im[n] = rotated_im[n/2];
          end
        end
        SOURCE_EVEN: begin
          operand_re[n] = (WIDTH + 2)'(even_re[n]);
          operand_im[n] = (WIDTH + 2)'(even_im[n]);
        end
        default: begin
          operand_re[n] = (WIDTH + 2)'(slot_re[n]);
          operand_im[n] = (WIDTH + 2)'(slot_im[n]);
        end
      endcase
    end
  end

  // first radix-2 step, v0 +- v2 and v1 +- v3
  always_ff @(posedge clk) begin
    if (select_tone[0]) begin
      half_a_re <= operand_re[0] - operand_re[2];
      half_a_im <= operand_im[0] - operand_im[2];
      half_b_re <= operand_re[1] - operand_re[3];
      half_b_im <= operand_im[1] - operand_im[3];
    end else begin
      half_a_re <= operand_re[0] + operand_re[2];
      half_a_im <= operand_im[0] + operand_im[2];
      half_b_re <= operand_re[1] + operand_re[3];
      half_b_im <= operand_im[1] + operand_im[3];
    end
    half_source <= select_source;
    half_tone <= select_tone;
    half_third <= select_third;
  end

  // second step, A + (-j)**k B
  always_ff @(posedge clk) begin
    case (half_tone)
      2'd0: begin
        tone_re <= half_a_re + half_b_re;
        tone_im <= half_a_im + half_b_im;
      end
      2'd1: begin
        tone_re <= half_a_re + half_b_im;
        tone_im <= half_a_im - half_b_re;
      end
      2'd2: begin
        tone_re <= half_a_re - half_b_re;
        tone_im <= half_a_im - half_b_im;
      end
      default: begin
        tone_re <= half_a_re - half_b_im;
        tone_im <= half_a_im + half_b_re;
      end
    endcase
    tone_source <= half_source;
    tone_index <= half_tone;
    tone_third <= half_third;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_bin <= 1'b0;
      half_rotor <= 1'b0;
      tone_bin <= 1'b0;
      tone_rotor <= 1'b0;
    end else begin
      half_bin <= select_bin;
      half_rotor <= select_rotor;
      tone_bin <= half_bin;
      tone_rotor <= half_rotor;
    end
  end

  // bin of the tone: 2 + k, 7 + 2k or 6 + 2k
  always_comb begin
    case (tone_source)
      SOURCE_ODD:  bin_index = 4'd7 + {1'b0, tone_index, 1'b0};
      SOURCE_EVEN: bin_index = 4'd6 + {1'b0, tone_index, 1'b0};
      default:     bin_index = 4'd2 + {2'b00, tone_index};
    endcase
  end

  // times 181 as ((5 x) 9) 4 + x, with the rounding term added in the second
  // step. Subband 0 takes 256 x instead, which turns rnd(., 9) into rnd(., 1).
  always_ff @(posedge clk) begin
    times5_re <= tone_re + (tone_re <<< 2);
    times5_im <= tone_im + (tone_im <<< 2);
    times5_input_re <= tone_re;
    times5_input_im <= tone_im;
    times5_third <= tone_third;
    times5_plain <= (tone_source == SOURCE_SLOTS);
    times5_index <= bin_index;
  end

  always_ff @(posedge clk) begin
    if (times5_rotor) begin
      times45_re <= times5_re + (times5_re <<< 3) + 32;
      times45_im <= times5_im + (times5_im <<< 3) + 32;
    end else begin
      times45_re <= times5_re + (times5_re <<< 3) + 64;
      times45_im <= times5_im + (times5_im <<< 3) + 64;
    end
    times45_input_re <= times5_input_re;
    times45_input_im <= times5_input_im;
    times45_third <= times5_third;
    times45_plain <= times5_plain;
    times45_index <= times5_index;
  end

  always_ff @(posedge clk) begin
    if (times45_plain) begin
      product_re <= ((WIDTH + 12)'(times45_input_re) <<< 8) + 256;
      product_im <= ((WIDTH + 12)'(times45_input_im) <<< 8) + 256;
    end else begin
      product_re <= ((WIDTH + 12)'(times45_re) <<< 2) + times45_input_re;
      product_im <= ((WIDTH + 12)'(times45_im) <<< 2) + times45_input_im;
    end
    product_third <= times45_third;
    product_index <= times45_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      times5_bin <= 1'b0;
      times5_rotor <= 1'b0;
      times45_bin <= 1'b0;
      times45_rotor <= 1'b0;
      product_bin <= 1'b0;
      product_rotor <= 1'b0;
    end else begin
      times5_bin <= tone_bin;
      times5_rotor <= tone_rotor;
      times45_bin <= times5_bin;
      times45_rotor <= times5_rotor;
      product_bin <= times45_bin;
      product_rotor <= times45_rotor;
    end
  end

  // write back
  always_ff @(posedge clk) begin
    if (product_rotor) begin
      rotated_re[product_third] <= (WIDTH + 2)'(product_re >>> 8);
      rotated_im[product_third] <= (WIDTH + 2)'(product_im >>> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (product_bin) begin
      bin_re[product_index] <= saturate(product_re);
      bin_im[product_index] <= saturate(product_im);
      if (product_index == 4'd2) begin
        bin14_phase <= held_marker;
      end
    end
  end

endmodule
