module guanabana_dpd_gate_tb;
  import guanabana_dpd_tb_pkg::*;

  // GATES
  localparam int ENGINE     = 0;
  localparam int CORRELATOR = 1;
  localparam int UPDATE     = 2;
  localparam int CAPTURE    = 3;
  localparam int ACTIVE_SET = 4;
  localparam int SHADOW_SET = 5;
  localparam int REGISTERS  = 6;
  localparam int GATES      = 7;

  // Each kit clock gate is found by its instance name, which survives flattening.
  localparam string PLACES [GATES] = '{"u_engine.u_clock_gate", "u_correlator.u_clock_gate", "u_update.u_clock_gate",
                                       "u_capture.u_clock_gate", "u_active_gate", "u_shadow_gate", "u_register_gate"};
  localparam string NAMES [GATES] = '{"transform engine", "correlator", "update", "record capture", "active set",
                                      "shadow set", "register file"};

  // Drain in core cycles after the register port has seen the trainer disabled. CTRL.enable falls at the next
  // cfg_clk edge and the sequencer aborts at the core edge after that, 3 cycles at most. The frame in progress then
  // runs out with up to 63 more reads, 3 cycles from read to engine input and 79 of engine latency. The correlator
  // adds its 5-stage accumulate and the update its 4-cycle write. The capture cancel, the restore and the last swap
  // take one edge after the abort.
  localparam int STOP = 3;
  localparam int FRAME_DRAIN = 63 + 3 + 79;
  localparam int DRAIN [GATES] = '{STOP + FRAME_DRAIN, STOP + FRAME_DRAIN + 5, STOP + FRAME_DRAIN + 4, STOP + 1,
                                   STOP + 1, STOP + 1, 0};

  // A reset releases through two synchronizer stages, and every gate is open until it has.
  localparam int SETTLE = 3;

  guanabana_dpd_tb bench ();

  initial bench.with_test_enable = 1'b1;

  bind ICGx1_ASAP7_75t_R clock_gate_monitor u_monitor (.gated_clock(GCLK));

  // MONITORS
  int edges [GATES] = '{default: 0};
  int seen [GATES] = '{default: 0};
  int idle_cycles [GATES] = '{default: 0};
  int monitors [GATES] = '{default: 0};
  string strangers [$];

  // PORT STATE
  bit trainer_enabled = 1'b0;
  bit muted = 1'b0;
  bit swap_open = 1'b0;
  bit shadow_open = 1'b0;
  bit register_write = 1'b0;
  int core_settled = 0;
  int cfg_settled = 0;
  bit started = 1'b0;
  bit test_enabled = 1'b0;

  function automatic int attach(input string path);
    for (int gate = 0; gate < GATES; gate++) begin
      for (int at = 0; at + PLACES[gate].len() <= path.len(); at++) begin
        if (path.substr(at, at + PLACES[gate].len() - 1) == PLACES[gate]) begin
          monitors[gate]++;
          return gate;
        end
      end
    end
    strangers.push_back(path);
    return -1;
  endfunction

  task automatic expect_monitors();
    foreach (monitors[gate]) begin
      if (monitors[gate] != 1) bench.fail($sformatf("%0d monitors on the %s clock gate", monitors[gate], NAMES[gate]));
    end
    foreach (strangers[index]) bench.fail($sformatf("clock gate %s has no idle rule", strangers[index]));
  endtask

  // A core reset empties every pipeline, so the count starts past the drain once the reset has settled.
  task automatic check_gate(input int gate, input bit idle, input bit excused);
    if (edges[gate] != seen[gate] && idle_cycles[gate] > DRAIN[gate] && !excused) begin
      bench.fail($sformatf("%s clock gate passed an edge after %0d idle cycles", NAMES[gate], idle_cycles[gate]));
    end
    seen[gate] = edges[gate];
    if (!idle) idle_cycles[gate] = 0;
    else if (core_settled == SETTLE) idle_cycles[gate] = DRAIN[gate] + 1;
    else idle_cycles[gate]++;
  endtask

  // REGISTER PORT
  // A write counts as open from its AW handshake to the next B handshake. The port has one access open at a time,
  // and a command that a cfg reset cut off reaches the core before any later response.
  task automatic sample_port();
    register_write = 1'b0;
    if (bench.s_axil_awvalid === 1'b1 && bench.s_axil_awready === 1'b1) begin
      register_write = bench.s_axil_awaddr[11:5] == '0;
      if (bench.s_axil_awaddr[11:2] == CTRL_ADDR[11:2]) trainer_enabled = bench.s_axil_wdata[0];
      if (bench.s_axil_awaddr[11:2] == OUTPUT_MUTE_ADDR[11:2]) muted = bench.s_axil_wdata[1:0] != '0;
      if (bench.s_axil_awaddr[11:2] == COEF_SWAP_ADDR[11:2]) swap_open = 1'b1;
      if (bench.s_axil_awaddr[11:8] == 4'h1 && !bench.s_axil_awaddr[7]) shadow_open = 1'b1;
    end else if (bench.s_axil_bvalid === 1'b1 && bench.s_axil_bready === 1'b1) begin
      swap_open = 1'b0;
      shadow_open = 1'b0;
    end
  endtask

  // CHECKS
  // In scan mode every gate runs on scan_clk, and while scan_en is high it must pass every edge. The
  // idle rules are left out there. Each gate latches scan_en while the clock is low, so scan_en is
  // taken at the rising edge.
  always @(posedge bench.core_clk) test_enabled = bench.scan_mode === 1'b1 && bench.scan_en === 1'b1;

  task automatic check_test_enable();
    foreach (edges[gate]) begin
      if (test_enabled && edges[gate] != seen[gate] + 1)
        bench.fail($sformatf("%s clock gate passed %0d edges in a scan_clk cycle with scan_en high", NAMES[gate],
                             edges[gate] - seen[gate]));
      seen[gate] = edges[gate];
    end
  endtask

  task automatic check_idle_rules();
    bit core_idle;

    core_settled = bench.core_rst_n === 1'b1 ? core_settled + 1 : 0;
    if (bench.cfg_rst_n !== 1'b1) begin
      cfg_settled = 0;
      trainer_enabled = 1'b0;
      muted = 1'b0;
    end else if (!bench.cfg_clk) begin
      cfg_settled++;
    end
    if (!bench.cfg_clk) sample_port();

    // A set OUTPUT_MUTE bit holds the trainer as a clear CTRL.enable does.
    core_idle = core_settled >= SETTLE && (!trainer_enabled || muted);
    check_gate(ENGINE, core_idle, core_settled < SETTLE);
    check_gate(CORRELATOR, core_idle, core_settled < SETTLE);
    check_gate(UPDATE, core_idle, core_settled < SETTLE);
    check_gate(CAPTURE, core_idle, core_settled < SETTLE);
    check_gate(ACTIVE_SET, core_idle && !swap_open, core_settled < SETTLE);
    check_gate(SHADOW_SET, core_idle && !shadow_open, core_settled < SETTLE);

    // The register file gate runs on cfg_clk, so it is sampled before and checked after each cfg_clk rising edge.
    if (!bench.cfg_clk) begin
      idle_cycles[REGISTERS] = cfg_settled >= SETTLE && !register_write ? idle_cycles[REGISTERS] + 1 : 0;
    end else begin
      if (edges[REGISTERS] != seen[REGISTERS] && idle_cycles[REGISTERS] > DRAIN[REGISTERS] && cfg_settled >= SETTLE) begin
        bench.fail($sformatf("%s clock gate passed an edge with no register write", NAMES[REGISTERS]));
      end
      seen[REGISTERS] = edges[REGISTERS];
    end
  endtask

  // Inputs are stable on core falling edges. cfg_clk is low at every other one, just before its rising edge.
  always @(negedge bench.core_clk) begin
    if (!started) begin
      expect_monitors();
      started = 1'b1;
    end
    if (bench.scan_mode === 1'b1) check_test_enable();
    else check_idle_rules();
  end

endmodule
