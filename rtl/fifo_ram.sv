// Two-clock 32 x 46 storage of the capture FIFO with a clock gate on each port.
module fifo_ram (
  input  logic        scan_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  // PORT CLOCK GATES
  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_write_clk)
  );

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_read_clk)
  );

  fakeregfile_32x46 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (gated_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // CHECKS
  write_gate_covers_access: assert property (@(posedge write_clk) write_enable |-> u_write_gate.enable);
  read_gate_covers_access: assert property (@(posedge read_clk) read_enable |-> u_read_gate.enable);

endmodule
