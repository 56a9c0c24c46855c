// Selects the scan clock in front of a functional clock tree.
module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,  // static in each mode
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_functional;

endmodule
