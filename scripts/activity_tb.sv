`timescale 1ns / 1ps
module activity_tb;

  guanabana_dpd_tb bench ();

  int    first_edge;
  int    last_edge;
  string dump_file;
  real   start_ns;

  // WINDOW
  // The dump opens at the falling edge before the first cycle and closes at the
  // falling edge of the last, so that it holds whole cycles. Only the top level of
  // the block is dumped, because the inner nets of the cell models mean nothing to
  // the timer and would make the dump six times larger.
  initial begin
    if (!$value$plusargs("first_edge=%d", first_edge) || !$value$plusargs("last_edge=%d", last_edge) ||
        !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "activity window: +first_edge, +last_edge and +dump are required");
    if (last_edge < first_edge)
      $fatal(1, "activity window: last edge %0d before first edge %0d", last_edge, first_edge);

    @(negedge bench.core_clk iff bench.core_edge == first_edge - 1);
    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);

    @(negedge bench.core_clk iff bench.core_edge == last_edge);
    $dumpall;
    if (bench.failures + bench.u_axi.failures + bench.u_axi_check.failures + bench.u_filter_check.failures +
        bench.u_capture.failures != 0)
      $fatal(1, "activity window: the testbench failed inside the window");
    $display("WINDOW %s core cycles %0d to %0d: %0d cycles, %0.0f ps", bench.test_name, first_edge, last_edge,
             last_edge - first_edge + 1, 1000.0 * ($realtime - start_ns));
    $finish;
  end

endmodule
