package dmt_tb_pkg;

  localparam int LANES = 8;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_LANE_BASE = 12'h100;
  localparam logic [11:0] REG_LANE_STRIDE = 12'h020;

  localparam logic [11:0] LANE_CTRL = 12'h000;
  localparam logic [11:0] LANE_CMD = 12'h004;
  localparam logic [11:0] TX_BITLOAD = 12'h008;
  localparam logic [11:0] RX_BITLOAD = 12'h00C;
  localparam logic [11:0] TRAIN = 12'h010;
  localparam logic [11:0] LANE_STATUS = 12'h014;
  localparam logic [11:0] DROPPED = 12'h018;
  localparam logic [11:0] FRAME_ERRORS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h444D_5408;
  localparam logic [31:0] BITLOAD_RESET = 32'h00FF_FFFF;
  localparam logic [31:0] TRAIN_RESET = 32'h0048_2040;

  // LANE_CTRL fields
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_RATE = 32'h2;
  localparam logic [31:0] CTRL_RESET = 32'h4;
  localparam logic [31:0] CTRL_TX_TRAIN = 32'h8;

  // LANE_STATUS fields
  localparam logic [31:0] STATUS_RATE = 32'h01;
  localparam logic [31:0] STATUS_BUSY = 32'h02;
  localparam logic [31:0] STATUS_LOCKED = 32'h04;
  localparam logic [31:0] STATUS_TRAINED = 32'h08;
  localparam logic [31:0] STATUS_READY = 32'h10;
  localparam logic [31:0] STATUS_RX_WAIT = 32'h20;
  localparam logic [31:0] STATUS_RATE_PENDING = 32'h40;
  localparam logic [31:0] STATUS_RATE_ERROR = 32'h80;
  localparam logic [31:0] STATUS_PHY_RATE = 32'h100;
  localparam logic [31:0] STATUS_PHY_RATE_ACK = 32'h200;
  localparam logic [31:0] STATUS_FRAME_LOST = 32'h400;
  localparam logic [31:0] STATUS_FAR_RESTART = 32'h800;
  localparam logic [31:0] STATUS_RX_OVERFLOW = 32'h1000;
  localparam logic [31:0] STATUS_FRAME = 32'h1C00;

  // LANE_CMD fields
  localparam logic [31:0] CMD_RX_RESTART = 32'h1;
  localparam logic [31:0] CMD_CLEAR_ERROR = 32'h2;
  localparam logic [31:0] CMD_CLEAR_FRAME = 32'h4;

  // IRQ_STATUS bits of lane 0's training, rate time-out and frame loss
  localparam int IRQ_TRAINED = 8;
  localparam int IRQ_RATE_TIMEOUT = 16;
  localparam int IRQ_FRAME = 24;

  // loopback channels, none with gain above 1, since random 64-QAM peaks
  // reach 121 and a clipped sample can flip decisions
  localparam logic [2:0] CHANNEL_PLAIN = 3'd0;
  localparam logic [2:0] CHANNEL_INVERT = 3'd1;
  localparam logic [2:0] CHANNEL_DOWN = 3'd2;
  localparam logic [2:0] CHANNEL_INVERT_DOWN = 3'd3;

  // (4 s[n] + 2 s[n-1] - s[n-2]) / 8, rounded half up as the model's channel
  // rounds, with bin 14 about 12 dB down
  localparam logic [2:0] CHANNEL_DISPERSIVE = 3'd4;

  // length of the loopback's delay line, and the longest channel delay that
  // a lane must bring up and switch rates over, both in samples
  localparam int DELAY_SAMPLES = 256;
  localparam int LONGEST_DELAY_SAMPLES = 100;

  localparam int SYMBOL_CYCLES = 18;
  localparam int SYMBOL_SAMPLES = 36;

  // symbol codes on bin 14, as the step of its marker phase
  localparam int CODE_DATA = 0;
  localparam int CODE_FRAME = 1;
  localparam int CODE_TRAINING = 2;
  localparam int CODE_PADDED = 3;
  localparam int FRAME_SYMBOLS = 32;

  // the restart mark that a mapper sends after reset: padded, data, data,
  // padded, data
  localparam int MARK_SYMBOLS = 5;

  function automatic int mark_code(int index);
    return (index == 0 || index == 3) ? CODE_PADDED : CODE_DATA;
  endfunction

  // frame check: frame errors of one fault, stored symbols beyond tx_train
  // decided before a far end's reset is detected, and lane cycles from a
  // symbol's start at the DAC to its store in loopback
  localparam int FAULT_ERRORS = 2;
  localparam int DETECT_SYMBOLS = 129;
  localparam int STORE_CYCLES = 139;

  // fab_clk cycles of the mapper's idle count and of the rate time-out
  localparam int IDLE_CYCLES = 64;
  localparam int RATE_TIMEOUT_CYCLES = 1024;

  // fab_clk cycles from a lane's run bit to the release of its reset
  localparam int RELEASE_CYCLES = 16;

  function automatic logic [11:0] lane_reg(int lane, logic [11:0] offset);
    return REG_LANE_BASE + REG_LANE_STRIDE * lane[11:0] + offset;
  endfunction

  function automatic logic [31:0] train_word(int tx_train, int rx_train, int guard, int mu_shift);
    return {8'h00, mu_shift[3:0], guard[3:0], rx_train[7:0], tx_train[7:0]};
  endfunction

  // payload bits of one symbol under a bit loading
  function automatic int payload_bits(logic [23:0] bitload);
    int bits;
    bits = 0;
    for (int slot = 0; slot < 12; slot++) begin
      bits += 2 * int'(bitload[2*slot +: 2]);
    end
    return bits;
  endfunction

  // padded symbols that flush a transfer of the given beats, from an empty gearbox
  function automatic int padded_symbols(longint beats, int bits);
    longint held;
    held = (64 * beats) % bits;
    if (held == 0) begin
      return 0;
    end
    return (held <= 64) ? 1 : 2;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // payload of beat number index of a lane's transmit stream
  function automatic logic [63:0] beat_value(int seed, int lane, longint index);
    return mix64({seed[15:0], lane[7:0], index[39:0]});
  endfunction

  function automatic logic [7:0] saturate8(int value);
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  function automatic logic [7:0] channel_sample(logic [2:0] channel, logic [7:0] sample);
    int value;
    value = int'($signed(sample));
    case (channel)
      CHANNEL_INVERT: return saturate8(-value);
      CHANNEL_DOWN: return saturate8((3 * value) >>> 2);
      CHANNEL_INVERT_DOWN: return saturate8((-7 * value) >>> 3);
      default: return sample;
    endcase
  endfunction

  function automatic logic [7:0] dispersed_sample(logic [7:0] newest, logic [7:0] middle, logic [7:0] oldest);
    int total;
    total = 4 * int'($signed(newest)) + 2 * int'($signed(middle)) - int'($signed(oldest));
    return saturate8((total + 4) >>> 3);
  endfunction

endpackage
