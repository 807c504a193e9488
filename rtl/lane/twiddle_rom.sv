module twiddle_rom
  import dmt_pkg::*;
(
  input  logic [4:0]            index,
  output logic signed [WIDTH:0] cos_part,
  output logic signed [WIDTH:0] sin_part
);

  // cos(pi i / 16) with 30 fractional bits. Rounded to WIDTH-1 fractional
  // bits these give round(cos * 2**(WIDTH-1)) exactly for WIDTH 9 to 12,
  // since none of them lies near a half step.
  function automatic int quarter_wave(input logic [3:0] i);
    case (i)
      4'd0:    return 1073741824;
      4'd1:    return 1053110176;
      4'd2:    return 992008094;
      4'd3:    return 892783698;
      4'd4:    return 759250125;
      4'd5:    return 596538995;
      4'd6:    return 410903207;
      4'd7:    return 209476638;
      default: return 0;
    endcase
  endfunction

  function automatic logic signed [WIDTH:0] magnitude(input logic [3:0] i);
    longint unsigned wide;
    wide = (longint'(quarter_wave(i)) + (64'd1 << (30 - WIDTH))) >> (31 - WIDTH);
    return (WIDTH + 1)'(wide);
  endfunction

  logic [3:0]            step;
  logic signed [WIDTH:0] half_cos;
  logic signed [WIDTH:0] half_sin;

  // angle pi step / 16 of the upper half circle, the lower half by negation
  assign step = index[3:0];
  assign half_cos = (step <= 4'd8) ? magnitude(step) : -magnitude(4'd0 - step);
  assign half_sin = (step <= 4'd8) ? magnitude(4'd8 - step) : magnitude(step - 4'd8);
  assign cos_part = index[4] ? -half_cos : half_cos;
  assign sin_part = index[4] ? -half_sin : half_sin;

endmodule
