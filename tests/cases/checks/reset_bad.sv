// Stand-in for guanabana_dpd whose read-address ready register has no reset.
module guanabana_dpd (
  input  logic        play_in_lo_valid,
  input  logic [23:0] play_in_lo_data,
  input  logic        play_in_hi_valid,
  input  logic [23:0] play_in_hi_data,
  output logic        play_out_lo_valid,
  output logic [23:0] play_out_lo_data,
  output logic        play_out_hi_valid,
  output logic [23:0] play_out_hi_data,
  input  logic        cap_clk,
  input  logic        cap_rst_n,
  input  logic        cap_in_valid,
  input  logic [23:0] cap_in_data,
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CORE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      play_out_lo_valid <= 1'b0;
      play_out_hi_valid <= 1'b0;
    end else begin
      play_out_lo_valid <= play_in_lo_valid;
      play_out_hi_valid <= play_in_hi_valid;
    end
  end

  assign play_out_lo_data = '0;
  assign play_out_hi_data = '0;
  assign scan_out = '0;

  // REGISTER PORT
  always_ff @(posedge cfg_clk) begin
    s_axil_arready <= ~s_axil_arready;
  end

  assign s_axil_awready = cfg_rst_n;
  assign s_axil_wready = cfg_rst_n;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rvalid = 1'b0;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = '0;

endmodule
