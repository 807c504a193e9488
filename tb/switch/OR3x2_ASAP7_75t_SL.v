module OR3x2_ASAP7_75t_SL (
  input  A,
  input  B,
  input  C,
  output Y
);

  assign Y = A | B | C;

endmodule
