module guanabana_dpd (core_clk, scan_clk, scan_mode, scan_en, core_rst_n, scan_out);
 input core_clk;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input core_rst_n;
 output [1:0] scan_out;

 wire clock;
 wire clock_root;
 wire engine_clock;
 wire engine_leaf;
 wire update_clock;
 wire spare_clock;

 OA222x2_ASAP7_75t_L u_core_clock_mux (.A1(core_clk), .A2(scan_mode), .B1(scan_clk), .B2(core_clk), .C1(scan_clk), .C2(scan_mode), .Y(clock));
 BUFx12_ASAP7_75t_L clock_root_buffer (.A(clock), .Y(clock_root));
 ICGx3_ASAP7_75t_L \u_engine.u_clock_gate.u_cell  (.CLK(clock_root), .ENA(core_rst_n), .SE(scan_en), .GCLK(engine_clock));
 BUFx4_ASAP7_75t_L engine_leaf_buffer (.A(engine_clock), .Y(engine_leaf));
 SDFHx1_ASAP7_75t_L \u_engine.gated_flop  (.CLK(engine_leaf), .D(core_rst_n), .SE(scan_en), .SI(core_rst_n), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_engine.stray_flop  (.CLK(clock_root), .D(core_rst_n), .SE(scan_en), .SI(core_rst_n), .QN(scan_out[1]));
 ICGx3_ASAP7_75t_L \u_update.u_clock_gate.u_cell  (.CLK(clock_root), .ENA(core_rst_n), .SE(scan_en), .GCLK(update_clock));
 SDFHx1_ASAP7_75t_L \u_update.gated_flop  (.CLK(update_clock), .D(core_rst_n), .SE(scan_en), .SI(core_rst_n), .QN());
 ICGx3_ASAP7_75t_L \u_capture.u_clock_gate.u_cell  (.CLK(clock_root), .ENA(core_rst_n), .SE(scan_en), .GCLK(spare_clock));
endmodule
