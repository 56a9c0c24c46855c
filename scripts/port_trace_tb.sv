// The design's testbench with a trace of every output port.
module port_trace_tb;

  guanabana_dpd_tb bench ();

  bind guanabana_dpd port_trace u_port_trace (.*);

endmodule
