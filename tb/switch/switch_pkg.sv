package switch_pkg;

  localparam int LANES = 8;

  // clock phases
  localparam int MIN_PHASE_PS = 444;
  localparam int PERIOD_TOLERANCE_PS = 2;
  localparam int WINDOW_EDGES = 32;
  localparam int NO_PHASE = 32'h7FFF_FFFF;

  // events that a phase is counted under
  localparam int KINDS = 5;
  localparam logic [2:0] KIND_ENABLE = 3'd0;
  localparam logic [2:0] KIND_SWITCH = 3'd1;
  localparam logic [2:0] KIND_PHY_RESET = 3'd2;
  localparam logic [2:0] KIND_TEST_MODE = 3'd3;
  localparam logic [2:0] KIND_STEADY = 3'd4;

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      KIND_ENABLE: return "enable";
      KIND_SWITCH: return "switch";
      KIND_PHY_RESET: return "phy reset";
      KIND_TEST_MODE: return "test mode";
      default: return "steady";
    endcase
  endfunction

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_BASE = 12'h100;
  localparam logic [11:0] REG_LANE_STRIDE = 12'h020;
  localparam logic [11:0] LANE_CTRL = 12'h000;
  localparam logic [11:0] TRAIN = 12'h010;
  localparam logic [11:0] LANE_STATUS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h444D_5408;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_RATE = 32'h2;

  localparam logic [31:0] STATUS_RATE = 32'h01;
  localparam logic [31:0] STATUS_BUSY = 32'h02;
  localparam logic [31:0] STATUS_TRAINED = 32'h08;
  localparam logic [31:0] STATUS_READY = 32'h10;

  // every slot at 64-QAM, the reset bit loading
  localparam int SYMBOL_BITS = 72;
  localparam int MAX_SLIP_SYMBOLS = 4;

  function automatic logic [31:0] train_word(int tx_train, int rx_train, int guard, int mu_shift);
    return {8'h00, 4'(mu_shift), 4'(guard), 8'(rx_train), 8'(tx_train)};
  endfunction

  function automatic logic [11:0] lane_reg(int lane, logic [11:0] offset);
    return REG_LANE_BASE + REG_LANE_STRIDE * lane[11:0] + offset;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // payload of beat number index of one lane's stream in one epoch
  function automatic logic [63:0] beat_value(int seed, int epoch, int lane, longint index);
    return mix64({seed[11:0], epoch[11:0], lane[3:0], index[35:0]});
  endfunction

endpackage
