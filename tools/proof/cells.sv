// Functions of the kit cells that the RTL instantiates, for the proof.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_while_low;

  always_latch begin
    if (!CLK) begin
      open_while_low = ENA || SE;
    end
  end

  assign GCLK = CLK && open_while_low;

endmodule

module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
