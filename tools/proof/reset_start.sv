// Reset held from the start of the proof to the first edge of its clock.
module reset_start (
  input logic clk,
  input logic rst
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

endmodule

bind precorrection_filter reset_start u_reset_start (.clk(clk), .rst(rst));
bind coefficient_bank reset_start u_reset_start (.clk(clk), .rst(rst));
bind capture_fifo reset_start u_reset_start (.clk(clk), .rst(rst));
bind capture_fifo reset_start u_cap_reset_start (.clk(cap_clk), .rst(cap_rst));
bind cfg_core_bridge reset_start u_reset_start (.clk(clk), .rst(rst));
bind cfg_core_bridge reset_start u_cfg_reset_start (.clk(cfg_clk), .rst(cfg_rst));
bind axil_registers reset_start u_reset_start (.clk(clk), .rst(rst));
bind training_control reset_start u_reset_start (.clk(clk), .rst(rst));
bind transform_engine reset_start u_reset_start (.clk(clk), .rst(rst));
bind bin_correlator reset_start u_reset_start (.clk(clk), .rst(rst));
bind coefficient_update reset_start u_reset_start (.clk(clk), .rst(rst));
bind record_capture reset_start u_reset_start (.clk(clk), .rst(rst));
