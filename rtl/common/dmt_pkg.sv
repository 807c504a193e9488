`ifndef DMT_WIDTH
`define DMT_WIDTH 10
`endif

package dmt_pkg;

  // internal word width of the lane datapath (9 to 12)
  parameter int WIDTH = `DMT_WIDTH;

  // symbol geometry
  localparam int SYMBOL_CYCLES = 18;
  localparam int SLOTS = 12;
  localparam int WORDS_PER_SYMBOL = 4;
  localparam int POINT_BITS = 10;

endpackage
