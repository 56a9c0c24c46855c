// Trace of every output port of guanabana_dpd at the rising edges of its clocks.
module port_trace (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        scan_clk,
  input logic        play_out_lo_valid,
  input logic [23:0] play_out_lo_data,
  input logic        play_out_hi_valid,
  input logic [23:0] play_out_hi_data,
  input logic        s_axil_awready,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic [7:0]  scan_out
);

  int    trace;
  string trace_file;

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_file))
      $fatal(1, "port trace: +port_trace=FILE is required");
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "port trace: cannot open %s", trace_file);
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

  // Each line is the value that the port holds just before the edge, as a
  // register behind it would take it.
  task automatic put(input string clock, input int cycle, input string port, input string value);
    $fwrite(trace, "%s %0d %s %s\n", clock, cycle, port, value);
  endtask

  task automatic put_east(input string clock, input int cycle);
    put(clock, cycle, "play_out_lo_valid", $sformatf("%h", $sampled(play_out_lo_valid)));
    put(clock, cycle, "play_out_lo_data", $sformatf("%h", $sampled(play_out_lo_data)));
    put(clock, cycle, "play_out_hi_valid", $sformatf("%h", $sampled(play_out_hi_valid)));
    put(clock, cycle, "play_out_hi_data", $sformatf("%h", $sampled(play_out_hi_data)));
    put(clock, cycle, "scan_out", $sformatf("%h", $sampled(scan_out)));
  endtask

  // The read address of every AR handshake goes in too, so that a read data
  // difference can be tied to its register.
  task automatic put_register_port(input string clock, input int cycle);
    put(clock, cycle, "s_axil_awready", $sformatf("%h", $sampled(s_axil_awready)));
    put(clock, cycle, "s_axil_wready", $sformatf("%h", $sampled(s_axil_wready)));
    put(clock, cycle, "s_axil_bresp", $sformatf("%h", $sampled(s_axil_bresp)));
    put(clock, cycle, "s_axil_bvalid", $sformatf("%h", $sampled(s_axil_bvalid)));
    put(clock, cycle, "s_axil_arready", $sformatf("%h", $sampled(s_axil_arready)));
    put(clock, cycle, "s_axil_rdata", $sformatf("%h", $sampled(s_axil_rdata)));
    put(clock, cycle, "s_axil_rresp", $sformatf("%h", $sampled(s_axil_rresp)));
    put(clock, cycle, "s_axil_rvalid", $sformatf("%h", $sampled(s_axil_rvalid)));
    if ($sampled(s_axil_arvalid) === 1'b1 && $sampled(s_axil_arready) === 1'b1)
      put(clock, cycle, "read_address", $sformatf("%h", $sampled(s_axil_araddr)));
  endtask

  // EDGES
  // core_clk and cfg_clk rise in the same time step, and one process takes
  // both, core first, so that the order of lines does not depend on the
  // simulator's order of processes. In scan mode both stand still and every
  // port is taken at scan_clk.
  int   core_cycle = 0;
  int   cfg_cycle = 0;
  int   scan_cycle = 0;
  logic core_last;
  logic cfg_last;
  logic scan_last;

  always @(core_clk or cfg_clk or scan_clk) begin
    if (trace != 0) begin
      if (core_clk === 1'b1 && core_last !== 1'b1) begin
        core_cycle++;
        put_east("core", core_cycle);
      end
      if (cfg_clk === 1'b1 && cfg_last !== 1'b1) begin
        cfg_cycle++;
        put_register_port("cfg", cfg_cycle);
      end
      if (scan_clk === 1'b1 && scan_last !== 1'b1) begin
        scan_cycle++;
        put_east("scan", scan_cycle);
        put_register_port("scan", scan_cycle);
      end
    end
    core_last = core_clk;
    cfg_last = cfg_clk;
    scan_last = scan_clk;
  end

endmodule
