module guanabana_dpd (core_clk,
    d,
    q,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input d;
 output q;
 input scan_en;
 input scan_in;
 output scan_out;

 wire first_qn;
 wire second_qn;

 SDFHx1_ASAP7_75t_L \u_stage.first_stage$_DFF_P_  (.CLK(core_clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in),
    .QN(first_qn));
 DFFHQNx1_ASAP7_75t_L u_plain (.CLK(core_clk),
    .D(first_qn),
    .QN(second_qn));
 INVx1_ASAP7_75t_L u_out (.A(second_qn),
    .Y(q));
 BUFx2_ASAP7_75t_L u_scan_out (.A(second_qn),
    .Y(scan_out));
 FILLER_ASAP7_75t_L FILLER_0_12 ();
endmodule
