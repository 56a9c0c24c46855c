// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // The only asynchronous reset of the design. No scan flip-flop of the library has one, so these two stay off the chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign rst = second_stage;

endmodule
