`timescale 1ps / 1ps

module scan_shift_tb;

  localparam time SCAN_PERIOD = 5000;
  localparam int SETTLE_CYCLES = 4;   // clock gate latches open while scan_clk is low

  int shift_cycles = 2000;

  // DESIGN
  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Functional clocks are held low, so every clock_mux passes scan_clk alone. Resets stay released.
  guanabana_dpd dut (
    .core_clk   (1'b0),
    .cfg_clk    (1'b0),
    .cap_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .cap_rst_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // Each line gives the bits that the rising edge takes at scan_in, and scan_out after that edge.
  initial begin
    void'($value$plusargs("cycles=%d", shift_cycles));
    repeat (SETTLE_CYCLES) #SCAN_PERIOD;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = 8'($urandom);
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("done");
    $finish;
  end

endmodule
