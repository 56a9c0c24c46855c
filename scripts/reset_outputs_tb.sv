`timescale 1ps / 1ps

module reset_outputs_tb;

  localparam time CORE_PERIOD = 709;
  localparam time CAP_PERIOD = 709;
  localparam time CAP_PHASE = 230;
  localparam int SETTLE_CYCLES = 8;   // release through reset_sync, then the first registered outputs
  localparam int RUN_CYCLES = 40;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cap_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // cfg_clk is core_clk divided by two, with rising edges aligned.
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  initial begin
    #CAP_PHASE;
    forever #(CAP_PERIOD / 2) cap_clk = ~cap_clk;
  end

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cap_rst_n = 1'b0;
  logic        play_in_lo_valid = 1'b0;
  logic [23:0] play_in_lo_data = '0;
  logic        play_in_hi_valid = 1'b0;
  logic [23:0] play_in_hi_data = '0;
  logic        cap_in_valid = 1'b0;
  logic [23:0] cap_in_data = '0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b1;
  logic        play_out_lo_valid;
  logic [23:0] play_out_lo_data;
  logic        play_out_hi_valid;
  logic [23:0] play_out_hi_data;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [7:0]  scan_out;

  guanabana_dpd dut (
    .play_in_lo_valid  (play_in_lo_valid),
    .play_in_lo_data   (play_in_lo_data),
    .play_in_hi_valid  (play_in_hi_valid),
    .play_in_hi_data   (play_in_hi_data),
    .play_out_lo_valid (play_out_lo_valid),
    .play_out_lo_data  (play_out_lo_data),
    .play_out_hi_valid (play_out_hi_valid),
    .play_out_hi_data  (play_out_hi_data),
    .cap_clk           (cap_clk),
    .cap_rst_n         (cap_rst_n),
    .cap_in_valid      (cap_in_valid),
    .cap_in_data       (cap_in_data),
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .scan_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .s_axil_awaddr     (12'h000),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'h0),
    .s_axil_wstrb      (4'h0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // TRAFFIC
  // Playback, capture and register reads run through every reset, so each one lands in mid-traffic.
  always @(negedge core_clk) begin
    play_in_lo_valid <= $urandom_range(0, 1);
    play_in_lo_data <= $urandom;
    play_in_hi_valid <= $urandom_range(0, 1);
    play_in_hi_data <= $urandom;
  end

  always @(negedge cap_clk) begin
    cap_in_valid <= $urandom_range(0, 1);
    cap_in_data <= $urandom;
  end

  always @(negedge cfg_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      s_axil_arvalid <= 1'b0;
    end else if (!s_axil_arvalid && $urandom_range(0, 3) == 0) begin
      s_axil_arvalid <= 1'b1;
      s_axil_araddr <= 12'(4 * $urandom_range(0, 15));
    end
  end

  // CHECKS
  // Outputs are sampled on the falling edge of core_clk, half a cycle after they change.
  logic watch_core = 1'b0;
  logic watch_cfg = 1'b0;
  string phase = "start";
  int samples = 0;
  int unknown = 0;

  task automatic expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $display("unknown %s %0t %s %b", name, $time, phase, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (watch_core) begin
      samples++;
      expect_known("play_out_lo_valid", 8'(play_out_lo_valid));
      expect_known("play_out_hi_valid", 8'(play_out_hi_valid));
      expect_known("scan_out", scan_out);
    end
    if (watch_cfg) begin
      samples++;
      expect_known("s_axil_awready", 8'(s_axil_awready));
      expect_known("s_axil_wready", 8'(s_axil_wready));
      expect_known("s_axil_bvalid", 8'(s_axil_bvalid));
      expect_known("s_axil_arready", 8'(s_axil_arready));
      expect_known("s_axil_rvalid", 8'(s_axil_rvalid));
      if (s_axil_bvalid === 1'b1) begin
        expect_known("s_axil_bresp", 8'(s_axil_bresp));
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rresp", 8'(s_axil_rresp));
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pulse_reset(string name);
    phase = name;
    @(negedge core_clk);
    if (name == "core" || name == "all") core_rst_n = 1'b0;
    if (name == "cfg" || name == "all") cfg_rst_n = 1'b0;
    if (name == "cap" || name == "all") cap_rst_n = 1'b0;
    cycles(RUN_CYCLES / 4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cycles(RUN_CYCLES);
  endtask

  // SEQUENCE
  // From an unknown start each reset is released alone, the others still asserted, and only the
  // outputs of released domains are watched. Then each reset is pulsed alone and all together.
  initial begin
    cycles(RUN_CYCLES / 4);
    phase = "core alone from start";
    core_rst_n = 1'b1;
    cycles(SETTLE_CYCLES);
    watch_core = 1'b1;
    cycles(RUN_CYCLES);

    phase = "cfg alone from start";
    cfg_rst_n = 1'b1;
    cycles(SETTLE_CYCLES);
    watch_cfg = 1'b1;
    cycles(RUN_CYCLES);

    phase = "cap alone from start";
    cap_rst_n = 1'b1;
    cycles(2 * RUN_CYCLES);

    pulse_reset("core");
    pulse_reset("cfg");
    pulse_reset("cap");
    pulse_reset("all");

    $display("checked %0d samples, %0d unknown", samples, unknown);
    $display("done");
    $finish;
  end

endmodule
