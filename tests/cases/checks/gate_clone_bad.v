module guanabana_dpd (core_clk, scan_en, enable, other, d, q);
 input core_clk;
 input scan_en;
 input enable;
 input other;
 input [1:0] d;
 output [1:0] q;
 wire root;
 wire gclk;
 wire \u_gate.u_cell_upper_gclk ;
 wire leaf;
 BUFx4_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(root));
 ICGx1_ASAP7_75t_R \u_gate.u_cell  (.GCLK(gclk), .CLK(root), .ENA(enable), .SE(scan_en));
 ICGx1_ASAP7_75t_R \u_gate.u_cell_upper  (.GCLK(\u_gate.u_cell_upper_gclk ), .CLK(root), .ENA(other), .SE(scan_en));
 BUFx4_ASAP7_75t_L leaf_buffer (.A(\u_gate.u_cell_upper_gclk ), .Y(leaf));
 DFFHQNx1_ASAP7_75t_L low (.CLK(gclk), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L high (.CLK(leaf), .D(d[1]), .QN(q[1]));
endmodule
