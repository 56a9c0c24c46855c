module guanabana_dpd_gate_tb;
  import guanabana_dpd_tb_pkg::*;

  // GATES
  localparam int ENGINE           = 0;
  localparam int CORRELATOR       = 1;
  localparam int UPDATE           = 2;
  localparam int CAPTURE          = 3;
  localparam int ACTIVE_SET       = 4;
  localparam int SHADOW_SET       = 5;
  localparam int REGISTER_FILE    = 6;
  localparam int RECORD           = 7;   // 12 macros, index 4 stream + 2 bank + half
  localparam int BIN              = 19;  // 6 macro pins, index 2 macro + (0 read, 1 write)
  localparam int FIFO_WRITE       = 25;
  localparam int FIFO_READ        = 26;
  localparam int QUEUE            = 27;
  localparam int PROBE            = 28;
  localparam int STREAM           = 29;
  localparam int WEST             = 30;  // low band, high band
  localparam int EAST             = 32;
  localparam int START            = 34;
  localparam int TRAINING         = 35;
  localparam int RECORD_END       = 36;
  localparam int CORE_RESPONSE    = 37;
  localparam int BRIDGE_RESPONSE  = 38;
  localparam int ACCESS           = 39;
  localparam int GATES            = 40;

  // Each kit clock gate is found by its instance name, which survives flattening.
  localparam string PLACES [GATES] = '{
    "u_engine.u_clock_gate", "u_correlator.u_clock_gate", "u_update.u_clock_gate", "u_capture.u_clock_gate",
    "u_coefficients.u_active_gate", "u_coefficients.u_shadow_gate", "u_registers.u_register_gate",
    "u_record_lo_0_0.u_clock_gate", "u_record_lo_0_1.u_clock_gate", "u_record_lo_1_0.u_clock_gate",
    "u_record_lo_1_1.u_clock_gate", "u_record_hi_0_0.u_clock_gate", "u_record_hi_0_1.u_clock_gate",
    "u_record_hi_1_0.u_clock_gate", "u_record_hi_1_1.u_clock_gate", "u_record_adc_0_0.u_clock_gate",
    "u_record_adc_0_1.u_clock_gate", "u_record_adc_1_0.u_clock_gate", "u_record_adc_1_1.u_clock_gate",
    "u_reference.u_read_gate", "u_reference.u_write_gate", "u_accumulator_lo.u_read_gate",
    "u_accumulator_lo.u_write_gate", "u_accumulator_hi.u_read_gate", "u_accumulator_hi.u_write_gate",
    "u_storage.u_write_gate", "u_storage.u_read_gate", "u_fifo.u_queue_gate", "u_fifo.u_probe_gate",
    "u_fifo.u_stream_gate", "u_filter.u_west_lo_gate", "u_filter.u_west_hi_gate", "u_filter.u_east_lo_gate",
    "u_filter.u_east_hi_gate", "u_control.u_start_gate", "u_control.u_training_gate",
    "u_control.u_record_end_gate", "u_control.u_response_gate", "u_bridge.u_response_gate",
    "u_registers.u_access_gate"};
  localparam string NAMES [GATES] = '{
    "transform engine", "correlator", "update", "record capture", "active set", "shadow set", "register file",
    "record lo 0 0", "record lo 0 1", "record lo 1 0", "record lo 1 1", "record hi 0 0", "record hi 0 1",
    "record hi 1 0", "record hi 1 1", "record adc 0 0", "record adc 0 1", "record adc 1 0", "record adc 1 1",
    "reference read", "reference write", "low accumulator read", "low accumulator write",
    "high accumulator read", "high accumulator write", "FIFO write", "FIFO read", "FIFO queue", "FIFO probe",
    "ADC stream", "low band west", "high band west", "low band east", "high band east", "record start",
    "training count", "record end", "core response", "bridge response", "register access"};

  // RULES
  localparam int RULE_TRAINER  = 0;
  localparam int RULE_SWAP     = 1;
  localparam int RULE_SHADOW   = 2;
  localparam int RULE_RECORD   = 3;
  localparam int RULE_COMMAND  = 4;
  localparam int RULE_FETCH    = 5;
  localparam int RULE_PROBE    = 6;
  localparam int RULE_STREAM   = 7;
  localparam int RULE_WEST     = 8;
  localparam int RULE_EAST     = 9;
  localparam int RULE_REGISTER = 10;
  localparam int RULE_ACCESS   = 11;
  localparam int RULE_WRITE    = 12;

  localparam int CORE = 0;
  localparam int CFG  = 1;
  localparam int CAP  = 2;

  // Drain in core cycles after the register port has seen the trainer stop. CTRL.enable falls at the next
  // cfg_clk edge and the sequencer aborts at the core edge after that, 3 cycles at most. The frame in progress
  // then runs out with up to 63 more issue slots, 3 cycles from issue to engine input and 79 of engine latency.
  // The correlator and its macros add the 5-stage accumulate and the update its 4-cycle write. The trainer is
  // idle from the abort, so the capture cancel, the restore, the last swap, a record start, a record end and
  // the last record macro read take one edge after it.
  localparam int STOP = 3;
  localparam int ISSUE_DRAIN = STOP + 64;
  localparam int FRAME_DRAIN = 63 + 3 + 79;
  localparam int ENGINE_DRAIN = STOP + FRAME_DRAIN;
  localparam int BIN_DRAIN = ENGINE_DRAIN + 5;

  localparam int RULE [GATES] = '{
    RULE_TRAINER, RULE_TRAINER, RULE_TRAINER, RULE_TRAINER, RULE_SWAP, RULE_SHADOW, RULE_REGISTER,
    RULE_RECORD, RULE_RECORD, RULE_RECORD, RULE_RECORD, RULE_RECORD, RULE_RECORD,
    RULE_RECORD, RULE_RECORD, RULE_RECORD, RULE_RECORD, RULE_RECORD, RULE_RECORD,
    RULE_TRAINER, RULE_TRAINER, RULE_TRAINER, RULE_TRAINER, RULE_TRAINER, RULE_TRAINER,
    RULE_WRITE, RULE_FETCH, RULE_FETCH, RULE_PROBE, RULE_STREAM, RULE_WEST, RULE_WEST, RULE_EAST, RULE_EAST,
    RULE_TRAINER, RULE_TRAINER, RULE_TRAINER, RULE_COMMAND, RULE_COMMAND, RULE_ACCESS};
  localparam int DRAIN [GATES] = '{
    ENGINE_DRAIN, BIN_DRAIN, ENGINE_DRAIN + 4, STOP + 1, STOP + 1, STOP + 1, 0,
    STOP + 1, STOP + 1, STOP + 1, STOP + 1, STOP + 1, STOP + 1, STOP + 1, STOP + 1, STOP + 1, STOP + 1, STOP + 1,
    STOP + 1,
    BIN_DRAIN, BIN_DRAIN, BIN_DRAIN, BIN_DRAIN, BIN_DRAIN, BIN_DRAIN,
    0, 40, 44, 4, 0, 1, 1, 11, 11,
    STOP + 1, ISSUE_DRAIN, STOP + 1, 0, 0, 0};
  localparam int DOMAIN [GATES] = '{
    CORE, CORE, CORE, CORE, CORE, CORE, CFG,
    CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE,
    CORE, CORE, CORE, CORE, CORE, CORE,
    CAP, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE,
    CORE, CORE, CORE, CORE, CORE, CFG};

  // The macro gates, the FIFO queue and probe and the bridge response take no reset, so they are checked
  // through a reset too. Every other gate opens on its domain reset.
  localparam bit RESET_OPENS [GATES] = '{
    1, 1, 1, 1, 1, 1, 1,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 0, 1};

  // A reset releases through two synchronizer stages, and every gate is open until it has.
  localparam int SETTLE = 3;

  // The FIFO start needs 14 words after the flush that each reset causes. The flush ends within two
  // synchronizer crossings after the later release, and drops at most that many words.
  localparam int FLUSH = 12;
  localparam int START_WORDS = 14;
  localparam int PROBE_WORDS = 40;

  // A command cut off by a cfg reset still reaches the core, within a few core cycles.
  localparam int CUTOFF = 8;

  localparam int LONG = 1 << 30;

  guanabana_dpd_tb bench ();

  initial bench.with_test_enable = 1'b1;

  // The FIFO gates close only while no cap word arrives and the stream has not started, so the capture
  // stimulus of the scan run is held idle from its reset pulse to the end of the stretch with scan_en high.
  // That stretch then shows the test enable of every gate.
  initial begin
    int mode;
    wait (bench.clocks_held === 1'b1);
    mode = bench.u_capture.mode;
    bench.u_capture.mode = 0;
    wait (bench.scan_en === 1'b1);
    wait (bench.scan_en === 1'b0);
    bench.u_capture.mode = mode;
  end

  bind ICGx1_ASAP7_75t_R clock_gate_monitor u_monitor (.gated_clock(GCLK));

  // MONITORS
  int edges [GATES] = '{default: 0};
  int seen [GATES] = '{default: 0};
  int cycles [GATES] = '{default: 0};
  int idle [GATES] = '{default: 0};
  int drain_seen [GATES] = '{default: 0};
  int test_cycles = 0;
  int monitors [GATES] = '{default: 0};
  string strangers [$];
  string doubles [$];

  function automatic int attach(input string path);
    int found = -1;
    for (int gate = 0; gate < GATES; gate++) begin
      for (int at = 0; at + PLACES[gate].len() <= path.len(); at++) begin
        if (path.substr(at, at + PLACES[gate].len() - 1) == PLACES[gate]) begin
          if (found >= 0) doubles.push_back(path);
          found = gate;
          break;
        end
      end
    end
    if (found >= 0) monitors[found]++;
    else strangers.push_back(path);
    return found;
  endfunction

  task automatic expect_monitors();
    foreach (monitors[gate]) begin
      if (monitors[gate] != 1) bench.fail($sformatf("%0d monitors on the %s clock gate", monitors[gate], NAMES[gate]));
    end
    foreach (strangers[index]) bench.fail($sformatf("clock gate %s has no idle rule", strangers[index]));
    foreach (doubles[index]) bench.fail($sformatf("clock gate %s matches more than one idle rule", doubles[index]));
    foreach (edges[gate]) seen[gate] = edges[gate];
  endtask

  // REGISTER PORT STATE
  bit trainer_enabled = 1'b0;
  bit continuous = 1'b0;
  bit muted = 1'b0;
  bit running = 1'b0;
  bit continuous_run = 1'b0;
  logic [31:0] record_count = '0;
  bit record_count_known = 1'b0;
  logic [31:0] trigger_count = '0;
  bit trigger_count_known = 1'b0;
  bit swap_open = 1'b0;
  bit shadow_open = 1'b0;
  bit register_write = 1'b0;
  logic [10:0] record_address = '0;
  bit write_open = 1'b0;
  bit write_core = 1'b0;
  bit read_open = 1'b0;
  bit read_core = 1'b0;
  bit read_record = 1'b0;
  logic [11:0] read_address = '0;
  int record_select = -1;
  bit access_window = 1'b0;
  bit command_window = 1'b0;
  int record_window = -1;
  int cutoff_left = 0;
  bit cutoff_record = 1'b0;

  // Addresses 0x020 to 0x03F and 0x100 to 0x1FF reach the core.
  function automatic bit core_register(input logic [11:0] address);
    return address[11:5] == 7'h01 || address[11:8] == 4'h1;
  endfunction

  // RECORD_DATA reads the stream and half that RECORD_ADDR names, of either bank. Stream 3 reads zero.
  function automatic int record_target();
    return record_address[10:9] == 2'd3 ? -1 : 2 * int'(record_address[10:9]) + int'(record_address[8]);
  endfunction

  // A write counts as open from its AW handshake to its B handshake, and a read from AR to R. The port has
  // one access open at a time, and may take an access in at the edge where it raises ready. The windows
  // given here cover the coming cfg_clk edge, and are taken again after it.
  task automatic sample_port();
    bit presented;
    bit write_start;
    bit read_start;
    bit write_end;
    bit read_end;
    logic [11:0] address;

    presented = bench.s_axil_awvalid === 1'b1 || bench.s_axil_wvalid === 1'b1 || bench.s_axil_arvalid === 1'b1;
    write_start = bench.s_axil_awvalid === 1'b1 && bench.s_axil_awready === 1'b1;
    read_start = bench.s_axil_arvalid === 1'b1 && bench.s_axil_arready === 1'b1;
    write_end = bench.s_axil_bvalid === 1'b1 && bench.s_axil_bready === 1'b1;
    read_end = bench.s_axil_rvalid === 1'b1 && bench.s_axil_rready === 1'b1;
    register_write = 1'b0;

    if (write_start) begin
      address = {bench.s_axil_awaddr[11:2], 2'b00};
      write_open = 1'b1;
      write_core = core_register(address);
      register_write = address[11:5] == '0;
      if (address == CTRL_ADDR) begin
        trainer_enabled = bench.s_axil_wdata[0];
        continuous = bench.s_axil_wdata[1];
        if (continuous) continuous_run = 1'b1;
      end
      if (address == OUTPUT_MUTE_ADDR) muted = bench.s_axil_wdata[1:0] != '0;
      if (address == RECORD_ADDR_ADDR) record_address = bench.s_axil_wdata[10:0];
      if (address == TRIGGER_ADDR && trainer_enabled && !muted) begin
        // A TRIGGER to a trainer that may be busy can start the next record unseen, so the count
        // taken before the first TRIGGER no longer tells when the trainer stops.
        trigger_count = record_count;
        trigger_count_known = record_count_known && !running;
        continuous_run = continuous;
        running = 1'b1;
      end
      if (address == COEF_SWAP_ADDR) swap_open = 1'b1;
      if (address[11:7] == 5'b00010) shadow_open = 1'b1;
      if (running && (!trainer_enabled || muted)) stop_trainer();
    end
    if (read_start) begin
      address = {bench.s_axil_araddr[11:2], 2'b00};
      read_open = 1'b1;
      read_address = address;
      read_core = core_register(address);
      read_record = address == RECORD_DATA_ADDR;
      record_select = record_target();
    end

    access_window = presented || write_open || read_open || write_end || read_end;
    command_window = (write_open && write_core) || (read_open && read_core);
    record_window = read_open && read_record ? record_select : -1;

    if (write_end) begin
      write_open = 1'b0;
      swap_open = 1'b0;
      shadow_open = 1'b0;
    end
    if (read_end) begin
      read_open = 1'b0;
      if (bench.s_axil_rresp === OKAY) begin
        // STATUS.phase 0 shows a trainer that is idle with no TRIGGER waiting. Only a later TRIGGER can
        // start it again.
        if (read_address == STATUS_ADDR && bench.s_axil_rdata[1:0] === 2'b00 && running) begin
          running = 1'b0;
          record_count_known = 1'b0;
        end
        // Without continuous mode a TRIGGER gives one record, which has ended, swapped or rejected, once
        // RECORD_COUNT moves.
        if (read_address == RECORD_COUNT_ADDR) begin
          if (running && trigger_count_known && !continuous_run && bench.s_axil_rdata !== trigger_count) begin
            running = 1'b0;
            record_count = bench.s_axil_rdata;
            record_count_known = 1'b1;
          end else if (!running && trainer_quiet > STOP + 1) begin
            record_count = bench.s_axil_rdata;
            record_count_known = 1'b1;
          end
        end
      end
    end
  endtask

  // A record stopped by the port may still swap before its abort, so the count is taken again.
  task automatic stop_trainer();
    running = 1'b0;
    record_count_known = 1'b0;
  endtask

  task automatic after_cfg_edge();
    access_window = 1'b0;
    command_window = (write_open && write_core) || (read_open && read_core);
    record_window = read_open && read_record ? record_select : -1;
  endtask

  // A cfg reset clears CTRL, OUTPUT_MUTE and RECORD_ADDR and drops the open access, whose command may
  // still reach the core.
  task automatic cfg_reset();
    if ((write_open && write_core) || (read_open && read_core)) begin
      cutoff_left = CUTOFF;
      cutoff_record = read_open && read_record;
    end
    trainer_enabled = 1'b0;
    continuous = 1'b0;
    muted = 1'b0;
    if (running) stop_trainer();
    record_address = '0;
    write_open = 1'b0;
    read_open = 1'b0;
    access_window = 1'b0;
    command_window = 1'b0;
    record_window = -1;
  endtask

  // CORE STATE
  int core_settled = 0;
  int cfg_settled = 0;
  int core_reset_edges = 0;
  int trainer_quiet = LONG;
  int swap_quiet = LONG;
  int shadow_quiet = LONG;
  int command_quiet = LONG;
  int record_quiet [6] = '{default: LONG};
  int fetch_quiet = LONG;
  int flush_cycles = 0;
  int fifo_words = 0;
  int probe_quiet = LONG;
  int stream_quiet = LONG;
  logic [15:0] play_history [2] = '{default: '0};
  bit cap_word = 1'b0;
  bit cap_word_before = 1'b0;
  bit cap_word_seen = 1'b0;
  bit started = 1'b0;
  bit test_enabled = 1'b0;

  function automatic int count_up(input int value, input bit active);
    if (active) return 0;
    return value < LONG ? value + 1 : value;
  endfunction

  // IDLE RULES
  // Each rule tells whether the gate must pass no edge in the cycle just checked.
  function automatic bit quiet(input int gate);
    int band;
    case (RULE[gate])
      RULE_TRAINER:  return trainer_quiet > DRAIN[gate];
      RULE_SWAP:     return trainer_quiet > DRAIN[gate] && swap_quiet > DRAIN[gate];
      RULE_SHADOW:   return trainer_quiet > DRAIN[gate] && shadow_quiet > DRAIN[gate];
      RULE_RECORD:   return trainer_quiet > DRAIN[gate] && record_quiet[2 * ((gate - RECORD) / 4) + (gate - RECORD) % 2] > 0;
      RULE_COMMAND:  return command_quiet > DRAIN[gate];
      RULE_FETCH:    return fetch_quiet > DRAIN[gate];
      RULE_PROBE:    return probe_quiet > DRAIN[gate];
      RULE_STREAM:   return stream_quiet > DRAIN[gate];
      RULE_WEST: begin
        band = gate - WEST;
        return play_history[band][1:0] == '0;
      end
      RULE_EAST: begin
        band = gate - EAST;
        return play_history[band][11:10] == '0;
      end
      RULE_REGISTER: return !register_write;
      RULE_ACCESS:   return !access_window;
      RULE_WRITE:    return !cap_word_before;
      default:       return 1'b0;
    endcase
  endfunction

  // The count of cycles since the cause of the drain, while no other cause holds the gate open.
  function automatic int drain_count(input int gate);
    case (RULE[gate])
      RULE_TRAINER:  return trainer_quiet;
      RULE_SWAP:     return swap_quiet > DRAIN[gate] ? trainer_quiet : -1;
      RULE_SHADOW:   return shadow_quiet > DRAIN[gate] ? trainer_quiet : -1;
      RULE_RECORD:   return record_quiet[2 * ((gate - RECORD) / 4) + (gate - RECORD) % 2] > 0 ? trainer_quiet : -1;
      RULE_COMMAND:  return command_quiet;
      RULE_FETCH:    return fetch_quiet;
      RULE_PROBE:    return probe_quiet;
      RULE_STREAM:   return stream_quiet;
      default:       return -1;
    endcase
  endfunction

  task automatic check_gate(input int gate, input bit excused);
    bit passed;
    int count;
    passed = edges[gate] != seen[gate];
    seen[gate] = edges[gate];
    cycles[gate]++;
    if (excused) return;
    count = drain_count(gate);
    if (passed && count > 0 && count <= DRAIN[gate] && count > drain_seen[gate]) drain_seen[gate] = count;
    if (!quiet(gate)) return;
    idle[gate]++;
    if (passed) bench.fail($sformatf("%s clock gate passed an edge while idle (%s)", NAMES[gate], idle_reason(gate)));
  endtask

  function automatic string ago(input int count);
    return count == LONG ? "idle since reset" : $sformatf("stopped %0d cycles ago", count);
  endfunction

  function automatic string idle_reason(input int gate);
    case (RULE[gate])
      RULE_TRAINER:  return $sformatf("trainer %s", ago(trainer_quiet));
      RULE_RECORD:   return $sformatf("trainer %s, no RECORD_DATA read of this macro", ago(trainer_quiet));
      RULE_SWAP:     return $sformatf("trainer %s, COEF_SWAP %s", ago(trainer_quiet), ago(swap_quiet));
      RULE_SHADOW:   return $sformatf("trainer %s, shadow write %s", ago(trainer_quiet), ago(shadow_quiet));
      RULE_COMMAND:  return $sformatf("core access %s", ago(command_quiet));
      RULE_FETCH:    return $sformatf("cap word %s", ago(fetch_quiet));
      RULE_PROBE:    return $sformatf("%0d cap words since the reset", fifo_words);
      RULE_STREAM:   return $sformatf("%0d cap words and %0d cycles since the reset", fifo_words, flush_cycles);
      RULE_WEST, RULE_EAST: return $sformatf("west valid history %b", play_history[(gate - WEST) % 2]);
      RULE_REGISTER: return "no register write";
      RULE_ACCESS:   return "no access open";
      RULE_WRITE:    return "no cap word in the cycle before";
      default:       return "";
    endcase
  endfunction

  // TEST ENABLE
  // In scan mode every gate runs on scan_clk, and while scan_en is high it must pass every edge. The
  // idle rules are left out there. Each gate latches scan_en while the clock is low, so scan_en is
  // taken at the rising edge.
  always @(posedge bench.core_clk) test_enabled = bench.scan_mode === 1'b1 && bench.scan_en === 1'b1;

  task automatic check_test_enable();
    if (test_enabled) test_cycles++;
    foreach (edges[gate]) begin
      if (test_enabled && edges[gate] != seen[gate] + 1)
        bench.fail($sformatf("%s clock gate passed %0d edges in a scan_clk cycle with scan_en high", NAMES[gate],
                             edges[gate] - seen[gate]));
      seen[gate] = edges[gate];
    end
  endtask

  // PORT SAMPLES
  // West inputs and resets are taken at the core rising edge, and cap words at the cap rising edge.
  always @(posedge bench.core_clk) begin
    if (bench.scan_mode !== 1'b1) begin
      play_history[0] = {play_history[0][14:0], bench.play_in_lo_valid === 1'b1};
      play_history[1] = {play_history[1][14:0], bench.play_in_hi_valid === 1'b1};
      core_reset_edges = bench.core_rst_n === 1'b1 ? 0 : core_reset_edges + 1;
    end
  end

  always @(posedge bench.cap_clk) begin
    if (bench.scan_mode !== 1'b1) begin
      cap_word_before = cap_word;
      cap_word = bench.cap_in_valid === 1'b1 && bench.cap_rst_n === 1'b1;
      if (cap_word) begin
        cap_word_seen = 1'b1;
        fifo_words = count_up(fifo_words, 1'b0);
      end
      if (bench.cap_rst_n !== 1'b1) fifo_words = 0;
    end
  end

  // CORE AND CFG CHECKS
  // Inputs are stable on core falling edges. cfg_clk is low at every other one, just before its rising edge.
  task automatic check_idle_rules();
    bit core_excused;
    bit cleared;

    // A gate that opens on reset is left alone until the reset has settled. Every other gate only gets
    // the first edge of a core reset, whose registers were set before it.
    core_excused = core_settled < SETTLE || core_reset_edges > 0;
    cleared = core_reset_edges > 1 || (core_reset_edges == 0 && core_settled < SETTLE);
    foreach (edges[gate]) begin
      if (DOMAIN[gate] == CORE) check_gate(gate, RESET_OPENS[gate] ? core_excused : core_reset_edges == 1);
    end
    if (bench.cfg_clk === 1'b1) begin
      foreach (edges[gate]) begin
        if (DOMAIN[gate] == CFG) check_gate(gate, cfg_settled < SETTLE);
      end
    end

    core_settled = bench.core_rst_n === 1'b1 ? core_settled + 1 : 0;
    if (bench.cfg_rst_n !== 1'b1) begin
      cfg_settled = 0;
      cfg_reset();
    end else if (!bench.cfg_clk) begin
      cfg_settled++;
    end
    if (bench.cfg_rst_n === 1'b1) begin
      if (!bench.cfg_clk) sample_port();
      else after_cfg_edge();
    end

    // A core reset stops the trainer, empties every pipeline and clears RECORD_COUNT, so the trainer
    // rules apply at once.
    if (core_reset_edges > 0) begin
      running = 1'b0;
      record_count = '0;
      record_count_known = 1'b1;
    end
    trainer_quiet = cleared && !running ? LONG : count_up(trainer_quiet, running);
    swap_quiet = count_up(swap_quiet, swap_open);
    shadow_quiet = count_up(shadow_quiet, shadow_open);
    command_quiet = count_up(command_quiet, command_window || cutoff_left > 0);
    for (int target = 0; target < 6; target++)
      record_quiet[target] = count_up(record_quiet[target], record_window == target || (cutoff_left > 0 && cutoff_record));
    if (cutoff_left > 0) cutoff_left--;

    fetch_quiet = count_up(fetch_quiet, cap_word_seen);
    cap_word_seen = 1'b0;
    if (bench.core_rst_n !== 1'b1 || bench.cap_rst_n !== 1'b1) begin
      flush_cycles = 0;
      fifo_words = 0;
    end else begin
      flush_cycles = count_up(flush_cycles, 1'b0);
    end
    probe_quiet = count_up(probe_quiet, fifo_words >= START_WORDS && fifo_words < PROBE_WORDS);
    stream_quiet = count_up(stream_quiet, flush_cycles <= FLUSH || fifo_words >= START_WORDS);
  endtask

  always @(negedge bench.core_clk) begin
    if (!started) begin
      expect_monitors();
      started = 1'b1;
    end
    if (bench.scan_mode === 1'b1) check_test_enable();
    else check_idle_rules();
  end

  // CAP CHECK
  always @(negedge bench.cap_clk) begin
    if (started && bench.scan_mode !== 1'b1) begin
      foreach (edges[gate]) begin
        if (DOMAIN[gate] == CAP) check_gate(gate, 1'b0);
      end
    end
  end

  // ACTIVITY TABLE
  function automatic string pad(input string text);
    string padded = text;
    while (padded.len() < 24) padded = {padded, " "};
    return padded;
  endfunction

  // The table comes after the bench's verdict, which must stay the last line of the run, so the verdict
  // is given again below it.
  final begin
    int total;
    string mark;
    mark = "";
    if (test_cycles > 0) mark = $sformatf(", %0d scan_clk cycles with scan_en high", test_cycles);
    $display("clock gate activity in run %s: gate, edges passed, cycles of its clock, cycles checked idle, %s%s",
             bench.test_name, "latest edge in a drain and the drain", mark);
    foreach (edges[gate]) begin
      mark = "";
      if (bench.scan_mode !== 1'b1 && idle[gate] == 0) mark = "  never checked idle";
      $display("GATE %s %8d %8d %8d %4d %4d%s", pad(NAMES[gate]), edges[gate], cycles[gate], idle[gate],
               drain_seen[gate], DRAIN[gate], mark);
    end
    total = bench.failures + bench.u_axi.failures + bench.u_axi_check.failures + bench.u_filter_check.failures +
            bench.u_capture.failures;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in run %s", total, bench.test_name);
  end

endmodule
