// Single-port 256 x 32 record memory with its clock gated by its own access.
module record_ram (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  // The macro view charges every clock edge whether or not ce_in is set, so
  // the clock stops on every cycle without an access.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // CHECKS
  clock_gate_covers_access: assert property (@(posedge clk) enable |-> u_clock_gate.enable);

endmodule
