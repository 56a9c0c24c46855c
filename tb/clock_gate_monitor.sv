module clock_gate_monitor (
  input logic gated_clock
);

  int gate = -1;

  initial gate = guanabana_dpd_gate_tb.attach($sformatf("%m"));

  always @(posedge gated_clock) begin
    if (gate >= 0) guanabana_dpd_gate_tb.edges[gate]++;
  end

endmodule
