// Input properties that the trainer and the engine give the transform engine and the correlator.
module engine_inputs (
  input logic clk,
  input logic rst,
  input logic run,
  input logic in_valid
);

  assume property (@(posedge clk) !rst && in_valid -> run);

endmodule

module correlator_inputs (
  input logic clk,
  input logic rst,
  input logic run,
  input logic engine_valid
);

  assume property (@(posedge clk) !rst && engine_valid -> run);

endmodule

bind transform_engine engine_inputs u_engine_inputs (.*);
bind bin_correlator correlator_inputs u_correlator_inputs (.*);
