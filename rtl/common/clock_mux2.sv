module clock_mux2 (
  input  logic a,
  input  logic b,
  input  logic select,
  output logic y
);

  // static test mux: select is held by case analysis in every mode
  assign y = select ? b : a;

endmodule
