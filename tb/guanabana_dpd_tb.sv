module guanabana_dpd_tb;
  import guanabana_dpd_tb_pkg::*;

  // CLOCKS AND RESETS
  // The drivers and checkers keep time by core_clk and cfg_clk, and the register port by the falling
  // edges of access_clk. The design's clock ports follow them in functional mode and stand still in
  // scan mode, where every bench clock follows scan_clk.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic access_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic cap_clk;
  logic design_core_clk = 1'b0;
  logic design_cfg_clk = 1'b0;
  bit   scan_clocking = 1'b0;
  bit   clocks_held = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cap_rst_n = 1'b1;
  int   core_edge = 0;
  real  period_ns = 0.7092;
  int   period_ps = 709;

  // DUT PORTS
  logic        play_in_lo_valid;
  logic [23:0] play_in_lo_data;
  logic        play_in_hi_valid;
  logic [23:0] play_in_hi_data;
  logic        play_out_lo_valid;
  logic [23:0] play_out_lo_data;
  logic        play_out_hi_valid;
  logic [23:0] play_out_hi_data;
  logic        cap_in_valid;
  logic [23:0] cap_in_data;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [23:0] plant_data;
  int          plant_source;

  // RUN STATE
  string test_name = "";
  int failures = 0;
  int taps = 12;
  int past = 5;
  int future = 6;
  int watchdog_cycles = 200000;
  int train_cycles_max = -1;
  int calibration_c0 = -1;             // west edge of word 0 of the loop calibration record

  guanabana_dpd dut (
    .core_clk          (design_core_clk),
    .cfg_clk           (design_cfg_clk),
    .cap_clk           (cap_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .cap_rst_n         (cap_rst_n),
    .play_in_lo_valid  (play_in_lo_valid),
    .play_in_lo_data   (play_in_lo_data),
    .play_in_hi_valid  (play_in_hi_valid),
    .play_in_hi_data   (play_in_hi_data),
    .play_out_lo_valid (play_out_lo_valid),
    .play_out_lo_data  (play_out_lo_data),
    .play_out_hi_valid (play_out_hi_valid),
    .play_out_hi_data  (play_out_hi_data),
    .cap_in_valid      (cap_in_valid),
    .cap_in_data       (cap_in_data),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  axil_master u_axi (
    .core_clk (access_clk),
    .cfg_clk  (cfg_clk),
    .awaddr   (s_axil_awaddr),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .bresp    (s_axil_bresp),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .araddr   (s_axil_araddr),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready)
  );

  axil_checker u_axi_check (
    .core_clk  (access_clk),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awaddr    (s_axil_awaddr),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  playback_driver u_play (
    .core_clk  (core_clk),
    .core_edge (core_edge),
    .lo_valid  (play_in_lo_valid),
    .lo_data   (play_in_lo_data),
    .hi_valid  (play_in_hi_valid),
    .hi_data   (play_in_hi_data)
  );

  filter_checker u_filter_check (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_edge     (core_edge),
    .west_lo_valid (play_in_lo_valid),
    .west_lo_data  (play_in_lo_data),
    .west_hi_valid (play_in_hi_valid),
    .west_hi_data  (play_in_hi_data),
    .east_lo_valid (play_out_lo_valid),
    .east_lo_data  (play_out_lo_data),
    .east_hi_valid (play_out_hi_valid),
    .east_hi_data  (play_out_hi_data)
  );

  crossover_plant u_plant (
    .core_clk      (core_clk),
    .core_edge     (core_edge),
    .west_lo_valid (play_in_lo_valid),
    .west_lo_data  (play_in_lo_data),
    .west_hi_valid (play_in_hi_valid),
    .west_hi_data  (play_in_hi_data),
    .east_lo_valid (play_out_lo_valid),
    .east_lo_data  (play_out_lo_data),
    .east_hi_valid (play_out_hi_valid),
    .east_hi_data  (play_out_hi_data),
    .adc_data      (plant_data),
    .adc_source    (plant_source)
  );

  capture_driver u_capture (
    .cap_clk      (cap_clk),
    .scan_clk     (scan_clk),
    .cap_rst_n    (cap_rst_n),
    .core_edge    (core_edge),
    .plant_data   (plant_data),
    .plant_source (plant_source),
    .cap_in_valid (cap_in_valid),
    .cap_in_data  (cap_in_data)
  );

  // CLOCK GENERATION
  // cfg_clk toggles on every core_clk rising edge in the same process, so both
  // rising edges fall in the same time step with no delta between them.
  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    u_capture.period_ps = period_ps;
    #0.5;
    forever begin
      if (scan_clocking) begin
        scan_cycle();
      end else begin
        core_edge++;
        core_clk = 1'b1;
        access_clk = 1'b1;
        design_core_clk = 1'b1;
        cfg_clk = !cfg_clk;
        design_cfg_clk = cfg_clk;
        #(real'(high_ps) / 1000.0);
        core_clk = 1'b0;
        access_clk = 1'b0;
        design_core_clk = 1'b0;
        #(real'(period_ps - high_ps) / 1000.0);
      end
    end
  end

  // In scan mode one scan_clk cycle is a cycle of every domain. access_clk falls a quarter period
  // after each rising edge, where the register port changes its inputs, and a quarter before the
  // next, where it samples the outputs.
  task automatic scan_cycle();
    real quarter_ns;
    quarter_ns = real'(SCAN_PERIOD_PS) / 4000.0;
    wait (!clocks_held);
    core_edge++;
    scan_clk = 1'b1;
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    access_clk = 1'b1;
    #(quarter_ns);
    access_clk = 1'b0;
    #(quarter_ns);
    scan_clk = 1'b0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    access_clk = 1'b1;
    #(quarter_ns);
    access_clk = 1'b0;
    #(quarter_ns);
  endtask

  // Every reset falls before the first clock edge, so that asynchronous
  // assertion acts from a random start too.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cap_rst_n = 1'b0;
  end

  // SCAN MODE OUTPUTS
  // Every output is taken from a register, so in scan mode none may change between the points a
  // quarter period after and before a scan_clk rising edge.
  logic [90:0] design_outputs;
  logic [90:0] settled_outputs;

  assign design_outputs = {play_out_lo_valid, play_out_lo_data, play_out_hi_valid, play_out_hi_data, s_axil_awready,
                           s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp,
                           s_axil_rvalid};

  always @(negedge access_clk) begin
    if (scan_clocking) begin
      if (cfg_clk) begin
        settled_outputs = design_outputs;
      end else if (design_outputs !== settled_outputs) begin
        fail($sformatf("scan mode: outputs changed away from a scan_clk rising edge, east %h to %h, register port %h to %h",
                       settled_outputs[90:41], design_outputs[90:41], settled_outputs[40:0], design_outputs[40:0]));
      end
    end
  end

  // WATCHDOG
  initial begin
    @(posedge core_clk);
    while (core_edge < watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // COMMON TASKS
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0t %s", $time, message);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("%0t [%0d] %s", $time, core_edge, message);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic finish_run();
    int total;
    u_filter_check.report();
    u_axi_check.check_quiet();
    if (u_filter_check.latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", u_filter_check.latency_max);
    end else begin
      fail("no latency was measured in this run");
    end
    if (train_cycles_max >= 0) $display("FIGURE train_cycles %0d", train_cycles_max);
    total = failures + u_axi.failures + u_axi_check.failures + u_filter_check.failures + u_capture.failures;
    $display("run %s: %0d core cycles, %0d register accesses", test_name, core_edge,
             u_axi_check.writes_accepted + u_axi_check.reads_accepted);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in run %s", total, test_name);
    $finish;
  endtask

  // REGISTER ACCESS
  // One process serves every register access and set transfer, so that each
  // call in a test only hands over its arguments.
  localparam int SERVICE_WRITE       = 0;
  localparam int SERVICE_READ        = 1;
  localparam int SERVICE_WRITE_SET   = 2;
  localparam int SERVICE_READ_SET    = 3;
  localparam int SERVICE_EXPECT_SETS = 4;

  bit               service_busy = 1'b0;
  int               service_kind;
  logic [11:0]      service_address;
  logic [31:0]      service_data;
  logic [31:0]      service_expected;
  logic [31:0]      service_mask;
  logic [1:0]       service_response;
  bit               service_compare;
  string            service_what;
  coefficient_set_t service_set;
  coefficient_set_t service_other_set;

  // Core register accesses since the last reset, to leave the toggle pair of
  // the register bridge in a known state before a lone reset (DR-6).
  int core_commands = 0;

  task automatic count_command(input logic [11:0] address);
    if (address >= TRIGGER_ADDR && (address < 12'h040 || (address >= SHADOW_LO_ADDR && address < 12'h200)) && core_rst_n && cfg_rst_n)
      core_commands++;
  endtask

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    u_axi.write(address, data, response);
    count_command(address);
    if (response !== expected)
      fail($sformatf("write 0x%03h = 0x%08h: response %b, expected %b", address, data, response, expected));
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    u_axi.read(address, data, response);
    count_command(address);
    if (response !== expected)
      fail($sformatf("read 0x%03h: response %b, expected %b", address, response, expected));
  endtask

  task automatic serve_read_set(input logic [11:0] lo_base, input logic [11:0] hi_base, output coefficient_set_t set);
    logic [31:0] data;
    logic [11:0] address;
    set = '0;
    for (int band = 0; band < 2; band++) begin
      for (int i = 0; i < taps; i++) begin
        address = (band == 0 ? lo_base : hi_base) + 12'(4 * i);
        serve_read(address, data, OKAY);
        if (data[31:16] !== {16{data[15]}})
          fail($sformatf("coefficient at 0x%03h reads 0x%08h, not sign-extended", address, data));
        set = with_coefficient(set, band, i, data[15:0]);
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    coefficient_set_t got;
    forever begin
      wait (service_busy === 1'b1);
      case (service_kind)
        SERVICE_WRITE: serve_write(service_address, service_data, service_response);
        SERVICE_READ: begin
          serve_read(service_address, data, service_response);
          service_data = data;
          if (service_compare && (data & service_mask) !== (service_expected & service_mask))
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", service_what, service_address,
                           data, service_expected, service_mask));
        end
        SERVICE_WRITE_SET: begin
          for (int band = 0; band < 2; band++)
            for (int i = 0; i < taps; i++)
              serve_write((band == 0 ? SHADOW_LO_ADDR : SHADOW_HI_ADDR) + 12'(4 * i),
                          32'(signed'(coefficient(service_set, band, i))), service_response);
        end
        SERVICE_READ_SET: begin
          serve_read_set(service_address, service_address + 12'h040, got);
          service_set = got;
        end
        default: begin
          serve_read_set(SHADOW_LO_ADDR, SHADOW_HI_ADDR, got);
          if (!sets_equal(got, service_set, taps))
            fail($sformatf("%s: shadow set %s, expected %s", service_what, set_text(got, taps), set_text(service_set, taps)));
          serve_read_set(ACTIVE_LO_ADDR, ACTIVE_HI_ADDR, got);
          if (!sets_equal(got, service_other_set, taps))
            fail($sformatf("%s: active set %s, expected %s", service_what, set_text(got, taps),
                           set_text(service_other_set, taps)));
        end
      endcase
      service_busy = 1'b0;
    end
  end

  task automatic call_service(input int kind);
    service_kind = kind;
    service_busy = 1'b1;
    wait (service_busy === 1'b0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY);
    service_address = address;
    service_data = data;
    service_response = expected;
    call_service(SERVICE_WRITE);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    service_address = address;
    service_response = expected;
    service_compare = 1'b0;
    call_service(SERVICE_READ);
    data = service_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    service_address = address;
    service_response = OKAY;
    service_compare = 1'b1;
    service_expected = expected;
    service_mask = mask;
    service_what = what;
    call_service(SERVICE_READ);
  endtask

  task automatic write_shadow(input coefficient_set_t set, input logic [1:0] expected = OKAY);
    service_set = set;
    service_response = expected;
    call_service(SERVICE_WRITE_SET);
  endtask

  // lo_base is SHADOW_LO_ADDR or ACTIVE_LO_ADDR, and the high band follows 0x40 above it.
  task automatic read_set(input logic [11:0] lo_base, output coefficient_set_t set);
    service_address = lo_base;
    call_service(SERVICE_READ_SET);
    set = service_set;
  endtask

  task automatic expect_sets(input coefficient_set_t shadow_set, input coefficient_set_t active_set, input string what);
    service_set = shadow_set;
    service_other_set = active_set;
    service_what = what;
    call_service(SERVICE_EXPECT_SETS);
  endtask

  task automatic read_taps();
    logic [31:0] info;
    read_register(INFO_ADDR, info);
    if (info[31:24] !== '0) fail($sformatf("INFO bits 31:24 read 0x%02h, expected zero", info[31:24]));
    taps = int'(info[7:0]);
    if (taps < 4 || taps > MAX_TAPS) begin
      fail($sformatf("INFO.TAPS %0d outside 4 to %0d", taps, MAX_TAPS));
      taps = MAX_TAPS;
    end
    past = taps - 1 - taps / 2;
    future = taps / 2;
    u_filter_check.set_taps(taps);
  endtask

  // INFO field by field. TAPS must be the value that read_taps took, whose meaning the coefficient
  // index checks of the registers run confirm.
  task automatic check_info(input logic [31:0] info, input string what);
    if (info[7:0] !== 8'(taps))
      fail($sformatf("%s: INFO 0x%08h, TAPS %0d, expected %0d", what, info, info[7:0], taps));
    if (info[15:8] !== INFO_VERSION)
      fail($sformatf("%s: INFO 0x%08h, version %0d, expected %0d", what, info, info[15:8], INFO_VERSION));
    if (info[23:16] !== INFO_METAL_REVISION)
      fail($sformatf("%s: INFO 0x%08h, METAL_REVISION %0d, expected %0d", what, info, info[23:16], INFO_METAL_REVISION));
    if (info[31:24] !== '0)
      fail($sformatf("%s: INFO 0x%08h, bits 31:24 not zero", what, info));
  endtask

  task automatic expect_info(input string what);
    logic [31:0] info;
    read_register(INFO_ADDR, info);
    check_info(info, what);
  endtask

  task automatic read_record_word(input int stream, input int word, output logic [31:0] data,
                                  input logic [1:0] expected = OKAY);
    write_register(RECORD_ADDR_ADDR, 32'(stream << 9 | word));
    read_register(RECORD_DATA_ADDR, data, expected);
  endtask

  // Poll RECORD_COUNT until it differs from 'before'.
  task automatic wait_record(input logic [31:0] previous, output logic [31:0] current, input int limit_cycles,
                             input string what);
    int start;
    start = core_edge;
    current = previous;
    while (current == previous && core_edge - start < limit_cycles) begin
      wait_core(60);
      read_register(RECORD_COUNT_ADDR, current);
    end
    if (current == previous) fail($sformatf("%s: RECORD_COUNT still 0x%08h after %0d cycles", what, previous, limit_cycles));
  endtask

  task automatic wait_phase(input int phase, input int limit_cycles, input string what);
    logic [31:0] status;
    int start;
    start = core_edge;
    read_register(STATUS_ADDR, status);
    while (int'(status[1:0]) != phase && core_edge - start < limit_cycles) read_register(STATUS_ADDR, status);
    if (int'(status[1:0]) != phase) fail($sformatf("%s: STATUS phase never reached %0d", what, phase));
  endtask

  // Resolve a training swap whose result is known. When playback was idle the
  // swap cannot be seen, and the set is simply taken over.
  task automatic settle_swap(input coefficient_set_t set);
    u_filter_check.expect_swap(set);
    wait_core(4);
    if (u_filter_check.swap_pending()) begin
      u_filter_check.set_active(set);
      u_filter_check.no_swap();
    end
  endtask

  task automatic random_set(inout logic [31:0] state, output coefficient_set_t set, input int magnitude);
    int value;
    set = '0;
    for (int band = 0; band < 2; band++) begin
      for (int i = 0; i < taps; i++) begin
        state = next_random(state);
        value = int'(state % (2 * magnitude + 1)) - magnitude;
        if (value > 32767) value = 32767;
        set = with_coefficient(set, band, i, value[15:0]);
      end
    end
  endtask

  // RESETS
  task automatic reset_all(input bit release_cap = 1'b1);
    u_axi.abandon();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    wait_core(24);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    if (release_cap) begin
      @(negedge cap_clk);
      cap_rst_n = 1'b1;
    end
    wait_core(8);
  endtask

  // VECTORS
  logic [31:0] params [16];
  logic [15:0] coefficient_lines [2 * MAX_TAPS];
  logic [15:0] expect_lines [32768];
  logic [49:0] east_a [8192];
  logic [49:0] east_b [8192];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("vector file %s is missing", path));
      finish_run();
    end
  endtask

  task automatic load_params(input string path, input int lines);
    need_file(path);
    for (int i = 0; i < 16; i++) params[i] = 'x;
    $readmemh(path, params, 0, lines - 1);
    if (int'(params[0]) != taps)
      fail($sformatf("%s was generated for TAPS %0d, the design has %0d", path, params[0], taps));
  endtask

  task automatic load_set(input string path, output coefficient_set_t set);
    need_file(path);
    $readmemh(path, coefficient_lines, 0, 2 * taps - 1);
    set = '0;
    for (int i = 0; i < taps; i++) begin
      set = with_coefficient(set, 0, i, coefficient_lines[i]);
      set = with_coefficient(set, 1, i, coefficient_lines[taps + i]);
    end
  endtask

  // FILTER, BIT-EXACT AGAINST THE MODEL
  task automatic compare_vectors(input int lines, input int idle_lines, input bit with_swap, input coefficient_set_t set_a,
                                 input coefficient_set_t set_b);
    int first;
    int line;
    int switch_line;
    int model_misses;
    logic [49:0] got;
    logic [49:0] expected_a;
    logic [49:0] expected_b;
    bit match_a;
    bit match_b;

    switch_line = -1;
    model_misses = 0;
    @(negedge core_clk);
    while (!(u_play.mode == 2 && u_play.vector_line > 0)) @(negedge core_clk);
    first = u_play.vector_first_edge;
    while (core_edge < first + LATENCY) @(negedge core_clk);
    for (line = 0; line < lines + idle_lines; line++) begin
      got = {play_out_lo_valid, play_out_lo_data, play_out_hi_valid, play_out_hi_data};
      expected_a = line < lines ? east_a[line] : '0;
      expected_b = line < lines ? east_b[line] : '0;

      // The bench's own filter equation must agree with the model on every line.
      if (line < lines) begin
        if (u_filter_check.model_word(first + line, set_a) !== expected_a) model_misses++;
        if (u_filter_check.model_word(first + line, set_b) !== expected_b) model_misses++;
      end

      match_a = (got === expected_a);
      match_b = (got === expected_b);
      if (!with_swap || switch_line < 0) begin
        if (!match_a) begin
          if (with_swap && match_b) begin
            switch_line = line;
          end else begin
            fail($sformatf("filter line %0d (edge %0d): east %s, expected %s", line, core_edge,
                           u_filter_check.word_text(got), u_filter_check.word_text(expected_a)));
          end
        end
      end else if (!match_b) begin
        fail($sformatf("filter line %0d (edge %0d) after the swap at line %0d: east %s, expected %s", line, core_edge,
                       switch_line, u_filter_check.word_text(got), u_filter_check.word_text(expected_b)));
      end
      @(negedge core_clk);
    end
    if (model_misses != 0)
      fail($sformatf("the bench filter equation disagrees with the model vectors in %0d words", model_misses));
    if (with_swap) begin
      if (switch_line < 0) fail("no east line took set B after COEF_SWAP");
      else note($sformatf("swap seen at filter line %0d", switch_line));
    end
    note($sformatf("compared %0d filter lines, latency %0d", lines + idle_lines, LATENCY));
  endtask

  task automatic run_filter();
    coefficient_set_t set_a;
    coefficient_set_t set_b;
    coefficient_set_t zero_set;
    int lines;
    int swap_line;
    int idle_lines;

    watchdog_cycles = 60000;
    reset_all();
    read_taps();
    load_params("tests/cases/filter_params.hex", 4);
    lines = int'(params[1]);
    swap_line = int'(params[2]);
    idle_lines = int'(params[3]);
    if (lines > 8192) begin
      fail($sformatf("filter stimulus of %0d lines exceeds the bench array", lines));
      finish_run();
    end
    need_file("tests/cases/filter_west.hex");
    $readmemh("tests/cases/filter_west.hex", u_play.vector_words, 0, lines - 1);
    need_file("tests/cases/filter_east_a.hex");
    $readmemh("tests/cases/filter_east_a.hex", east_a, 0, lines - 1);
    need_file("tests/cases/filter_east_b.hex");
    $readmemh("tests/cases/filter_east_b.hex", east_b, 0, lines - 1);
    load_set("tests/cases/filter_coef_a.hex", set_a);
    load_set("tests/cases/filter_coef_b.hex", set_b);
    zero_set = '0;

    // Set A through the shadow set, then active
    write_shadow(set_a);
    expect_sets(set_a, zero_set, "after shadow writes");
    write_register(COEF_SWAP_ADDR, 32'h1);
    settle_swap(set_a);
    expect_sets(set_a, set_a, "after COEF_SWAP");

    // Bit-exact pass with set A
    wait_core(20);
    fork
      u_play.play_vector(lines);
      compare_vectors(lines, idle_lines, 1'b0, set_a, set_b);
    join
    wait_core(20);

    // Second pass, swapping to set B while the stimulus plays
    write_shadow(set_b);
    expect_sets(set_b, set_a, "set B in the shadow set");
    wait_core(20);
    fork
      u_play.play_vector(lines);
      compare_vectors(lines, idle_lines, 1'b1, set_a, set_b);
      begin
        wait_core(2);
        while (u_play.vector_line < swap_line) @(negedge core_clk);
        u_filter_check.expect_swap(set_b);
        write_register(COEF_SWAP_ADDR, 32'h0);
      end
    join
    if (u_filter_check.swap_pending()) fail("the filter checker saw no east word with set B");
    expect_sets(set_b, set_b, "after the swap under playback");

    expect_latency_every_set();
  endtask

  // The latency must have been measured with every coefficient set of the run.
  task automatic expect_latency_every_set();
    for (int epoch = 0; epoch < u_filter_check.latency_epoch_count.size(); epoch++)
      if (u_filter_check.latency_epoch_count[epoch] == 0)
        fail($sformatf("no latency measured with coefficient set %0d", epoch));
  endtask

  // SWAPS UNDER RANDOM PLAYBACK
  task automatic run_swap();
    coefficient_set_t set;
    coefficient_set_t current;
    logic [31:0] state;

    watchdog_cycles = 40000;
    reset_all();
    read_taps();
    state = 32'h5EED_0001;
    u_play.valid_percent = '{92, 88};
    u_play.amplitude = 2047;
    u_play.mode = 1;
    current = '0;
    wait_core(40);

    for (int swap = 0; swap < 8; swap++) begin
      random_set(state, set, swap < 6 ? 32767 : 4000);
      write_shadow(set);
      expect_sets(set, current, $sformatf("swap %0d before COEF_SWAP", swap));
      wait_core(int'(state % 97));
      u_filter_check.expect_swap(set);
      write_register(COEF_SWAP_ADDR, 32'(swap));
      u_filter_check.wait_swap(200, $sformatf("swap %0d", swap));
      note($sformatf("swap %0d: first east word with the new set at edge %0d, last with the old at %0d", swap,
                     u_filter_check.last_first_new, u_filter_check.last_last_old));
      current = set;
      expect_sets(set, set, $sformatf("swap %0d after COEF_SWAP", swap));
      wait_core(100);
    end

    // A swap of an unchanged set changes nothing
    write_register(COEF_SWAP_ADDR, 32'h0);
    wait_core(100);
    u_play.mode = 0;
    wait_core(40);
    expect_latency_every_set();
  endtask

  // ABORTS
  // Design review R3-11: after a core reset only an aborted record has ended, so
  // RECORD_DATA has no readable bank.
  task automatic abort_in_capture();
    logic [31:0] data;
    write_register(TRIGGER_ADDR, 32'h1);
    wait_phase(PHASE_CAPTURE, 200, "record aborted in capture");
    write_register(CTRL_ADDR, 32'h0);
    wait_phase(PHASE_IDLE, 200, "abort in capture");
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'hF3, "abort in capture");
    read_register(RECORD_DATA_ADDR, data, SLVERR);
    if (data !== 32'h0) fail($sformatf("RECORD_DATA after an aborted record only: SLVERR with data 0x%08h", data));
    expect_register(RECORD_COUNT_ADDR, 32'h0, 32'hFFFF_FFFF, "RECORD_COUNT after an abort in capture");
    write_register(STATUS_ADDR, STATUS_ABORTED);
    write_register(CTRL_ADDR, CTRL_ENABLE);
  endtask

  // Design review R2-4, R3-2 and R3-3: abort a record of the stimulus in the transform or
  // update phase, after an unswapped shadow write. The active set must stay, the shadow set
  // must equal it once the engine has drained, and no swap may follow.
  task automatic abort_in_training(input int phase, input int trigger_line, input coefficient_set_t initial_set,
                                   input int west_lines);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] count;
    coefficient_set_t written_set;
    string what;
    int start;

    what = phase == PHASE_UPDATE ? "abort in update" : "abort in transform";
    written_set = with_coefficient(initial_set, 1, 3, ~coefficient(initial_set, 1, 3));
    write_register(SHADOW_HI_ADDR + 12'h00C, 32'(signed'(coefficient(written_set, 1, 3))));
    expect_sets(written_set, initial_set, {what, ": unswapped shadow write"});
    read_register(RECORD_COUNT_ADDR, count);

    cap_rst_n = 1'b0;
    wait_core(20);
    u_capture.mode = 1;
    @(negedge cap_clk);
    cap_rst_n = 1'b1;
    fork
      u_play.play_vector(west_lines);
      begin
        wait_core(2);
        while (u_play.vector_line <= trigger_line) @(negedge core_clk);
        u_filter_check.expect_unknown_swap();
        write_register(TRIGGER_ADDR, 32'h1);
      end
    join

    // Random playback from here on shows any swap at the east.
    u_play.valid_percent = '{90, 90};
    u_play.mode = 1;
    wait_phase(phase, 4000, what);
    if (phase == PHASE_UPDATE) begin
      // Abort once the update has written its first coefficient, SHADOW_LO[P], so that
      // the high-band gradient frame is still inside the engine.
      start = core_edge;
      data = 32'(signed'(coefficient(initial_set, 0, past)));
      while (data == 32'(signed'(coefficient(initial_set, 0, past))) && core_edge - start < 400)
        read_register(SHADOW_LO_ADDR + 12'(4 * past), data);
      if (data == 32'(signed'(coefficient(initial_set, 0, past))))
        fail($sformatf("%s: SHADOW_LO[%0d] never changed in the update phase", what, past));
      note($sformatf("%s: first update write seen %0d cycles into the update phase", what, core_edge - start));
    end else begin
      wait_core(1500);
    end
    write_register(CTRL_ADDR, 32'h0);
    read_register(STATUS_ADDR, status);
    note($sformatf("%s: STATUS 0x%02h after clearing CTRL.enable", what, status[7:0]));
    if (status[1:0] !== 2'(PHASE_IDLE) || status[7] !== 1'b1)
      fail($sformatf("%s: STATUS 0x%02h, expected idle and aborted", what, status[7:0]));
    u_filter_check.no_swap();

    // Late engine frames and update results must not reach either set.
    wait_core(600);
    expect_sets(initial_set, initial_set, what);
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'hF3, what);
    expect_register(RECORD_COUNT_ADDR, count, 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});
    expect_register(TRAIN_CYCLES_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": TRAIN_CYCLES"});
    wait_core(400);
    expect_sets(initial_set, initial_set, {what, ", 1000 cycles later"});

    write_register(STATUS_ADDR, STATUS_ABORTED);
    write_register(CTRL_ADDR, CTRL_ENABLE);
    u_play.mode = 0;
    u_capture.mode = 0;
    cap_rst_n = 1'b0;
    wait_core(20);
  endtask

  // TRAINING, OPEN LOOP AGAINST THE MODEL
  // The case in use, as its parameter file gives it
  int               case_trigger_line;
  int               case_c0_count;
  int               case_a0_count;
  int               case_a0_below;
  int               case_west_lines;
  int               case_adc_lines;
  int               case_status;
  bit               case_swapped;
  int               case_q;
  bit               case_odd;
  coefficient_set_t case_initial;

  task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/train_", name, "_"};
    load_params({prefix, "params.hex"}, 14);
    case_trigger_line = int'(params[5]);
    case_c0_count = int'(params[6]);
    case_a0_count = int'(params[7]);
    case_a0_below = int'(params[8]);
    case_west_lines = int'(params[9]);
    case_adc_lines = int'(params[10]);
    case_status = int'(params[11]);
    case_swapped = params[12][0];
    case_q = int'(params[3]) / 2;
    case_odd = params[3][0];
    if (case_west_lines > 8192 || case_adc_lines > 8192) begin
      fail($sformatf("case %s is longer than the bench arrays", name));
      finish_run();
    end
    need_file({prefix, "west.hex"});
    $readmemh({prefix, "west.hex"}, u_play.vector_words, 0, case_west_lines - 1);
    need_file({prefix, "adc.hex"});
    $readmemh({prefix, "adc.hex"}, u_capture.vector_words, 0, case_adc_lines - 1);
    load_set({prefix, "initial.hex"}, case_initial);
    need_file({prefix, "expect.hex"});
    if (case_c0_count * case_a0_count * 2 * taps > 32768) begin
      fail($sformatf("case %s: expected sets exceed the bench array", name));
      finish_run();
    end
    $readmemh({prefix, "expect.hex"}, expect_lines, 0, case_c0_count * case_a0_count * 2 * taps - 1);
  endtask

  task automatic run_training_case(input string name, input bit with_ignored_triggers, input bit with_aborts);
    logic [31:0] count;
    logic [31:0] previous;
    int end_edge;
    int c0;

    note($sformatf("training case %s", name));
    reset_all(1'b0);
    read_taps();
    load_case(name);

    // Both sets hold the initial set
    write_shadow(case_initial);
    write_register(COEF_SWAP_ADDR, 32'h1);
    settle_swap(case_initial);
    write_register(STEP_ADDR, params[1]);
    write_register(BAND_EDGE_ADDR, params[2]);
    write_register(TRIGGER_OFFSET_ADDR, params[3]);
    write_register(GRAD_SHIFT_ADDR, params[4]);
    write_register(CTRL_ADDR, CTRL_ENABLE);

    // ADC line 0 goes into the first cap_clk cycle after the reset, so that it gets count 0.
    u_capture.vector_lines = case_adc_lines;
    u_capture.vector_start = 2;

    // Aborted records of the same stimulus come first, so the record below also shows
    // that training after an abort is bit-exact.
    if (with_aborts) begin
      abort_in_capture();
      abort_in_training(PHASE_TRANSFORM, case_trigger_line, case_initial, case_west_lines);
      abort_in_training(PHASE_UPDATE, case_trigger_line, case_initial, case_west_lines);
    end

    // No record has ended since the reset, so the result is one swap or one rejection in all.
    read_register(RECORD_COUNT_ADDR, previous);
    if (previous !== 32'h0) fail($sformatf("case %s: RECORD_COUNT 0x%08h before the record, expected zero", name, previous));
    wait_core(20);
    u_capture.mode = 1;
    @(negedge cap_clk);
    cap_rst_n = 1'b1;
    fork
      u_play.play_vector(case_west_lines);
      begin
        wait_core(2);
        while (u_play.vector_line <= case_trigger_line) @(negedge core_clk);
        u_filter_check.expect_unknown_swap();
        write_register(TRIGGER_ADDR, 32'h1);

        // Design review DR-2: two TRIGGER writes while the record trains are ignored.
        if (with_ignored_triggers) begin
          wait_phase(PHASE_TRANSFORM, 3000, "record end");
          end_edge = core_edge;
          write_register(TRIGGER_ADDR, 32'h1);
          while (core_edge < end_edge + 600) @(negedge core_clk);
          write_register(TRIGGER_ADDR, 32'h1);
        end

        wait_record(previous, count, 20000, {"training case ", name});
      end
    join
    check_case_record(name, previous, count, 0, c0);

    if (with_ignored_triggers) expect_register(TRIGGER_IGNORED_ADDR, 32'd2, 32'hFFFF, "DR-2 ignored TRIGGER writes");
    u_capture.mode = 0;
  endtask

  // The record of the case in use against the model: STATUS, RECORD_COUNT one swap or rejection above previous,
  // the alignment of band and ADC words in the stimulus, ADC_STAMP the count of its ADC line (stamp_base that of
  // line 0), and the coefficient sets the model gives for that alignment. Returns the west line of band word 0.
  task automatic check_case_record(input string name, input logic [31:0] previous, input logic [31:0] count,
                                   input int stamp_base, output int c0);
    coefficient_set_t expected_set;
    logic [31:0] status;
    logic [31:0] stamp;
    logic [31:0] train_register;
    logic [31:0] lo_first;
    logic [31:0] lo_last;
    logic [31:0] hi_first;
    logic [31:0] adc_first;
    logic [31:0] adc_last;
    logic [49:0] line_word;
    int a0;
    int block;

    read_register(STATUS_ADDR, status);
    if (status[1:0] !== 2'd0) fail($sformatf("case %s: STATUS phase %0d after the record", name, status[1:0]));
    if ((status & 32'hF0) !== 32'(case_status))
      fail($sformatf("case %s: STATUS bits 7:4 are 0x%02h, expected 0x%02h", name, status[7:0] & 8'hF0, case_status));
    if (case_swapped && count !== previous + 32'h0000_0001)
      fail($sformatf("case %s: RECORD_COUNT 0x%08h, expected one swap", name, count));
    if (!case_swapped && count !== previous + 32'h0001_0000)
      fail($sformatf("case %s: RECORD_COUNT 0x%08h, expected one rejection", name, count));

    // Alignment of the record
    read_record_word(STREAM_LO, 0, lo_first);
    read_record_word(STREAM_LO, RECORD_WORDS - 1, lo_last);
    read_record_word(STREAM_HI, 0, hi_first);
    read_record_word(STREAM_ADC, 0, adc_first);
    read_record_word(STREAM_ADC, RECORD_WORDS - 1, adc_last);
    read_register(ADC_STAMP_ADDR, stamp);
    c0 = -1;
    for (int n = 0; n < case_west_lines && c0 < 0; n++) begin
      line_word = u_play.vector_words[n];
      if (lo_first[23:0] != 0 && line_word[49] && line_word[48:25] === lo_first[23:0]) c0 = n;
      if (lo_first[23:0] == 0 && line_word[24] && line_word[23:0] === hi_first[23:0]) c0 = n;
    end
    a0 = -1;
    for (int n = 0; n + 1 < case_adc_lines && a0 < 0; n++) begin
      if (!case_odd && u_capture.vector_words[n][23:0] === adc_first[23:0]) a0 = n;
      if (case_odd && u_capture.vector_words[n][23:12] === adc_first[11:0] &&
          u_capture.vector_words[n + 1][11:0] === adc_first[23:12]) a0 = n;
    end
    note($sformatf("case %s: record starts at west line %0d, ADC line %0d, ADC_STAMP %0d", name, c0, a0, stamp));
    if (c0 < 0 || a0 < 0) begin
      fail($sformatf("case %s: record word 0 not found in the stimulus (lo %06h, adc %06h)", name, lo_first[23:0], adc_first[23:0]));
    end else begin
      line_word = u_play.vector_words[c0 + RECORD_WORDS - 1];
      if ((line_word[49] ? line_word[48:25] : 24'h0) !== lo_last[23:0])
        fail($sformatf("case %s: low-band record word 511 is %06h, west line %0d has %06h", name, lo_last[23:0],
                       c0 + RECORD_WORDS - 1, line_word[48:25]));
      if (!case_odd && u_capture.vector_words[a0 + RECORD_WORDS - 1][23:0] !== adc_last[23:0])
        fail($sformatf("case %s: ADC record word 511 is %06h, ADC line %0d has %06h", name, adc_last[23:0],
                       a0 + RECORD_WORDS - 1, u_capture.vector_words[a0 + RECORD_WORDS - 1][23:0]));
      if (case_odd && {u_capture.vector_words[a0 + RECORD_WORDS][11:0], u_capture.vector_words[a0 + RECORD_WORDS - 1][23:12]} !== adc_last[23:0])
        fail($sformatf("case %s: ADC record word 511 is %06h, not the pair of ADC lines %0d and %0d", name,
                       adc_last[23:0], a0 + RECORD_WORDS - 1, a0 + RECORD_WORDS));
      if (int'(stamp) != a0 + stamp_base)
        fail($sformatf("case %s: ADC_STAMP %0d, ADC line %0d has count %0d", name, stamp, a0, a0 + stamp_base));
    end

    if (case_swapped) begin
      if (c0 < case_trigger_line || c0 >= case_trigger_line + case_c0_count || a0 < c0 + case_q - case_a0_below ||
          a0 > c0 + case_q) begin
        fail($sformatf("case %s: alignment c0 %0d a0 %0d outside the grid", name, c0, a0));
        expected_set = case_initial;
      end else begin
        block = 2 * taps * ((c0 - case_trigger_line) * case_a0_count + (a0 - c0 - case_q + case_a0_below));
        expected_set = '0;
        for (int i = 0; i < taps; i++) begin
          expected_set = with_coefficient(expected_set, 0, i, expect_lines[block + i]);
          expected_set = with_coefficient(expected_set, 1, i, expect_lines[block + taps + i]);
        end
      end
      expect_sets(expected_set, expected_set, {"training case ", name});
      settle_swap(expected_set);
      read_register(TRAIN_CYCLES_ADDR, train_register);
      note($sformatf("case %s: TRAIN_CYCLES %0d", name, train_register[15:0]));
      if (train_register[15:0] == 0 || train_register[15:0] > 7000)
        fail($sformatf("case %s: TRAIN_CYCLES %0d", name, train_register[15:0]));
    end else begin
      expect_sets(case_initial, case_initial, {"rejected case ", name});
      u_filter_check.no_swap();
    end
  endtask

  task automatic run_training(input string which);
    string names [$];
    watchdog_cycles = 120000;
    if (which == "open") names = '{"open"};
    else names = '{"lag", "fullscale", "skip", "reject"};
    foreach (names[i]) run_training_case(names[i], which == "open", which == "open");
    // Latency is measured on a short stretch of random playback.
    u_play.valid_percent = '{70, 70};
    u_play.mode = 1;
    wait_core(200);
    u_play.mode = 0;
    wait_core(20);
  endtask

  // CLOSED LOOP
  // One record with STEP zero measures the loop delay, so that TRIGGER_OFFSET
  // lines the ADC record up with the band record.
  task automatic calibrate_loop(output int offset);
    logic [31:0] count;
    logic [31:0] lo_word [2];
    logic [31:0] adc_word [2];
    int c0;
    int cap_found;
    int source;

    write_register(STEP_ADDR, 32'h0);
    write_register(TRIGGER_OFFSET_ADDR, 32'h0);
    write_register(CTRL_ADDR, CTRL_ENABLE);
    read_register(RECORD_COUNT_ADDR, count);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_record(count, count, 20000, "loop calibration record");
    for (int k = 0; k < 2; k++) begin
      read_record_word(STREAM_LO, k, lo_word[k]);
      read_record_word(STREAM_ADC, k, adc_word[k]);
    end
    c0 = find_west(lo_word[0][23:0], lo_word[1][23:0]);
    calibration_c0 = c0;
    cap_found = u_capture.find_word(adc_word[0][23:0], 1'b0, 0);
    if (cap_found >= 0 && u_capture.hist_data[(cap_found + 1) & (HISTORY_SIZE - 1)] !== adc_word[1][23:0]) cap_found = -1;
    source = cap_found >= 0 ? u_capture.source_of(cap_found) : -1;
    if (c0 < 0 || source < 0) begin
      fail($sformatf("loop calibration: record not found in the history (west %0d, cap %0d)", c0, cap_found));
      offset = 1;
    end else begin
      offset = 2 * (c0 + LATENCY - source) + (u_plant.sample_shift ? 1 : 0);
      note($sformatf("loop calibration: band word 0 from edge %0d, ADC word 0 carries east edge %0d, TRIGGER_OFFSET %0d",
                     c0, source, offset));
    end
  endtask

  // RECORD_DATA of the readable record while the next record trains in the other bank. Both band streams are
  // read in both halves of their macros and compared with the west history, until the transform phase ends.
  task automatic check_readable_record(input int c0, input string what);
    int streams [8] = '{STREAM_LO, STREAM_HI, STREAM_LO, STREAM_HI, STREAM_LO, STREAM_HI, STREAM_LO, STREAM_HI};
    int words [8] = '{260, 12, 388, 300, 100, 450, 511, 200};
    logic [31:0] status;
    logic [31:0] data;
    logic [23:0] expected;
    int entry;
    int checked;

    if (c0 < 0) begin
      fail($sformatf("%s: the readable record was not found in the history", what));
      return;
    end
    wait_phase(PHASE_TRANSFORM, 3000, what);
    checked = 0;
    status = 32'(PHASE_TRANSFORM);
    while (int'(status[1:0]) == PHASE_TRANSFORM) begin
      read_record_word(streams[checked % 8], words[checked % 8], data);
      entry = (c0 + words[checked % 8]) & (HISTORY_SIZE - 1);
      expected = u_filter_check.west_valid[streams[checked % 8]][entry] === 1'b1 ?
                 u_filter_check.west_data[streams[checked % 8]][entry] : '0;
      if (data !== {8'd0, expected})
        fail($sformatf("%s: RECORD_DATA stream %0d word %0d is 0x%08h, the west history has %06h", what,
                       streams[checked % 8], words[checked % 8], data, expected));
      checked++;
      read_register(STATUS_ADDR, status);
    end
    note($sformatf("%s: %0d RECORD_DATA words checked", what, checked));
    if (checked < 16) fail($sformatf("%s: only %0d RECORD_DATA words checked in the transform phase", what, checked));
  endtask

  // RECORD_DATA at words of both bands of the record whose band word 0 was registered at west edge c0.
  task automatic expect_record_words(input int c0, input string what);
    int streams [6] = '{STREAM_LO, STREAM_HI, STREAM_LO, STREAM_HI, STREAM_LO, STREAM_HI};
    int words [6] = '{5, 5, 200, 300, 450, 511};
    logic [31:0] data;
    logic [23:0] expected;
    int entry;

    if (c0 < 0) begin
      fail($sformatf("%s: the readable record was not found in the history", what));
      return;
    end
    for (int k = 0; k < 6; k++) begin
      read_record_word(streams[k], words[k], data);
      entry = (c0 + words[k]) & (HISTORY_SIZE - 1);
      expected = u_filter_check.west_valid[streams[k]][entry] === 1'b1 ? u_filter_check.west_data[streams[k]][entry] : '0;
      if (data !== {8'd0, expected})
        fail($sformatf("%s: RECORD_DATA stream %0d word %0d is 0x%08h, the readable record's word is %06h", what,
                       streams[k], words[k], data, expected));
    end
  endtask

  function automatic int find_west(input logic [23:0] first, input logic [23:0] second);
    int entry;
    for (int e = core_edge; e > core_edge - HISTORY_SIZE + 8 && e > 1; e--) begin
      entry = e & (HISTORY_SIZE - 1);
      if (u_filter_check.west_valid[0][entry] === 1'b1 && u_filter_check.west_data[0][entry] === first &&
          u_filter_check.west_data[0][(e + 1) & (HISTORY_SIZE - 1)] === second)
        return e;
    end
    return -1;
  endfunction

  task automatic start_closed_loop(input int amplitude);
    u_plant.delay = 12;
    u_plant.sample_shift = 1'b1;
    u_plant.leak_gain[0] = 3277;
    u_plant.leak_lag[0] = future;
    u_plant.leak_gain[1] = -2621;
    u_plant.leak_lag[1] = -past;
    u_capture.mode = 2;
    u_play.valid_percent = '{80, 80};
    u_play.amplitude = amplitude;
    u_play.mode = 1;
    write_register(BAND_EDGE_ADDR, 32'h0000_2810);
    wait_core(200);
    u_play.valid_percent = '{100, 100};
    wait_core(50);
  endtask

  // Track one continuous record: returns after its swap with the new set known.
  task automatic follow_record(input int record, inout logic [31:0] count, output int first_new, output int last_old,
                               output int c0, output int train, input int offset = -1);
    logic [31:0] status;
    logic [31:0] previous;
    logic [31:0] training_count;
    logic [31:0] lo_word [2];
    logic [31:0] adc_last;
    coefficient_set_t set;
    int start;
    int previous_phase;
    int cap_found;
    int last_sample_edge;
    bit odd;

    // A calibrated TRIGGER_OFFSET is odd with the plant's sample shift.
    odd = offset < 0 ? u_plant.sample_shift : offset[0];
    start = core_edge;
    previous = count;
    previous_phase = -1;
    training_count = count;
    while (count[15:0] == previous[15:0] && core_edge - start < 20000) begin
      read_register(RECORD_COUNT_ADDR, count);
      read_register(STATUS_ADDR, status);
      // Design review DR-3: a capture seen after training must follow a swap.
      if (int'(status[1:0]) >= PHASE_TRANSFORM) training_count = count;
      if (int'(status[1:0]) == PHASE_CAPTURE && previous_phase >= PHASE_TRANSFORM) begin
        read_register(RECORD_COUNT_ADDR, count);
        if (count == training_count)
          fail($sformatf("record %0d: capture started with RECORD_COUNT still 0x%08h (DR-3)", record, count));
      end
      previous_phase = int'(status[1:0]);
      wait_core(40);
    end
    if (count[31:16] != previous[31:16]) fail($sformatf("record %0d was rejected (RECORD_COUNT 0x%08h)", record, count));
    if (count[15:0] == previous[15:0]) begin
      fail($sformatf("record %0d never swapped", record));
      finish_run();
    end

    read_set(ACTIVE_LO_ADDR, set);
    u_filter_check.expect_swap(set);
    wait_core(4);
    if (u_filter_check.swap_pending()) begin
      fail($sformatf("record %0d: no east word shows the new set %s", record, set_text(set, taps)));
      u_filter_check.set_active(set);
      u_filter_check.no_swap();
    end
    first_new = u_filter_check.last_first_new;
    last_old = u_filter_check.last_last_old;
    u_filter_check.expect_unknown_swap();

    // The last ADC sample of the record, at cap_in_data
    for (int k = 0; k < 2; k++) read_record_word(STREAM_LO, k, lo_word[k]);
    read_record_word(STREAM_ADC, RECORD_WORDS - 1, adc_last);
    c0 = find_west(lo_word[0][23:0], lo_word[1][23:0]);
    cap_found = u_capture.find_word(adc_last[23:0], odd, 0);
    last_sample_edge = cap_found >= 0 ? u_capture.core_edge_of(cap_found + (odd ? 1 : 0)) : -1;
    train = (first_new >= 0 && last_sample_edge >= 0) ? first_new - last_sample_edge : -1;
    note($sformatf("record %0d: band words from edge %0d, last ADC sample at edge %0d, new set at east edge %0d (old until %0d), train_cycles %0d, set %s",
                   record, c0, last_sample_edge, first_new, last_old, train, set_text(set, taps)));
    if (c0 < 0 || cap_found < 0) fail($sformatf("record %0d: record words not found in the history", record));
  endtask

  task automatic run_workload();
    int offset;
    int records;
    logic [31:0] count;
    int first_new [8];
    int last_old [8];
    int c0 [8];
    int train;
    longint error [8];
    longint floor_error;
    coefficient_set_t final_set;

    watchdog_cycles = 60000;
    records = 6;
    reset_all();
    read_taps();
    start_closed_loop(800);
    calibrate_loop(offset);

    write_register(STEP_ADDR, 32'd55000);
    write_register(TRIGGER_OFFSET_ADDR, 32'(offset));
    write_register(GRAD_SHIFT_ADDR, 32'd0);
    write_register(CTRL_ADDR, CTRL_ENABLE | CTRL_CONTINUOUS);
    read_register(RECORD_COUNT_ADDR, count);
    u_filter_check.expect_unknown_swap();
    write_register(TRIGGER_ADDR, 32'h1);

    for (int r = 1; r <= records; r++) begin
      follow_record(r, count, first_new[r], last_old[r], c0[r], train);
      if (train > train_cycles_max) train_cycles_max = train;
      if (train > 7000) fail($sformatf("record %0d trained in %0d cycles, above 7000", r, train));

      // Every record is played wholly with the newest set (DR-3).
      if (r >= 2 && last_old[r - 1] >= 0 && c0[r] >= 0 && c0[r] + LATENCY <= last_old[r - 1])
        fail($sformatf("record %0d: band word of edge %0d played with the set before record %0d's swap (east edge %0d)",
                       r, c0[r], r - 1, last_old[r - 1]));

      // Error seen by the record, from the plant
      error[r] = c0[r] >= 0 ? u_plant.residue_sum(c0[r] + LATENCY, c0[r] + LATENCY + RECORD_WORDS - 1) : 0;
      note($sformatf("record %0d: error power %0d", r, error[r]));
    end

    // The error falls record by record, down to the rounding floor of about one
    // LSB per sample.
    floor_error = 4 * RECORD_WORDS;
    for (int r = 2; r <= records; r++)
      if (error[r] >= error[r - 1] && error[r] > floor_error)
        fail($sformatf("record %0d: error power %0d did not fall from %0d", r, error[r], error[r - 1]));
    if (error[records] > error[1] / 20 && error[records] > floor_error)
      fail($sformatf("error power fell only from %0d to %0d", error[1], error[records]));

    // Stop: clearing enable aborts the record in progress, and no swap follows.
    write_register(CTRL_ADDR, 32'h0);
    wait_phase(PHASE_IDLE, 200, "stop of continuous training");
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'h80, "abort when enable is cleared");
    u_filter_check.no_swap();
    read_set(ACTIVE_LO_ADDR, final_set);
    note($sformatf("final set %s", set_text(final_set, taps)));
    wait_core(200);
  endtask

  // LONE RESETS
  // Make the number of core commands since the last reset even, so that the
  // TRIGGER that follows leaves it odd.
  task automatic even_commands();
    logic [31:0] data;
    if (core_commands % 2 == 1) read_register(STATUS_ADDR, data);
  endtask

  // Design review DR-6: after a lone reset nothing may start, swap or change for 10,000 cycles.
  task automatic watch_quiet(input int cycles, input logic [31:0] status, input logic [31:0] count,
                             input logic [31:0] ignored, input coefficient_set_t active_set, input string what);
    int start;
    coefficient_set_t got;
    start = core_edge;
    while (core_edge - start < cycles) begin
      expect_register(STATUS_ADDR, status, 32'hFF, {what, ": STATUS"});
      expect_register(RECORD_COUNT_ADDR, count, 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});
      expect_register(TRIGGER_IGNORED_ADDR, ignored, 32'hFFFF, {what, ": TRIGGER_IGNORED"});
      wait_core(400);
    end
    read_set(ACTIVE_LO_ADDR, got);
    if (!sets_equal(got, active_set, taps)) fail($sformatf("%s: active set changed to %s", what, set_text(got, taps)));
    if (u_filter_check.swap_pending()) fail($sformatf("%s: a swap was still expected", what));
  endtask

  task automatic expect_core_defaults(input string what);
    coefficient_set_t zero_set;
    logic [31:0] data;
    zero_set = '0;
    expect_register(STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": STATUS"});
    expect_register(TRIGGER_IGNORED_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": TRIGGER_IGNORED"});
    expect_register(RECORD_COUNT_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});
    expect_register(ADC_STAMP_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": ADC_STAMP"});
    expect_register(TRAIN_CYCLES_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": TRAIN_CYCLES"});
    read_register(RECORD_DATA_ADDR, data, SLVERR);
    if (data !== 32'h0) fail($sformatf("%s: RECORD_DATA with no record reads 0x%08h with SLVERR", what, data));
    expect_sets(zero_set, zero_set, what);
  endtask

  task automatic expect_cfg_defaults(input string what);
    expect_register(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
    expect_register(STEP_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": STEP"});
    expect_register(BAND_EDGE_ADDR, 32'h0000_0210, 32'hFFFF_FFFF, {what, ": BAND_EDGE"});
    expect_register(TRIGGER_OFFSET_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": TRIGGER_OFFSET"});
    expect_register(GRAD_SHIFT_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": GRAD_SHIFT"});
    expect_register(RECORD_ADDR_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": RECORD_ADDR"});
    expect_register(OUTPUT_MUTE_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": OUTPUT_MUTE"});
  endtask

  // Random playback with both sets loaded, set A active and set B in the shadow set.
  task automatic start_traffic(inout logic [31:0] state, output coefficient_set_t set_a, output coefficient_set_t set_b);
    reset_all();
    read_taps();
    wait_core(10);
    u_play.valid_percent = '{97, 97};
    u_play.amplitude = 2047;
    u_play.mode = 1;
    u_capture.mode = 3;
    random_set(state, set_a, 6000);
    random_set(state, set_b, 6000);
    write_shadow(set_a);
    u_filter_check.expect_swap(set_a);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "set A");
    write_shadow(set_b);
    expect_sets(set_b, set_a, "traffic start");
    write_register(STEP_ADDR, 32'h0);
  endtask

  // Issue one core read and assert core_rst_n while it waits for the core.
  task automatic core_reset_during_read(input logic [11:0] address);
    logic [31:0] data;
    fork
      begin
        read_register(address, data, SLVERR);
        if (data !== 32'h0) note($sformatf("read answered with SLVERR carries 0x%08h", data));
      end
      begin
        @(negedge core_clk);
        while (!(cfg_clk === 1'b0 && s_axil_arvalid && s_axil_arready)) @(negedge core_clk);
        @(posedge cfg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_commands = 0;
      end
    join
  endtask

  // Short core resets against a shadow write, the reset one core cycle later each time,
  // so that the write meets every phase of the reset and its release. A write answered
  // with SLVERR must have no effect, so its coefficient still reads zero afterwards.
  task automatic short_core_resets(input int count);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    int slverr_count;

    slverr_count = 0;
    for (int shift = 0; shift < count; shift++) begin
      address = SHADOW_LO_ADDR + 12'(4 * (shift % taps));
      value = 32'h0000_0101 + 32'(shift);
      fork
        u_axi.write(address, value, response);
        begin
          @(negedge core_clk);
          while (s_axil_awvalid !== 1'b1) @(negedge core_clk);
          wait_core(shift);
          core_rst_n = 1'b0;
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      core_commands = 0;
      wait_core(20);
      read_register(address, data);
      if (response === SLVERR) slverr_count++;
      if (response === SLVERR && data !== 32'h0)
        fail($sformatf("write 0x%03h = 0x%08h answered with SLVERR at a short core reset %0d cycles after it, but the register reads 0x%08h",
                       address, value, shift, data));
      else if (response === OKAY && data !== 32'h0 && data !== value)
        fail($sformatf("write 0x%03h = 0x%08h at a short core reset %0d cycles after it reads back 0x%08h", address, value,
                       shift, data));
      else if (response !== OKAY && response !== SLVERR)
        fail($sformatf("write 0x%03h at a short core reset %0d cycles after it: response %b", address, shift, response));
    end
    note($sformatf("short core resets: %0d of %0d writes answered with SLVERR", slverr_count, count));
  endtask

  // The first core access after the release may still meet the reset, but once one is
  // answered with OKAY every later one must be, and the trainer reads idle with no flags.
  task automatic first_core_accesses(input string what);
    logic [31:0] data;
    logic [1:0] response;
    int first_okay;
    bit okay_seen;
    okay_seen = 1'b0;
    first_okay = -1;
    for (int tries = 0; tries < 8; tries++) begin
      u_axi.read(STATUS_ADDR, data, response);
      if (response === OKAY && !okay_seen) begin
        okay_seen = 1'b1;
        first_okay = tries;
        if (data !== 32'h0) fail($sformatf("%s: STATUS 0x%08h in the first access after core reset", what, data));
      end else if (response !== OKAY && okay_seen) begin
        fail($sformatf("%s: SLVERR after an OKAY following core reset", what));
      end
    end
    note($sformatf("%s: first OKAY core access after core reset: access %0d", what, first_okay));
    if (first_okay < 0 || first_okay > 2)
      fail($sformatf("%s: core accesses still refused after core reset (%0d)", what, first_okay));
  endtask

  task automatic run_reset_core();
    logic [31:0] state;
    logic [31:0] data;
    logic [31:0] count;
    coefficient_set_t set_a;
    coefficient_set_t set_b;
    coefficient_set_t zero_set;

    watchdog_cycles = 60000;
    state = 32'hC0DE_0001;
    zero_set = '0;
    start_traffic(state, set_a, set_b);
    write_register(CTRL_ADDR, CTRL_ENABLE);

    // Mid-record, with an odd number of commands and TRIGGER last
    even_commands();
    write_register(TRIGGER_ADDR, 32'h1);
    note($sformatf("core reset mid-record after %0d core commands", core_commands));
    wait_core(200);
    core_rst_n = 1'b0;
    core_commands = 0;
    wait_core(6);
    read_register(STATUS_ADDR, data, SLVERR);
    write_register(SHADOW_LO_ADDR, 32'h0000_1234, SLVERR);
    write_register(TRIGGER_ADDR, 32'h1, SLVERR);
    write_register(COEF_SWAP_ADDR, 32'h1, SLVERR);
    expect_register(CTRL_ADDR, CTRL_ENABLE, 32'hFFFF_FFFF, "cfg register during core reset");
    wait_core(10);
    core_rst_n = 1'b1;
    wait_core(12);
    expect_core_defaults("after core reset");
    expect_register(CTRL_ADDR, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after core reset");
    watch_quiet(10000, 32'h0, 32'h0, 32'h0, zero_set, "after core reset mid-record");

    // Training works again, and with STEP zero it swaps in the shadow set.
    write_shadow(set_b);
    read_register(RECORD_COUNT_ADDR, count);
    u_filter_check.expect_swap(set_b);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_record(count, count, 20000, "record after core reset");
    if (count !== 32'h1) fail($sformatf("record after core reset: RECORD_COUNT 0x%08h", count));
    u_filter_check.wait_swap(200, "record after core reset");
    expect_sets(set_b, set_b, "record after core reset");

    // Mid-record again, with a core read waiting when the reset begins
    write_register(TRIGGER_ADDR, 32'h1);
    wait_core(100);
    core_reset_during_read(ACTIVE_LO_ADDR);
    wait_core(20);
    core_rst_n = 1'b1;

    first_core_accesses("second core reset");
    expect_core_defaults("after second core reset");
    short_core_resets(16);
    wait_core(200);
    u_play.mode = 0;
    wait_core(30);
  endtask

  // Release cfg_rst_n while an access is presented, at a negedge of core_clk with
  // cfg_clk at the given level.
  int cfg_release_edge;

  task automatic release_cfg_reset(input logic cfg_level);
    @(negedge core_clk);
    while (!(s_axil_arvalid === 1'b1 || s_axil_awvalid === 1'b1) || cfg_clk !== cfg_level) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    cfg_release_edge = u_axi.cfg_edge;
  endtask

  // The two-stage release ends the cfg reset at the second cfg_clk rising edge after
  // cfg_rst_n rises. The port sees the access at the third and completes the handshake
  // with its registered ready at the fourth, and accepts nothing before.
  task automatic expect_first_accept(input string what);
    int edges;
    edges = u_axi.accept_edge - cfg_release_edge;
    note($sformatf("%s: access accepted at cfg_clk rising edge %0d after the release", what, edges));
    if (edges != 4)
      fail($sformatf("%s: the access presented during the reset was accepted at cfg_clk rising edge %0d after cfg_rst_n rose, expected 4",
                     what, edges));
  endtask

  task automatic run_reset_cfg();
    logic [31:0] state;
    logic [31:0] data;
    logic [31:0] status;
    coefficient_set_t set_a;
    coefficient_set_t set_b;

    watchdog_cycles = 60000;
    state = 32'hC0DE_0002;
    start_traffic(state, set_a, set_b);
    write_register(CTRL_ADDR, CTRL_ENABLE | CTRL_CONTINUOUS);

    // Design review DR-7: cfg reset alone mid-capture aborts without a swap.
    even_commands();
    write_register(TRIGGER_ADDR, 32'h1);
    note($sformatf("cfg reset mid-record after %0d core commands", core_commands));
    wait_core(150);
    cfg_rst_n = 1'b0;
    core_commands = 0;
    wait_core(40);

    // The first access after the release is served, with its read presented during the reset.
    fork
      read_register(CTRL_ADDR, data);
      release_cfg_reset(1'b0);
    join
    if (data !== 32'h0) fail($sformatf("CTRL 0x%08h in the first access after cfg reset", data));
    expect_first_accept("first cfg reset");
    expect_cfg_defaults("after cfg reset");
    read_register(STATUS_ADDR, status);
    if (status[1:0] !== 2'd0 || status[7] !== 1'b1)
      fail($sformatf("STATUS 0x%02h after cfg reset mid-record, expected idle and aborted", status[7:0]));
    expect_sets(set_a, set_a, "after cfg reset abort");
    expect_register(RECORD_COUNT_ADDR, 32'h0, 32'hFFFF_FFFF, "RECORD_COUNT after cfg reset");
    expect_register(TRIGGER_IGNORED_ADDR, 32'h0, 32'hFFFF_FFFF, "TRIGGER_IGNORED after cfg reset");
    watch_quiet(10000, status & 32'hFF, 32'h0, 32'h0, set_a, "after cfg reset mid-record");

    // A response pending at the reset is lost, and the write in the first cycle afterwards lands.
    fork
      begin
        logic [1:0] lost_response;
        u_axi.read(TRIGGER_IGNORED_ADDR, data, lost_response);
      end
      begin
        @(negedge core_clk);
        while (!(cfg_clk === 1'b0 && s_axil_arvalid && s_axil_arready)) @(negedge core_clk);
        @(posedge cfg_clk);
        @(negedge core_clk);
        u_axi.cancel = 1'b1;
        cfg_rst_n = 1'b0;
        core_commands = 0;
      end
    join
    wait_core(30);
    u_axi.cancel = 1'b0;
    fork
      write_register(STEP_ADDR, 32'h0000_4321);
      release_cfg_reset(1'b1);
    join
    expect_first_accept("second cfg reset");
    expect_register(STEP_ADDR, 32'h0000_4321, 32'hFFFF_FFFF, "STEP written first after cfg reset");
    expect_sets(set_a, set_a, "after second cfg reset");
    wait_core(200);
    u_play.mode = 0;
    wait_core(30);
  endtask

  // ADC_STAMP and the ADC record words 0, 1, word and word + 1 against the cap_in history.
  // Count 0 belongs to the third cap_clk rising edge after cap_rst_n rises.
  task automatic check_adc_record(input string what, input int word, output logic [31:0] stamp);
    logic [31:0] adc_word [2];
    logic [31:0] data;
    int found;
    int entry;

    read_register(ADC_STAMP_ADDR, stamp);
    for (int k = 0; k < 2; k++) read_record_word(STREAM_ADC, k, adc_word[k]);
    found = u_capture.find_word(adc_word[0][23:0], 1'b0, 0);
    if (found >= 0 && u_capture.hist_data[(found + 1) & (HISTORY_SIZE - 1)] !== adc_word[1][23:0]) found = -1;
    if (found < 0) begin
      fail($sformatf("%s: ADC record word 0 not found in the cap_in history", what));
      return;
    end
    note($sformatf("%s: ADC record word 0 was sampled in cap cycle %0d after the reset, ADC_STAMP %0d", what,
                   u_capture.index_of(found), stamp));
    if (u_capture.index_of(found) - int'(stamp) != 2)
      fail($sformatf("%s: cap count %0d for the word of cap cycle %0d after the reset", what, stamp, u_capture.index_of(found)));
    for (int k = word; k < word + 2; k++) begin
      read_record_word(STREAM_ADC, k, data);
      entry = (found + k) & (HISTORY_SIZE - 1);
      if (u_capture.hist_valid[entry] !== 1'b1 || data[23:0] !== u_capture.hist_data[entry])
        fail($sformatf("%s: ADC record word %0d (count 0x%06h) is %06h, cap cycle %0d sampled %06h", what, k,
                       stamp + 32'(k), data[23:0], u_capture.index_of(found + k), u_capture.hist_data[entry]));
    end
  endtask

  task automatic run_reset_cap();
    logic [31:0] state;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] stamp;
    coefficient_set_t set_a;
    coefficient_set_t set_b;

    watchdog_cycles = 60000;
    state = 32'hC0DE_0003;
    start_traffic(state, set_a, set_b);
    write_register(CTRL_ADDR, CTRL_ENABLE);

    // Mid-record, with an odd number of commands
    read_register(RECORD_COUNT_ADDR, count);
    even_commands();
    write_register(TRIGGER_ADDR, 32'h1);
    note($sformatf("cap reset mid-record after %0d core commands", core_commands));
    wait_core(100);
    @(negedge cap_clk);
    cap_rst_n = 1'b0;
    repeat (20) @(negedge cap_clk);
    cap_rst_n = 1'b1;
    wait_record(count, count, 20000, "record across cap reset");
    if (count !== 32'h0001_0000) fail($sformatf("record across cap reset: RECORD_COUNT 0x%08h, expected a rejection", count));
    read_register(STATUS_ADDR, status);
    if (status[1:0] !== 2'd0 || status[4] !== 1'b1)
      fail($sformatf("STATUS 0x%02h after the rejected record, expected idle with fifo_error", status[7:0]));
    expect_sets(set_b, set_a, "after the rejected record");
    watch_quiet(10000, status & 32'hFF, 32'h0001_0000, 32'h0, set_a, "after cap reset mid-record");

    // The next record trains, and the cap count restarted with the reset.
    write_register(STATUS_ADDR, 32'hF0);
    expect_register(STATUS_ADDR, 32'h0, 32'hF3, "STATUS after W1C");
    u_filter_check.expect_swap(set_b);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_record(count, count, 20000, "record after cap reset");
    if (count !== 32'h0001_0001) fail($sformatf("record after cap reset: RECORD_COUNT 0x%08h", count));
    u_filter_check.wait_swap(200, "record after cap reset");
    expect_register(STATUS_ADDR, 32'h0, 32'h13, "STATUS after a clean record");
    check_adc_record("record after cap reset", 1, stamp);

    // The cap count is kept in parts with registered carries, and the middle part carries at
    // 0x8000. A record whose ADC words pass that count must train, with its stamp and words
    // following the cap cycles.
    while (u_capture.cap_index < 32'h8000 - 256) wait_core(200);
    read_register(RECORD_COUNT_ADDR, count);
    u_filter_check.expect_swap(set_b);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_record(count, count, 20000, "record across cap count 0x8000");
    if (count !== 32'h0001_0002) fail($sformatf("record across cap count 0x8000: RECORD_COUNT 0x%08h", count));
    read_register(ADC_STAMP_ADDR, stamp);
    if (stamp >= 32'h8000 || stamp + RECORD_WORDS <= 32'h8000)
      fail($sformatf("record across cap count 0x8000: ADC_STAMP 0x%06h, the record does not pass the count", stamp));
    else
      check_adc_record("record across cap count 0x8000", int'(32'h7FFF - stamp), stamp);
    wait_core(100);
    u_play.mode = 0;
    wait_core(30);
  endtask

  // CAPTURE FIFO
  task automatic wait_rejection(inout logic [31:0] count, input int limit_cycles, input string what);
    logic [31:0] previous;
    int start;
    previous = count;
    start = core_edge;
    while (count[31:16] == previous[31:16] && core_edge - start < limit_cycles) begin
      wait_core(100);
      read_register(RECORD_COUNT_ADDR, count);
    end
    if (count[31:16] == previous[31:16]) fail($sformatf("%s: no record was rejected", what));
  endtask

  task automatic wait_clean_swap(inout logic [31:0] count, input int limit_cycles, input string what);
    logic [31:0] previous;
    int start;
    previous = count;
    start = core_edge;
    while (count[15:0] == previous[15:0] && core_edge - start < limit_cycles) begin
      wait_core(100);
      read_register(RECORD_COUNT_ADDR, count);
    end
    if (count[15:0] == previous[15:0]) fail($sformatf("%s: training did not go on (RECORD_COUNT 0x%08h)", what, count));
  endtask

  task automatic expect_fifo_error(input string what);
    logic [31:0] status;
    read_register(STATUS_ADDR, status);
    if (status[4] !== 1'b1) fail($sformatf("%s: STATUS.fifo_error clear (0x%02h)", what, status[7:0]));
    write_register(STATUS_ADDR, STATUS_FIFO_ERROR);
    read_register(STATUS_ADDR, status);
    if (status[4] !== 1'b0) fail($sformatf("%s: STATUS.fifo_error not cleared by W1C", what));
  endtask

  // Cap reset during a capture starts the FIFO again, and the records after it train.
  task automatic restart_fifo(inout logic [31:0] count, input string what);
    wait_phase(PHASE_CAPTURE, 6000, what);
    @(negedge cap_clk);
    cap_rst_n = 1'b0;
    repeat (8) @(negedge cap_clk);
    cap_rst_n = 1'b1;
    read_register(RECORD_COUNT_ADDR, count);
    wait_clean_swap(count, 12000, what);
  endtask

  // Move cap_clk by step words in the transform phase of every record, so that the record after it
  // meets the FIFO that many words fuller, or emptier for a negative step. Record 0 is the next one
  // captured. Returns the first record rejected, or -1 if none was up to record last.
  task automatic fifo_staircase(input int step, input int last, inout logic [31:0] count, output int first);
    logic [31:0] status;
    logic [31:0] previous;
    int start;
    first = -1;
    for (int record = 0; record <= last && first < 0; record++) begin
      previous = count;
      start = core_edge;
      status = '0;
      while (int'(status[1:0]) != PHASE_TRANSFORM && count[31:16] == previous[31:16] && core_edge - start < 6000) begin
        read_register(STATUS_ADDR, status);
        read_register(RECORD_COUNT_ADDR, count);
      end
      if (count[31:16] != previous[31:16]) begin
        first = record;
      end else if (int'(status[1:0]) != PHASE_TRANSFORM) begin
        fail($sformatf("record %0d of the FIFO steps never reached the transform phase", record));
        return;
      end else begin
        u_capture.shift(step * period_ps);
        wait_clean_swap(count, 6000, $sformatf("record %0d of the FIFO steps", record));
      end
    end
  endtask

  task automatic run_fifo();
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] stamp;

    watchdog_cycles = 100000;
    reset_all();
    read_taps();
    wait_core(10);
    u_play.valid_percent = '{97, 97};
    u_play.mode = 1;
    u_capture.mode = 3;
    write_register(STEP_ADDR, 32'h0);
    write_register(CTRL_ADDR, CTRL_ENABLE | CTRL_CONTINUOUS);
    read_register(RECORD_COUNT_ADDR, count);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_clean_swap(count, 20000, "first record");
    if (count[31:16] != 0) fail($sformatf("first record rejected with nominal clocks (RECORD_COUNT 0x%08h)", count));

    // A cap_in_valid gap near the start of a capture
    wait_phase(PHASE_TRANSFORM, 8000, "training before the gap");
    wait_phase(PHASE_CAPTURE, 8000, "capture before the gap");
    u_capture.make_gap(3);
    previous = count;
    wait_rejection(count, 4000, "cap_in_valid gap");
    expect_fifo_error("cap_in_valid gap");
    wait_clean_swap(count, 12000, "after the gap");
    note($sformatf("gap: RECORD_COUNT 0x%08h", count));

    // A gap longer than the FIFO runs it empty. The stream keeps its alignment, so only
    // the record that needs the gap is rejected.
    wait_phase(PHASE_TRANSFORM, 8000, "training before the long gap");
    wait_phase(PHASE_CAPTURE, 8000, "capture before the long gap");
    u_capture.make_gap(48);
    wait_rejection(count, 4000, "long cap_in_valid gap");
    expect_fifo_error("long cap_in_valid gap");
    wait_clean_swap(count, 12000, "after the long gap");
    check_adc_record("after the long gap", RECORD_WORDS - 2, stamp);
    note($sformatf("long gap: RECORD_COUNT 0x%08h", count));

    // Overflow and underflow, each from a fresh elastic start. The FIFO loses no word up to
    // FIFO_LEAD_WORDS of lead or FIFO_LAG_WORDS of lag, so the step gives the first record that
    // is rejected. In steps of 4 words the lead rests at 4 and then 8 words for a whole record,
    // so a full flag that fires early at either shows as an early rejection.
    for (int direction = 0; direction < 2; direction++) begin
      string event_name;
      int step;
      int margin;
      int expected;
      int first;
      event_name = direction == 0 ? "overflow" : "underflow";
      step = 4;
      margin = direction == 0 ? FIFO_LEAD_WORDS : FIFO_LAG_WORDS;
      expected = margin / step + 1;
      restart_fifo(count, direction == 0 ? "before the overflow" : "after the overflow");
      fifo_staircase(direction == 0 ? step : -step, expected, count, first);
      note($sformatf("%s: first rejected record %0d, %0d words from the start, predicted %0d", event_name, first,
                     first * step, expected));
      if (first != expected)
        fail($sformatf("%s in steps of %0d words: rejection began at record %0d, predicted record %0d", event_name, step,
                       first, expected));
      expect_fifo_error(event_name);
      read_register(RECORD_COUNT_ADDR, previous);
      wait_record(previous, count, 6000, {"continuous training after the ", event_name});
      if (count[15:0] != previous[15:0]) fail($sformatf("%s: a record swapped after the first rejection", event_name));
      note($sformatf("%s: RECORD_COUNT 0x%08h", event_name, count));
    end
    restart_fifo(count, "after the underflow");

    write_register(CTRL_ADDR, 32'h0);
    wait_phase(PHASE_IDLE, 200, "stop");
    u_play.mode = 0;
    wait_core(30);
  endtask

  // IDLE BAND, DESIGN REVIEW DR-5
  task automatic run_idle_band();
    int offset;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] state;
    coefficient_set_t set;
    coefficient_set_t got;

    watchdog_cycles = 60000;
    reset_all();
    read_taps();
    start_closed_loop(800);
    calibrate_loop(offset);
    state = 32'h1D1E_0005;
    random_set(state, set, 3000);
    write_shadow(set);
    u_filter_check.expect_swap(set);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "initial set");
    write_register(STEP_ADDR, 32'd55000);
    write_register(TRIGGER_OFFSET_ADDR, 32'(offset));

    for (int band = 0; band < 2; band++) begin
      u_play.hold_low = '{band == 0, band == 1};
      write_register(STATUS_ADDR, 32'hF0);
      wait_core(20);
      read_register(RECORD_COUNT_ADDR, count);
      u_filter_check.expect_swap(set);
      write_register(CTRL_ADDR, CTRL_ENABLE | CTRL_CONTINUOUS);
      write_register(TRIGGER_ADDR, 32'h1);
      if (band == 0) check_readable_record(calibration_c0, "calibration record while the next record trains");
      for (int r = 0; r < 2; r++) begin
        wait_clean_swap(count, 20000, $sformatf("band %0d held low, record %0d", band, r));
        read_register(STATUS_ADDR, status);
        if (status[5] !== (band == 0) || status[6] !== (band == 1))
          fail($sformatf("band %0d held low: STATUS 0x%02h", band, status[7:0]));
        read_set(ACTIVE_LO_ADDR, got);
        if (!sets_equal(got, set, taps))
          fail($sformatf("band %0d held low, record %0d: active set %s, expected unchanged %s", band, r,
                         set_text(got, taps), set_text(set, taps)));
      end
      write_register(CTRL_ADDR, 32'h0);
      wait_phase(PHASE_IDLE, 200, "stop");
      u_filter_check.no_swap();
      expect_sets(set, set, $sformatf("band %0d held low", band));
    end
    u_play.hold_low = '{0, 0};
    u_play.valid_percent = '{90, 90};
    wait_core(200);
  endtask

  // REGISTER MAP AND COLLISIONS
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] count;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] state;
    coefficient_set_t set_a;
    coefficient_set_t set_b;
    coefficient_set_t zero_set;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h044, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};
    logic [31:0] first_words [2];
    int first_c0;

    watchdog_cycles = 60000;
    state = 32'h4E60_0007;
    zero_set = '0;
    reset_all();
    read_taps();
    u_play.valid_percent = '{90, 95};
    u_play.mode = 1;
    u_capture.mode = 3;
    u_axi.response_delay = 2;

    // Reset values
    expect_info("reset value");
    expect_cfg_defaults("reset value");
    expect_core_defaults("reset value");

    // Field widths of the cfg registers
    write_register(CTRL_ADDR, 32'hFFFF_FFFC);
    expect_register(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL reserved bits");
    write_register(STEP_ADDR, 32'hFFFF_FFFF);
    expect_register(STEP_ADDR, 32'h0000_FFFF, 32'hFFFF_FFFF, "STEP width");
    write_register(BAND_EDGE_ADDR, 32'hFFFF_FFFF);
    expect_register(BAND_EDGE_ADDR, 32'h0000_3F3F, 32'hFFFF_FFFF, "BAND_EDGE width");
    write_register(TRIGGER_OFFSET_ADDR, 32'hFFFF_FFFF);
    expect_register(TRIGGER_OFFSET_ADDR, 32'h0000_0FFF, 32'hFFFF_FFFF, "TRIGGER_OFFSET width");
    write_register(GRAD_SHIFT_ADDR, 32'hFFFF_FFFF);
    expect_register(GRAD_SHIFT_ADDR, 32'h0000_001F, 32'hFFFF_FFFF, "GRAD_SHIFT width");
    write_register(RECORD_ADDR_ADDR, 32'hFFFF_FFFF);
    expect_register(RECORD_ADDR_ADDR, 32'h0000_07FF, 32'hFFFF_FFFF, "RECORD_ADDR width");
    write_register(OUTPUT_MUTE_ADDR, 32'hFFFF_FFFF);
    expect_register(OUTPUT_MUTE_ADDR, 32'h0000_0003, 32'hFFFF_FFFF, "OUTPUT_MUTE width");
    write_register(INFO_ADDR, 32'hFFFF_FFFF);
    expect_info("after a write of all ones");

    // Every field clears, including the bits that are set at reset
    write_register(STEP_ADDR, 32'h0);
    expect_register(STEP_ADDR, 32'h0, 32'hFFFF_FFFF, "STEP cleared");
    write_register(BAND_EDGE_ADDR, 32'h0);
    expect_register(BAND_EDGE_ADDR, 32'h0, 32'hFFFF_FFFF, "BAND_EDGE cleared");
    write_register(TRIGGER_OFFSET_ADDR, 32'h0);
    expect_register(TRIGGER_OFFSET_ADDR, 32'h0, 32'hFFFF_FFFF, "TRIGGER_OFFSET cleared");
    write_register(GRAD_SHIFT_ADDR, 32'h0);
    expect_register(GRAD_SHIFT_ADDR, 32'h0, 32'hFFFF_FFFF, "GRAD_SHIFT cleared");
    write_register(RECORD_ADDR_ADDR, 32'h0);
    expect_register(RECORD_ADDR_ADDR, 32'h0, 32'hFFFF_FFFF, "RECORD_ADDR cleared");
    write_register(OUTPUT_MUTE_ADDR, 32'h0);
    expect_register(OUTPUT_MUTE_ADDR, 32'h0, 32'hFFFF_FFFF, "OUTPUT_MUTE cleared");
    write_register(BAND_EDGE_ADDR, 32'h0000_0210);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hA5A5_A5A5);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end

    // Coefficient registers: sign extension, indices beyond TAPS, read-only active set
    write_register(SHADOW_LO_ADDR, 32'h0000_8001);
    expect_register(SHADOW_LO_ADDR, 32'hFFFF_8001, 32'hFFFF_FFFF, "SHADOW_LO[0] sign extension");
    write_register(SHADOW_HI_ADDR + 12'(4 * (taps - 1)), 32'hFFFF_7FFF);
    expect_register(SHADOW_HI_ADDR + 12'(4 * (taps - 1)), 32'h0000_7FFF, 32'hFFFF_FFFF, "SHADOW_HI[TAPS-1]");
    for (int i = taps; i < 16; i++) begin
      write_register(SHADOW_LO_ADDR + 12'(4 * i), 32'h0000_1111);
      expect_register(SHADOW_LO_ADDR + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "SHADOW_LO beyond TAPS");
      expect_register(ACTIVE_HI_ADDR + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "ACTIVE_HI beyond TAPS");
    end
    u_axi.write(ACTIVE_LO_ADDR, 32'h0000_2222, write_response);
    expect_register(ACTIVE_LO_ADDR, 32'h0, 32'hFFFF_FFFF, "ACTIVE_LO[0] after a write");

    // Write and read presented in the same cycle: the read returns the written value.
    u_axi.write_read(STEP_ADDR, 32'h0000_1357, STEP_ADDR, write_response, data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h0000_1357)
      fail($sformatf("STEP write and read together: %b %b 0x%08h", write_response, read_response, data));
    u_axi.write_read(SHADOW_LO_ADDR + 12'h4, 32'hFFFF_9ABC, SHADOW_LO_ADDR + 12'h4, write_response, data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'hFFFF_9ABC)
      fail($sformatf("SHADOW_LO[1] write and read together: %b %b 0x%08h", write_response, read_response, data));
    write_register(STEP_ADDR, 32'h0);

    // TRIGGER with enable clear is ignored and counted, and a write clears the count.
    write_register(TRIGGER_ADDR, 32'h1);
    write_register(TRIGGER_ADDR, 32'h1);
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(TRIGGER_IGNORED_ADDR, 32'd3, 32'hFFFF_FFFF, "TRIGGER_IGNORED");
    expect_register(STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "STATUS after ignored triggers");
    u_axi.write_read(TRIGGER_IGNORED_ADDR, 32'h0, TRIGGER_IGNORED_ADDR, write_response, data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h0)
      fail($sformatf("TRIGGER_IGNORED clear and read together: %b %b 0x%08h", write_response, read_response, data));

    // COEF_SWAP while idle
    random_set(state, set_a, 8000);
    random_set(state, set_b, 8000);
    write_shadow(set_a);
    u_filter_check.expect_swap(set_a);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "COEF_SWAP while idle");
    write_shadow(set_b);
    expect_sets(set_b, set_a, "shadow B, active A");

    // While the first record trains: shadow writes and COEF_SWAP are refused,
    // and RECORD_DATA has no record yet. STEP is zero, so the record swaps in set B.
    // The OUTPUT_MUTE writes above started a hold-off, which must be over so that the
    // checks below meet the capture.
    write_register(CTRL_ADDR, CTRL_ENABLE);
    read_register(RECORD_COUNT_ADDR, count);
    wait_holdoff();
    write_register(TRIGGER_ADDR, 32'h1);
    u_filter_check.expect_swap(set_b);
    wait_phase(PHASE_CAPTURE, 200, "first record");
    write_register(SHADOW_LO_ADDR, 32'h0000_0777, SLVERR);
    write_register(COEF_SWAP_ADDR, 32'h1, SLVERR);
    read_register(RECORD_DATA_ADDR, data, SLVERR);
    if (data !== 32'h0) fail($sformatf("RECORD_DATA answered with SLVERR carries 0x%08h", data));
    write_register(TRIGGER_ADDR, 32'h1);
    wait_core(60);
    if (!u_filter_check.swap_pending()) fail("refused COEF_SWAP changed the east output");
    wait_phase(PHASE_TRANSFORM, 2000, "first record");
    write_register(SHADOW_HI_ADDR, 32'h0000_0777, SLVERR);
    write_register(COEF_SWAP_ADDR, 32'h1, SLVERR);
    if (!u_filter_check.swap_pending()) fail("refused COEF_SWAP changed the east output");
    wait_record(count, count, 20000, "first record");
    u_filter_check.wait_swap(200, "first record");
    expect_sets(set_b, set_b, "after the first record");
    expect_register(TRIGGER_IGNORED_ADDR, 32'd1, 32'hFFFF_FFFF, "TRIGGER while capturing");
    read_register(TRAIN_CYCLES_ADDR, data);
    note($sformatf("first record: TRAIN_CYCLES %0d", data[15:0]));
    if (data[15:0] == 0 || data[15:0] > 7000 || data[31:16] !== '0) fail($sformatf("TRAIN_CYCLES 0x%08h", data));
    read_record_word(STREAM_LO, 5, data);
    if (data[31:24] !== '0) fail($sformatf("RECORD_DATA 0x%08h has upper bits set", data));
    read_record_word(3, 5, data);
    if (data !== 32'h0) fail($sformatf("RECORD_DATA of stream 3 reads 0x%08h", data));

    // An aborted record ends no record, so RECORD_DATA gives the first record's words
    // through two aborted records in a row, during their captures and after them.
    read_record_word(STREAM_LO, 0, first_words[0]);
    read_record_word(STREAM_LO, 1, first_words[1]);
    first_c0 = find_west(first_words[0][23:0], first_words[1][23:0]);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_phase(PHASE_CAPTURE, 200, "second record");
    wait_core(600);
    expect_record_words(first_c0, "during the second record");
    write_register(CTRL_ADDR, 32'h0);
    wait_phase(PHASE_IDLE, 200, "abort");
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'h83, "STATUS after abort");
    write_register(STATUS_ADDR, 32'h0000_000F);
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'h80, "STATUS W1C of other bits");
    write_register(STATUS_ADDR, STATUS_ABORTED);
    expect_register(STATUS_ADDR, 32'h0, 32'h80, "STATUS W1C of aborted");
    write_register(STATUS_ADDR, STATUS_LO_SKIPPED | STATUS_HI_SKIPPED | STATUS_FIFO_ERROR);
    expect_register(STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "STATUS W1C of every flag");
    expect_sets(set_b, set_b, "after abort");
    write_register(CTRL_ADDR, CTRL_ENABLE);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_phase(PHASE_CAPTURE, 200, "third record");
    wait_core(600);
    expect_record_words(first_c0, "during the third record");
    write_register(CTRL_ADDR, 32'h0);
    wait_phase(PHASE_IDLE, 200, "abort");
    expect_record_words(first_c0, "after two aborted records");
    expect_register(RECORD_COUNT_ADDR, 32'h1, 32'hFFFF_FFFF, "RECORD_COUNT after aborts");

    // INFO read presented during a cfg reset, accepted at the first possible edge and served in full
    cfg_rst_n = 1'b0;
    core_commands = 0;
    wait_core(30);
    fork
      read_register(INFO_ADDR, data);
      release_cfg_reset(1'b1);
    join
    expect_first_accept("INFO read at the cfg reset release");
    check_info(data, "first read after cfg reset");

    u_axi.response_delay = 0;
    wait_core(100);
    u_play.mode = 0;
    wait_core(30);
  endtask

  // SCAN MODE
  // scan_mode is set before the first clock edge, and the design's functional clock ports never move.
  // scan_en stays low, because a netlist shifts its chains while it is high. The clock gate top sets
  // with_test_enable to add a stretch with scan_en high, in which it checks the gated clocks.
  bit with_test_enable = 1'b0;

  task automatic run_scan();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] stamp;
    logic [31:0] state;
    coefficient_set_t set;

    watchdog_cycles = 20000;
    state = 32'h5CA7_0001;
    scan_mode = 1'b1;
    scan_clocking = 1'b1;
    u_capture.scan_clocking = 1'b1;
    u_play.valid_percent = '{90, 90};
    u_play.amplitude = 2047;
    u_play.mode = 1;
    u_capture.mode = 3;

    // Release on scan_clk. The filter checker takes the core release under playback, the cfg port
    // must accept at the fourth edge, and the ADC record below shows cap count 0 at the third.
    wait_core(24);
    core_rst_n = 1'b1;
    wait_core(3);
    fork
      read_register(CTRL_ADDR, data);
      release_cfg_reset(1'b0);
    join
    expect_first_accept("scan mode");
    @(negedge u_capture.clock);
    cap_rst_n = 1'b1;
    read_taps();
    wait_core(8);
    expect_cfg_defaults("scan mode");
    expect_core_defaults("scan mode");

    // Asynchronous assertion: all three resets pulse while every clock stands still, and each
    // must still act. Playback stops first, so that the east is idle across the pulse.
    write_register(STEP_ADDR, 32'h0000_1357);
    write_register(SHADOW_LO_ADDR, 32'h0000_0123);
    expect_register(SHADOW_LO_ADDR, 32'h0000_0123, 32'hFFFF_FFFF, "scan mode: SHADOW_LO[0] before the pulse");
    u_play.mode = 0;
    wait_core(LATENCY + 4);
    // The clocks stop at the end of the cycle in progress.
    clocks_held = 1'b1;
    #(real'(SCAN_PERIOD_PS) / 1000.0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    #1;
    // The protocol checker samples on clock edges and never sees this cfg reset, so its rule that
    // rdata holds between read responses starts again here.
    u_axi_check.rdata_known = 1'b0;
    clocks_held = 1'b0;
    wait_core(12);
    expect_cfg_defaults("scan mode, resets pulsed with the clocks stopped");
    expect_core_defaults("scan mode, resets pulsed with the clocks stopped");

    if (with_test_enable) begin
      wait_core(4);
      scan_en = 1'b1;
      wait_core(64);
      scan_en = 1'b0;
      wait_core(4);
    end

    // Playback and a swap on scan_clk
    u_play.mode = 1;
    random_set(state, set, 6000);
    write_shadow(set);
    u_filter_check.expect_swap(set);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "scan mode swap");
    expect_sets(set, set, "scan mode swap");

    // A record, whose ADC words can reach the FIFO only through the cap_clk mux. STEP is zero,
    // so it swaps in the same set.
    write_register(CTRL_ADDR, CTRL_ENABLE);
    read_register(RECORD_COUNT_ADDR, count);
    write_register(TRIGGER_ADDR, 32'h1);
    wait_record(count, count, 8000, "scan mode record");
    if (count !== 32'h1) fail($sformatf("scan mode record: RECORD_COUNT 0x%08h, expected one swap", count));
    check_adc_record("scan mode record", RECORD_WORDS - 2, stamp);
    expect_sets(set, set, "scan mode record");
    u_play.mode = 0;
    wait_core(30);
  endtask

  // OUTPUT MUTE
  // OUTPUT_MUTE as the port wrote it. A write acts on the east words from the core edge after its AW and W
  // handshake, and a cfg reset clears the register at the first cfg_clk rising edge it meets. The filter
  // checker takes every change from here.
  logic [1:0] port_mute = '0;
  int         cfg_edges = 0;
  int         mute_write_cfg_edge = -1;
  int         write_edge = -1;         // core edge of the last AW and W handshake, at any address

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
      write_edge = core_edge;
    if (cfg_rst_n !== 1'b1) begin
      if (port_mute !== 2'b00) begin
        u_filter_check.mute_change(core_edge, 2'b00);
        start_holdoff(core_edge);
      end
      port_mute = 2'b00;
    end else if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wvalid === 1'b1 &&
                 s_axil_wready === 1'b1 && s_axil_awaddr[11:2] == OUTPUT_MUTE_ADDR[11:2]) begin
      if (port_mute !== 2'b00 && s_axil_wdata[1:0] == 2'b00) start_holdoff(core_edge);
      port_mute = s_axil_wdata[1:0];
      mute_write_cfg_edge = cfg_edges;
      u_filter_check.mute_change(core_edge, port_mute);
    end
  end

  // HOLD-OFF BOUND
  // The latest edge at which a hold-off can still end, from the handshake edge of each unmute. A core or cap reset
  // alone holds a running hold-off at its beginning until the FIFO starts again, and a core and a cfg reset together
  // end it.
  int unmute_edge = -HOLDOFF_MAX;   // handshake edge h of the last unmute
  int holdoff_bound = 0;

  function automatic void start_holdoff(input int handshake);
    unmute_edge = handshake;
    holdoff_bound = handshake + HOLDOFF_MAX;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 && cfg_rst_n !== 1'b1)
      holdoff_bound = 0;
    else if ((core_rst_n !== 1'b1 || cap_rst_n !== 1'b1) && core_edge < holdoff_bound)
      holdoff_bound = core_edge + FIFO_START_CYCLES + HOLDOFF_FULL;
  end

  // Tests that time a TRIGGER from its write wait here, so that it is armed at once as in release 1.2.
  task automatic wait_holdoff();
    while (core_edge < holdoff_bound) @(negedge core_clk);
  endtask

  task automatic write_mute(input logic [1:0] value, input logic [29:0] upper = '0);
    write_register(OUTPUT_MUTE_ADDR, {upper, value});
  endtask

  // The mute changes since the given counts must lie between valid non-zero words of their band, at least
  // the given share of them, or the checker could not tell a change one word early or late.
  task automatic expect_sharp(input int changes, input int sharp, input int percent, input string what);
    int new_changes;
    int new_sharp;
    wait_core(4);
    new_changes = u_filter_check.mute_changes - changes;
    new_sharp = u_filter_check.mute_sharp - sharp;
    note($sformatf("%s: %0d band mute changes, %0d between valid non-zero words", what, new_changes, new_sharp));
    if (new_changes == 0 || 100 * new_sharp < percent * new_changes)
      fail($sformatf("%s: %0d of %0d band mute changes between valid non-zero words, expected %0d%%", what,
                     new_sharp, new_changes, percent));
  endtask

  // Mute writes of random value and spacing, with random bits above bit 1
  task automatic toggle_mute(inout logic [31:0] state, input int writes);
    logic [1:0] value;
    for (int i = 0; i < writes; i++) begin
      state = next_random(state);
      value = state[1:0] == port_mute ? ~port_mute : state[1:0];
      write_mute(value, state[31:2]);
      if (state[9:8] == 2'b00) expect_register(OUTPUT_MUTE_ADDR, 32'(value), 32'hFFFF_FFFF, "OUTPUT_MUTE read-back");
      wait_core(int'(state[16:12]));
    end
  endtask

  // A mute aborts a busy trainer before its write is answered. The trainer is then idle with STATUS.aborted,
  // both sets hold the active set, also after the engine has drained, and neither count has moved.
  task automatic mute_abort(input logic [1:0] value, input coefficient_set_t active_set, input logic [31:0] count,
                            input int ignored, input string what);
    logic [31:0] status;
    write_mute(value);
    read_register(STATUS_ADDR, status);
    note($sformatf("%s: STATUS 0x%02h after the mute write", what, status[7:0]));
    if (status[1:0] !== 2'(PHASE_IDLE) || status[7] !== 1'b1)
      fail($sformatf("%s: STATUS 0x%02h after the mute write, expected idle and aborted", what, status[7:0]));
    u_filter_check.no_swap();
    expect_sets(active_set, active_set, what);
    expect_register(RECORD_COUNT_ADDR, count, 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});
    expect_register(TRIGGER_IGNORED_ADDR, 32'(ignored), 32'hFFFF, {what, ": TRIGGER_IGNORED"});
    wait_core(600);
    expect_sets(active_set, active_set, {what, ", 600 cycles later"});
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'hF3, {what, ": STATUS"});
  endtask

  // One record with an unswapped shadow write before it, muted in the given phase
  task automatic mute_in_phase(input int phase, input logic [1:0] value, input coefficient_set_t active_set,
                               input int ignored);
    logic [31:0] count;
    logic [31:0] data;
    logic [31:0] initial_value;
    coefficient_set_t written_set;
    string what;
    int start;

    what = phase == PHASE_CAPTURE ? "mute in capture" : phase == PHASE_TRANSFORM ? "mute in transform" : "mute in update";
    write_register(STATUS_ADDR, 32'hF0);
    written_set = with_coefficient(active_set, 1, 3, ~coefficient(active_set, 1, 3));
    write_register(SHADOW_HI_ADDR + 12'h00C, 32'(signed'(coefficient(written_set, 1, 3))));
    read_register(RECORD_COUNT_ADDR, count);
    wait_holdoff();
    write_register(TRIGGER_ADDR, 32'h1);
    wait_phase(phase, 5000, what);
    if (phase == PHASE_CAPTURE) wait_core(200);
    if (phase == PHASE_TRANSFORM) wait_core(1500);
    if (phase == PHASE_UPDATE) begin
      // Mute once the update has written SHADOW_LO[P], its first coefficient.
      start = core_edge;
      initial_value = 32'(signed'(coefficient(active_set, 0, past)));
      data = initial_value;
      while (data == initial_value && core_edge - start < 400) read_register(SHADOW_LO_ADDR + 12'(4 * past), data);
      if (data == initial_value) fail($sformatf("%s: SHADOW_LO[%0d] never changed in the update phase", what, past));
      note($sformatf("%s: first update write seen %0d cycles into the update phase", what, core_edge - start));
    end
    mute_abort(value, active_set, count, ignored, what);
    write_mute(2'b00);
  endtask

  // Error power of the 512 east words from the given edge, once they have left
  task automatic error_from(input int first, output longint error);
    while (core_edge < first + RECORD_WORDS + 8) @(negedge core_clk);
    error = u_plant.residue_sum(first, first + RECORD_WORDS - 1);
  endtask

  task automatic run_output_mute();
    logic [31:0] state;
    logic [31:0] data;
    logic [31:0] count;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] patterns [7] = '{32'hFFFF_FFFD, 32'h8000_0002, 32'hFFFF_FFFF, 32'h7FFF_FFFC, 32'h0000_0003,
                                  32'h0000_0001, 32'h0000_0000};
    coefficient_set_t set_a;
    coefficient_set_t set_b;
    coefficient_set_t learned;
    coefficient_set_t trained;
    int ignored;
    int changes;
    int sharp;
    int latencies;
    int offset;
    int first_new;
    int last_old;
    int c0;
    int train;
    longint error_before;
    longint error_after;

    // The bands run starts this run after the idle band run, so the limit counts from here.
    watchdog_cycles = core_edge + 160000;
    state = 32'h3A7E_0001;
    reset_all();
    read_taps();
    expect_info("output mute case");
    u_play.valid_percent = '{100, 100};
    u_play.amplitude = 2047;
    u_play.mode = 1;
    u_capture.mode = 3;
    random_set(state, set_a, 6000);
    write_shadow(set_a);
    u_filter_check.expect_swap(set_a);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "set A");

    // Register
    expect_register(OUTPUT_MUTE_ADDR, 32'h0, 32'hFFFF_FFFF, "OUTPUT_MUTE reset value");
    changes = u_filter_check.mute_changes;
    sharp = u_filter_check.mute_sharp;
    foreach (patterns[i]) begin
      write_register(OUTPUT_MUTE_ADDR, patterns[i]);
      expect_register(OUTPUT_MUTE_ADDR, patterns[i] & 32'h3, 32'hFFFF_FFFF, "OUTPUT_MUTE read-back");
      wait_core(30);
    end

    // Addresses above OUTPUT_MUTE stay unmapped.
    write_mute(2'b01);
    for (int address = 'h044; address < 'h060; address += 4) begin
      write_register(12'(address), 32'hFFFF_FFFE);
      expect_register(12'(address), 32'h0, 32'hFFFF_FFFF, "unmapped address above OUTPUT_MUTE");
    end
    expect_register(OUTPUT_MUTE_ADDR, 32'h1, 32'hFFFF_FFFF, "OUTPUT_MUTE after writes to 0x044 to 0x05C");

    // Each band alone and both, under full-rate random playback and then with valid gaps
    toggle_mute(state, 24);
    write_mute(2'b00);
    expect_sharp(changes, sharp, 100, "full-rate playback");
    u_play.valid_percent = '{85, 70};
    changes = u_filter_check.mute_changes;
    sharp = u_filter_check.mute_sharp;
    latencies = u_filter_check.latency_count;
    toggle_mute(state, 32);
    write_mute(2'b00);
    expect_sharp(changes, sharp, 40, "playback with valid gaps");
    if (u_filter_check.latency_count == latencies) fail("no valid latency measured while the mute changed");

    // Core reset alone: the mute stays and acts on the first words after the release.
    u_play.valid_percent = '{100, 100};
    write_mute(2'b01);
    wait_core(40);
    core_rst_n = 1'b0;
    core_commands = 0;
    wait_core(8);
    expect_register(OUTPUT_MUTE_ADDR, 32'h1, 32'hFFFF_FFFF, "OUTPUT_MUTE during core reset");
    core_rst_n = 1'b1;
    wait_core(12);
    expect_core_defaults("after core reset mid-mute");
    expect_register(OUTPUT_MUTE_ADDR, 32'h1, 32'hFFFF_FFFF, "OUTPUT_MUTE after core reset");
    wait_core(100);
    changes = u_filter_check.mute_changes;
    sharp = u_filter_check.mute_sharp;
    write_mute(2'b00);
    expect_sharp(changes, sharp, 100, "unmute after core reset");

    // cfg reset alone: the mute clears at the first cfg_clk rising edge of the reset, and the filter keeps its set.
    random_set(state, set_b, 6000);
    write_shadow(set_b);
    u_filter_check.expect_swap(set_b);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "set B");
    write_mute(2'b11);
    wait_core(30);
    changes = u_filter_check.mute_changes;
    sharp = u_filter_check.mute_sharp;
    cfg_rst_n = 1'b0;
    wait_core(40);
    expect_sharp(changes, sharp, 100, "cfg reset");

    // OUTPUT_MUTE accesses presented during a cfg reset are served in the first cycle after it.
    fork
      write_mute(2'b10);
      release_cfg_reset(1'b0);
    join
    expect_first_accept("OUTPUT_MUTE write at the cfg reset release");
    expect_register(OUTPUT_MUTE_ADDR, 32'h2, 32'hFFFF_FFFF, "OUTPUT_MUTE written first after cfg reset");
    expect_sets(set_b, set_b, "after cfg reset mid-mute");
    wait_core(60);
    cfg_rst_n = 1'b0;
    wait_core(30);
    fork
      read_register(OUTPUT_MUTE_ADDR, data);
      release_cfg_reset(1'b1);
    join
    expect_first_accept("OUTPUT_MUTE read at the cfg reset release");
    if (data !== 32'h0) fail($sformatf("OUTPUT_MUTE reads 0x%08h first after cfg reset, expected 0", data));
    expect_cfg_defaults("after cfg reset mid-mute");
    write_mute(2'b01);
    wait_core(60);
    cfg_rst_n = 1'b0;
    wait_core(30);
    fork
      u_axi.write_read(OUTPUT_MUTE_ADDR, 32'h3, OUTPUT_MUTE_ADDR, write_response, data, read_response);
      release_cfg_reset(1'b0);
    join
    note($sformatf("OUTPUT_MUTE write and read together at the cfg reset release: write accepted at cfg_clk rising edge %0d",
                   mute_write_cfg_edge - cfg_release_edge));
    if (mute_write_cfg_edge - cfg_release_edge != 4)
      fail($sformatf("OUTPUT_MUTE write presented with a read during cfg reset accepted at cfg_clk rising edge %0d after the release, expected 4",
                     mute_write_cfg_edge - cfg_release_edge));
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h3)
      fail($sformatf("OUTPUT_MUTE write and read together after cfg reset: %b %b 0x%08h", write_response, read_response, data));
    write_mute(2'b00);
    expect_sets(set_b, set_b, "after three cfg resets mid-mute");

    // TRAINER
    // A record in closed loop, from set B, lowers the error.
    start_closed_loop(800);
    calibrate_loop(offset);
    write_register(STEP_ADDR, 32'd55000);
    write_register(TRIGGER_OFFSET_ADDR, 32'(offset));
    write_register(CTRL_ADDR, CTRL_ENABLE);
    write_register(TRIGGER_IGNORED_ADDR, 32'h0);
    ignored = 0;
    error_from(core_edge - RECORD_WORDS - 20, error_before);
    read_register(RECORD_COUNT_ADDR, count);
    u_filter_check.expect_unknown_swap();
    write_register(TRIGGER_ADDR, 32'h1);
    follow_record(1, count, first_new, last_old, c0, train);
    u_filter_check.no_swap();
    read_set(ACTIVE_LO_ADDR, learned);
    error_from(first_new, error_after);
    note($sformatf("record 1: error power %0d before, %0d after", error_before, error_after));
    if (error_after >= error_before) fail($sformatf("record 1: error power %0d did not fall from %0d", error_after, error_before));

    // Mute in each phase of a record
    mute_in_phase(PHASE_CAPTURE, 2'b01, learned, ignored);
    mute_in_phase(PHASE_TRANSFORM, 2'b10, learned, ignored);
    mute_in_phase(PHASE_UPDATE, 2'b11, learned, ignored);

    // TRIGGER while muted is answered, ignored and counted.
    write_register(STATUS_ADDR, 32'hF0);
    write_mute(2'b01);
    expect_register(CTRL_ADDR, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL while muted");
    read_register(RECORD_COUNT_ADDR, count);
    write_register(TRIGGER_ADDR, 32'h1);
    ignored++;
    watch_quiet(2000, 32'h0, count, 32'(ignored), learned, "TRIGGER while muted");

    // Shadow writes and COEF_SWAP while muted act as without the mute.
    random_set(state, set_a, 3000);
    write_shadow(set_a);
    expect_sets(set_a, learned, "shadow writes while muted");
    u_filter_check.expect_swap(set_a);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "COEF_SWAP while muted");
    expect_sets(set_a, set_a, "COEF_SWAP while muted");

    // Continuous training from that set
    write_mute(2'b00);
    write_register(CTRL_ADDR, CTRL_ENABLE | CTRL_CONTINUOUS);
    error_from(core_edge + 2, error_before);
    read_register(RECORD_COUNT_ADDR, count);
    u_filter_check.expect_unknown_swap();
    write_register(TRIGGER_ADDR, 32'h1);
    follow_record(2, count, first_new, last_old, c0, train);
    read_set(ACTIVE_LO_ADDR, learned);
    error_from(first_new, error_after);
    note($sformatf("record 2: error power %0d before, %0d after", error_before, error_after));
    if (error_after >= error_before) fail($sformatf("record 2: error power %0d did not fall from %0d", error_after, error_before));

    // A mute aborts the next record, and no record starts until a TRIGGER after the unmute.
    wait_phase(PHASE_TRANSFORM, 3000, "record 3");
    wait_core(500);
    mute_abort(2'b10, learned, count, ignored, "mute in continuous training");
    watch_quiet(3000, STATUS_ABORTED, count, 32'(ignored), learned, "muted in continuous training");
    write_mute(2'b00);
    watch_quiet(3000, STATUS_ABORTED, count, 32'(ignored), learned, "unmuted in continuous training, before TRIGGER");

    // After the unmute a TRIGGER trains again.
    error_from(core_edge - RECORD_WORDS - 20, error_before);
    write_register(STATUS_ADDR, 32'hF0);
    u_filter_check.expect_unknown_swap();
    write_register(TRIGGER_ADDR, 32'h1);
    follow_record(4, count, first_new, last_old, c0, train);
    read_set(ACTIVE_LO_ADDR, trained);
    if (sets_equal(trained, learned, taps)) fail("record after the unmute: active set unchanged");
    error_from(first_new, error_after);
    note($sformatf("record 4: error power %0d before, %0d after", error_before, error_after));
    if (error_after >= error_before && error_after > 4 * RECORD_WORDS)
      fail($sformatf("record 4: error power %0d did not fall from %0d", error_after, error_before));

    // With TRIGGER_OFFSET calibrated to the loop, a record triggered as soon as the unmute is answered sees no
    // muted word, so it trains as any other.
    wait_phase(PHASE_TRANSFORM, 3000, "record 5");
    wait_core(500);
    mute_abort(2'b01, trained, count, ignored, "second mute in continuous training");
    write_mute(2'b00);
    u_filter_check.expect_unknown_swap();
    write_register(TRIGGER_ADDR, 32'h1);
    follow_record(6, count, first_new, last_old, c0, train);
    error_before = error_after;
    error_from(first_new, error_after);
    note($sformatf("record 6: error power %0d after record 4, %0d after record 6", error_before, error_after));
    if (error_after >= error_before && error_after > 4 * RECORD_WORDS)
      fail($sformatf("record 6, triggered at the unmute: error power %0d did not fall from %0d", error_after, error_before));

    write_register(CTRL_ADDR, 32'h0);
    wait_phase(PHASE_IDLE, 200, "stop");
    u_filter_check.no_swap();
    u_play.mode = 0;
    wait_core(30);
  endtask

  // MUTE AT THE SWAP EDGE
  // Each trial trains one record with STEP zero, which swaps in the shadow set as written, and places the
  // handshake edge h of a one-band mute at a chosen distance from the swap edge s. The unmuted band shows
  // at the east which set is active.
  int               swap_trigger_offsets [2] = '{40, 42};   // q of 20 and 21
  int               swap_delays [2] = '{-1, -1};   // TRIGGER handshake edge to swap edge, for each offset
  int               mute_call_edges = -1;          // write_mute call to its handshake, with the port idle
  coefficient_set_t trial_set;                     // active set between trials
  logic [31:0]      trial_state;

  function automatic string edge_text(input int distance);
    if (distance < 0) return $sformatf("h%0d", distance);
    return $sformatf("h+%0d", distance);
  endfunction

  // A reference trial writes the mute 300 cycles after the swap is seen at the east, and measures the swap
  // edge for its TRIGGER_OFFSET. Every other trial aims its mute handshake at s - offset, and picks the
  // TRIGGER_OFFSET that puts that edge on a cfg_clk rising edge.
  task automatic mute_swap_trial(input logic [1:0] value, input bit continuous, input bit reference, input int choice,
                                 input int offset);
    coefficient_set_t next_set;
    coefficient_set_t seen_set;
    logic [31:0] count;
    logic [31:0] status;
    logic [7:0] expected_status;
    int swaps;
    int trigger;
    int swap;
    int handshake;
    int distance;
    int call;
    int selected;
    bit swapped;
    string what;

    // Record setup
    random_set(trial_state, next_set, 6000);
    write_shadow(next_set);
    write_register(STATUS_ADDR, 32'hF0);
    write_register(CTRL_ADDR, continuous ? (CTRL_ENABLE | CTRL_CONTINUOUS) : CTRL_ENABLE);
    selected = choice;
    if (!reference) begin
      selected = -1;
      for (int i = 1; i >= 0; i--)
        if (swap_delays[i] >= 0 && (swap_delays[i] - offset) % 2 == 0) selected = i;
      if (selected < 0) begin
        fail($sformatf("mute with the swap at %s: no TRIGGER_OFFSET puts h on a cfg_clk edge (swap delays %0d and %0d)",
                       edge_text(offset), swap_delays[0], swap_delays[1]));
        return;
      end
    end
    write_register(TRIGGER_OFFSET_ADDR, 32'(swap_trigger_offsets[selected]));
    wait_holdoff();
    read_register(RECORD_COUNT_ADDR, count);
    swaps = u_filter_check.swaps_seen;
    u_filter_check.expect_swap(next_set);
    write_register(TRIGGER_ADDR, 32'h1);
    trigger = write_edge;

    // Mute write
    if (reference) begin
      u_filter_check.wait_swap(8000, "reference record");
      swap = u_filter_check.last_first_new - SWAP_LATENCY;
      swap_delays[selected] = swap - trigger;
      wait_core(300);
      while (cfg_clk !== 1'b1) @(negedge core_clk);
      call = core_edge;
      write_mute(value);
      mute_call_edges = write_edge - call;
      handshake = write_edge;
    end else begin
      swap = trigger + swap_delays[selected];
      handshake = swap - offset;
      if (handshake - mute_call_edges < core_edge)
        fail($sformatf("mute aimed at edge %0d, which has passed (edge %0d)", handshake, core_edge));
      while (core_edge < handshake - mute_call_edges) @(negedge core_clk);
      write_mute(value);
      if (write_edge != handshake)
        fail($sformatf("mute write accepted at edge %0d, aimed at edge %0d", write_edge, handshake));
      handshake = write_edge;
    end
    read_register(STATUS_ADDR, status);

    // Expected outcome
    distance = swap - handshake;
    swapped = swap <= handshake + 1;
    expected_status = (continuous || !swapped) ? STATUS_ABORTED : 8'h00;
    what = $sformatf("mute %b with the swap at %s", value, edge_text(distance));
    if (!continuous) what = {what, ", single record"};
    while (core_edge < swap + SWAP_LATENCY + 4) @(negedge core_clk);
    if (swapped) begin
      if (u_filter_check.swaps_seen == swaps) begin
        fail($sformatf("%s: no east word with the new set, expected from east edge %0d (swap edge %0d, h %0d)", what,
                       swap + SWAP_LATENCY, swap, handshake));
        u_filter_check.no_swap();
      end else if (u_filter_check.last_first_new != swap + SWAP_LATENCY) begin
        fail($sformatf("%s: new set from east edge %0d, expected from %0d (swap edge %0d, h %0d)", what,
                       u_filter_check.last_first_new, swap + SWAP_LATENCY, swap, handshake));
      end
    end else if (u_filter_check.swaps_seen != swaps) begin
      fail($sformatf("%s: new set from east edge %0d, expected the old set (swap edge %0d, h %0d)", what,
                     u_filter_check.last_first_new, swap, handshake));
    end else begin
      u_filter_check.no_swap();
    end
    seen_set = u_filter_check.swaps_seen != swaps ? next_set : trial_set;

    // Trainer state
    if (status[7:0] !== expected_status)
      fail($sformatf("%s: STATUS 0x%02h after the mute write, expected 0x%02h", what, status[7:0], expected_status));
    expect_register(RECORD_COUNT_ADDR, count + 32'(swapped), 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});
    expect_sets(seen_set, seen_set, what);
    note($sformatf("%s: h %0d, swap edge %0d, %s set at the east, STATUS 0x%02h", what, handshake, swap,
                   u_filter_check.swaps_seen != swaps ? "new" : "old", status[7:0]));
    write_mute(2'b00);
    trial_set = seen_set;
  endtask

  // A COEF_SWAP answered just before a mute write acts as without the mute.
  task automatic coef_swap_before_mute(input logic [1:0] value);
    coefficient_set_t next_set;
    random_set(trial_state, next_set, 6000);
    write_shadow(next_set);
    u_filter_check.expect_swap(next_set);
    write_register(COEF_SWAP_ADDR, 32'h1);
    write_mute(value);
    u_filter_check.wait_swap(40, "COEF_SWAP just before a mute");
    note($sformatf("COEF_SWAP just before a mute: swap edge %0d, mute handshake at edge %0d",
                   u_filter_check.last_first_new - SWAP_LATENCY, write_edge));
    expect_sets(next_set, next_set, "COEF_SWAP just before a mute");
    write_mute(2'b00);
    trial_set = next_set;
  endtask

  task automatic run_mute_swap();
    logic [1:0] values [2] = '{2'b01, 2'b10};
    int offsets [5] = '{-1, 0, 1, 2, 3};

    // The bands run starts this case after the output mute case, so the limit counts from here.
    watchdog_cycles = core_edge + 220000;
    trial_state = 32'h5A7E_0002;
    reset_all();
    read_taps();
    u_play.valid_percent = '{100, 100};
    u_play.amplitude = 2047;
    u_play.mode = 1;
    u_capture.mode = 3;
    write_register(STEP_ADDR, 32'h0);
    random_set(trial_state, trial_set, 6000);
    write_shadow(trial_set);
    u_filter_check.expect_swap(trial_set);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, "first set");
    coef_swap_before_mute(2'b01);

    // Reference records, muted long after the swap
    mute_swap_trial(2'b01, 1'b1, 1'b1, 0, 0);
    mute_swap_trial(2'b01, 1'b1, 1'b1, 1, 0);
    note($sformatf("swap edge %0d and %0d edges after the TRIGGER handshake, mute handshake %0d edges after its call",
                   swap_delays[0], swap_delays[1], mute_call_edges));

    // Each band muted in turn around the swap edge, in continuous mode, and then in a single record
    foreach (values[band])
      foreach (offsets[i]) mute_swap_trial(values[band], 1'b1, 1'b0, 0, offsets[i]);
    mute_swap_trial(2'b10, 1'b0, 1'b0, 0, 1);
    mute_swap_trial(2'b10, 1'b0, 1'b0, 0, 2);

    write_register(CTRL_ADDR, 32'h0);
    u_play.mode = 0;
    wait_core(30);
  endtask

  // HOLD-OFF AFTER AN UNMUTE
  // Between FIFO starts the FIFO's expected count E(c), the count of the ADC stream word of cycle c + 1, runs as
  // c + count_offset. A record with TRIGGER_OFFSET 2q armed in cycle a takes the west word of edge a + 1 as band
  // word 0 and has ADC_STAMP E(a + q), so every record that the bench finds in its west history gives the offset.
  // The trainer takes bit 11 of E(h) at edge h + 1, where it sees the unmute, so the hold-off counts from cycle h of
  // the unmute's handshake edge, or from the FIFO's start. It ends at the edge after the cycle with E at 0x800, and
  // a waiting TRIGGER is armed in the cycle after that edge.
  int               count_offset = 0;
  bit               count_known = 1'b0;
  int               trigger_delay = -1;        // TRIGGER handshake edge to the arm, outside a hold-off
  int               trigger_call_edges = -1;   // TRIGGER call to its handshake, with the port idle
  int               handshake_parity = -1;     // handshakes fall on cfg_clk rising edges, every second core edge
  int               edge_sides [2] = '{0, 0};  // edge trials with the arm before the end and in the cycle of the end
  int               core_release_edge = 0;
  int               cap_release_edge = 0;
  coefficient_set_t holdoff_set;               // active set between the steps of the case
  logic [31:0]      holdoff_state;

  always @(posedge core_clk) if (core_rst_n !== 1'b1 || cap_rst_n !== 1'b1) count_known = 1'b0;
  always @(posedge core_rst_n) core_release_edge = core_edge;
  always @(posedge cap_rst_n) cap_release_edge = core_edge;

  // The end edge of a hold-off that counts from cycle first: bit 11 of E high, then low, then high again.
  function automatic int holdoff_end(input int first);
    int phase;
    bit high;
    phase = 0;
    for (int c = first; c < first + 3 * COUNT_BLOCK; c++) begin
      high = ((c + count_offset) & (COUNT_BLOCK / 2)) != 0;
      if (phase == 0 && high) phase = 1;
      else if (phase == 1 && !high) phase = 2;
      else if (phase == 2 && high) return c + 1;
    end
    return -1;
  endfunction

  // Mute for a few words and clear the mute, returning the handshake edge h of the unmute.
  task automatic mute_pulse(input logic [1:0] value, output int handshake);
    write_mute(value);
    wait_core(20);
    write_mute(2'b00);
    handshake = write_edge;
  endtask

  // The hold-off end of an unmute at handshake, from the count offset of the last record
  task automatic unmute_end(input int handshake, output int result);
    result = holdoff_end(handshake);
    if (!count_known) fail("hold-off end asked for with no count offset since the last reset");
    if (result - handshake < HOLDOFF_MIN || result - handshake > HOLDOFF_MAX)
      fail($sformatf("bench: hold-off end %0d for the unmute at edge %0d is outside the specified length", result, handshake));
  endtask

  // Arm cycle and ADC_STAMP of the readable record, from its band words in the west history
  task automatic measure_record(input string what, output int arm, output int stamp);
    logic [31:0] lo_word [2];
    logic [31:0] data;
    for (int k = 0; k < 2; k++) read_record_word(STREAM_LO, k, lo_word[k]);
    read_register(ADC_STAMP_ADDR, data);
    stamp = int'(data[21:0]);
    arm = find_west(lo_word[0][23:0], lo_word[1][23:0]) - 1;
    if (arm < 0) fail($sformatf("%s: band record word 0 not found in the west history", what));
  endtask

  // A new random set in the shadow set for a record with STEP zero, which swaps it in
  task automatic next_record_set(output coefficient_set_t set, output logic [31:0] count);
    random_set(holdoff_state, set, 6000);
    write_shadow(set);
    read_register(RECORD_COUNT_ADDR, count);
    u_filter_check.expect_swap(set);
  endtask

  task automatic end_record(input coefficient_set_t set, input logic [31:0] previous, input string what, output int arm,
                            output int stamp);
    logic [31:0] count;
    wait_record(previous, count, 20000, what);
    if (count !== previous + 32'h1)
      fail($sformatf("%s: RECORD_COUNT 0x%08h, expected one swap above 0x%08h", what, count, previous));
    u_filter_check.wait_swap(200, what);
    expect_sets(set, set, what);
    measure_record(what, arm, stamp);
    holdoff_set = set;
  endtask

  // A record whose TRIGGER waited is armed in the cycle after the end edge, and its ADC_STAMP is E there, q cycles on.
  task automatic expect_arm(input int arm, input int stamp, input int end_edge, input int q, input string what);
    int expected;
    expected = end_edge + HOLDOFF_ARM_DELAY;
    note($sformatf("%s: armed in cycle %0d, hold-off end edge %0d, ADC_STAMP 0x%06h (E of the arm 0x%06h)", what, arm,
                   end_edge, stamp, stamp - q));
    if (arm != expected)
      fail($sformatf("%s: record armed in cycle %0d, expected %0d after the hold-off end edge %0d", what, arm, expected,
                     end_edge));
    if (stamp != expected + q + count_offset)
      fail($sformatf("%s: ADC_STAMP 0x%06h, expected 0x%06h, the count %0d cycles after the arm", what, stamp,
                     expected + q + count_offset, q));
  endtask

  // A record with a new set, whose TRIGGER waits and is armed after the hold-off ends
  task automatic waiting_record(input int end_edge, input string what);
    coefficient_set_t set;
    logic [31:0] count;
    int arm;
    int stamp;
    next_record_set(set, count);
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS after the TRIGGER"});
    end_record(set, count, what, arm, stamp);
    expect_arm(arm, stamp, end_edge, 0, what);
  endtask

  // Write TRIGGER so that its handshake falls on the given edge, with the port idle.
  task automatic trigger_at(input int handshake, input string what);
    if (handshake - trigger_call_edges <= core_edge)
      fail($sformatf("%s: TRIGGER aimed at edge %0d, which is too close (edge %0d)", what, handshake, core_edge));
    while (core_edge < handshake - trigger_call_edges) @(negedge core_clk);
    write_register(TRIGGER_ADDR, 32'h1);
    if (write_edge != handshake)
      fail($sformatf("%s: TRIGGER accepted at edge %0d, aimed at edge %0d", what, write_edge, handshake));
  endtask

  // A TRIGGER outside every hold-off, with TRIGGER_OFFSET 0, measures the TRIGGER delay and the count offset.
  task automatic calibrate_count(input string what, output int arm);
    coefficient_set_t set;
    logic [31:0] count;
    int call;
    int handshake;
    int stamp;
    next_record_set(set, count);
    @(negedge core_clk);
    while (cfg_clk !== 1'b1) @(negedge core_clk);
    call = core_edge;
    write_register(TRIGGER_ADDR, 32'h1);
    handshake = write_edge;
    if (trigger_call_edges < 0) begin
      trigger_call_edges = handshake - call;
      handshake_parity = handshake % 2;
    end else if (handshake - call != trigger_call_edges) begin
      fail($sformatf("%s: TRIGGER handshake %0d edges after its call, %0d before", what, handshake - call,
                     trigger_call_edges));
    end
    end_record(set, count, what, arm, stamp);
    note($sformatf("%s: TRIGGER handshake at edge %0d, armed in cycle %0d, ADC_STAMP 0x%06h", what, handshake, arm, stamp));
    if (trigger_delay < 0) trigger_delay = arm - handshake;
    else if (arm - handshake != trigger_delay)
      fail($sformatf("%s: armed %0d cycles after the TRIGGER handshake, where a TRIGGER outside a hold-off took %0d", what,
                     arm - handshake, trigger_delay));
    count_offset = stamp - arm;
    count_known = 1'b1;
  endtask

  // A TRIGGER that would be armed in the cycle of the end edge waits one cycle, and one that would be armed in the
  // cycle after it is armed at once, both in that cycle. Arms follow handshakes on cfg_clk rising edges, so the
  // count offset decides which of the two a trial can meet.
  task automatic holdoff_edge_trial(input string what);
    coefficient_set_t set;
    logic [31:0] count;
    logic [31:0] status;
    int unmute;
    int end_edge;
    int side;
    int arm;
    int stamp;
    next_record_set(set, count);
    write_register(STATUS_ADDR, 32'hF0);
    mute_pulse(2'b01, unmute);
    unmute_end(unmute, end_edge);
    side = ((end_edge - trigger_delay) % 2 == handshake_parity) ? 0 : 1;
    what = {what, side ? ", TRIGGER in the cycle after the hold-off end" : ", TRIGGER in the last cycle of the hold-off"};
    note($sformatf("%s: unmute at edge %0d, hold-off end edge %0d (%0d cycles)", what, unmute, end_edge,
                   end_edge - unmute));
    trigger_at(end_edge + side - trigger_delay, what);
    read_register(STATUS_ADDR, status);
    if (status[7:0] !== 8'h01) fail($sformatf("%s: STATUS 0x%02h after the TRIGGER, expected 0x01", what, status[7:0]));
    end_record(set, count, what, arm, stamp);
    expect_arm(arm, stamp, end_edge, 0, what);
    if ((stamp % COUNT_BLOCK) != HOLDOFF_STAMP)
      fail($sformatf("%s: ADC_STAMP 0x%06h of a record armed after the hold-off end, expected 0x%03h in bits 11:0", what,
                     stamp, HOLDOFF_STAMP));
    edge_sides[side]++;
  endtask

  // Both ends of the length, from an unmute whose handshake edge h has E(h) at a chosen count. With E(h) at a
  // multiple of 4096 the bit is low in cycle h, the end edge follows E at 0x1800 and is h + 6,145, the longest.
  // With E(h) at 0xFFF the bit is high in cycle h and low from h + 1, so the end edge is h + 2,050, the shortest.
  // Only the second tells whether the trainer takes the bit of cycle h or of h + 1.
  int  mute_call_edges_idle = -1;     // OUTPUT_MUTE write call to its handshake, with the port idle
  bit  length_done [2] = '{1'b0, 1'b0};

  task automatic holdoff_length_trial(input bit longest);
    coefficient_set_t set;
    logic [31:0] count;
    int target;
    int call;
    int unmute;
    int end_edge;
    int arm;
    int stamp;
    string what;
    what = longest ? "longest hold-off" : "shortest hold-off";
    target = longest ? 0 : COUNT_BLOCK - 1;
    if (length_done[longest] || ((target - count_offset) % 2 + 2) % 2 != handshake_parity) return;
    next_record_set(set, count);
    @(negedge core_clk);
    while (cfg_clk !== 1'b1) @(negedge core_clk);
    call = core_edge;
    write_mute(2'b01);
    if (mute_call_edges_idle < 0) mute_call_edges_idle = write_edge - call;
    unmute = core_edge + 40;
    while ((unmute + count_offset) % COUNT_BLOCK != target) unmute++;
    while (core_edge < unmute - mute_call_edges_idle) @(negedge core_clk);
    write_mute(2'b00);
    if (write_edge != unmute) fail($sformatf("%s: unmute accepted at edge %0d, aimed at edge %0d", what, write_edge, unmute));
    unmute = write_edge;
    unmute_end(unmute, end_edge);
    if (end_edge - unmute != (longest ? HOLDOFF_MAX : HOLDOFF_MIN))
      fail($sformatf("bench: %s ends %0d cycles after the unmute", what, end_edge - unmute));
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS"});
    end_record(set, count, what, arm, stamp);
    note($sformatf("%s: unmute at edge %0d with E 0x%06h, armed %0d cycles after it", what, unmute, unmute + count_offset,
                   arm - unmute));
    expect_arm(arm, stamp, end_edge, 0, what);
    if (arm - unmute > HOLDOFF_MAX + HOLDOFF_ARM_DELAY || arm - unmute < HOLDOFF_MIN + HOLDOFF_ARM_DELAY)
      fail($sformatf("%s: a TRIGGER written at once after the unmute at edge %0d was armed %0d cycles after it, outside %0d to %0d",
                     what, unmute, arm - unmute, HOLDOFF_MIN + HOLDOFF_ARM_DELAY, HOLDOFF_MAX + HOLDOFF_ARM_DELAY));
    length_done[longest] = 1'b1;
  endtask

  // While a TRIGGER waits: STATUS.phase 1, a second TRIGGER ignored and counted, a shadow write and a COEF_SWAP refused
  // without effect, and STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT written during the wait taken by the record.
  // The record is the open training case, played so that its arm after the hold-off end lies in the model's grid,
  // so that the coefficients show every parameter bit-exact.
  task automatic holdoff_wait_case();
    coefficient_set_t other_set;
    logic [31:0] previous;
    logic [31:0] count;
    logic [31:0] stamp;
    logic [31:0] earlier [4] = '{32'h0, 32'h0508, 32'h0, 32'h7};
    logic [11:0] addresses [4] = '{STEP_ADDR, BAND_EDGE_ADDR, TRIGGER_OFFSET_ADDR, GRAD_SHIFT_ADDR};
    logic [15:0] refused;
    int unmute;
    int end_edge;
    int first_edge;
    int stamp_base;
    int c0;
    string what;

    what = "TRIGGER waiting for the hold-off";
    load_case("open");

    // The active set differs from the model's initial set in the shadow set, so that a COEF_SWAP that acted would
    // show at the east. An open-loop record does not depend on the active set.
    random_set(holdoff_state, other_set, 6000);
    write_shadow(other_set);
    u_filter_check.expect_swap(other_set);
    write_register(COEF_SWAP_ADDR, 32'h1);
    u_filter_check.wait_swap(200, {what, ": active set"});
    write_shadow(case_initial);
    expect_sets(case_initial, other_set, {what, ": sets before the record"});
    for (int i = 0; i < 4; i++) begin
      if (earlier[i] == params[i + 1]) fail($sformatf("bench: parameter %0d of the open case equals its value before", i));
      write_register(addresses[i], earlier[i]);
    end
    write_register(STATUS_ADDR, 32'hF0);
    write_register(TRIGGER_IGNORED_ADDR, 32'h0);
    read_register(RECORD_COUNT_ADDR, previous);

    mute_pulse(2'b10, unmute);
    unmute_end(unmute, end_edge);
    u_filter_check.expect_unknown_swap();
    write_register(TRIGGER_ADDR, 32'h1);
    note($sformatf("%s: unmute at edge %0d, TRIGGER at %0d, hold-off end edge %0d", what, unmute, write_edge,
                   end_edge));
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS"});
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(TRIGGER_IGNORED_ADDR, 32'd1, 32'hFFFF, {what, ": a second TRIGGER"});
    refused = ~coefficient(case_initial, 1, 3);
    write_register(SHADOW_HI_ADDR + 12'h00C, 32'(signed'(refused)), SLVERR);
    write_register(COEF_SWAP_ADDR, 32'h1, SLVERR);
    expect_sets(case_initial, other_set, {what, ": shadow write and COEF_SWAP"});
    for (int i = 0; i < 4; i++) write_register(addresses[i], params[i + 1]);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS after the writes"});
    expect_register(RECORD_COUNT_ADDR, previous, 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});

    // West line 0 enters at first_edge, so that the arm after the end takes the middle line of the grid as band word 0.
    // ADC line 0 follows it as in the training runs, on the third cap_clk rising edge after the same cap_clk falling edge.
    first_edge = end_edge + HOLDOFF_ARM_DELAY + 1 - (case_trigger_line + case_c0_count / 2);
    if (core_edge > first_edge - 4)
      fail($sformatf("%s: the accesses during the wait ran to edge %0d, past the stimulus start %0d", what, core_edge,
                     first_edge));
    while (core_edge < first_edge - 2) @(negedge core_clk);
    @(negedge cap_clk);
    u_capture.vector_lines = case_adc_lines;
    u_capture.vector_start = u_capture.cap_index + 3;
    stamp_base = u_capture.vector_start - 2;
    u_capture.mode = 1;
    fork
      u_play.play_vector(case_west_lines);
      wait_record(previous, count, 20000, what);
    join
    if (u_play.vector_first_edge != first_edge)
      fail($sformatf("bench: west line 0 entered at edge %0d, planned %0d", u_play.vector_first_edge, first_edge));
    check_case_record("open, its parameters written while the TRIGGER waited", previous, count, stamp_base, c0);
    read_register(ADC_STAMP_ADDR, stamp);
    expect_arm(first_edge + c0 - 1, int'(stamp[21:0]), end_edge, case_q, what);
    expect_register(TRIGGER_IGNORED_ADDR, 32'd1, 32'hFFFF, {what, ": TRIGGER_IGNORED after the record"});
    read_set(ACTIVE_LO_ADDR, holdoff_set);

    u_capture.mode = 3;
    u_play.mode = 1;
    write_register(STEP_ADDR, 32'h0);
    write_register(BAND_EDGE_ADDR, 32'h0000_0210);
    write_register(TRIGGER_OFFSET_ADDR, 32'h0);
    write_register(GRAD_SHIFT_ADDR, 32'h0);
  endtask

  // A mute set again and a cleared CTRL.enable each drop a waiting TRIGGER, with STATUS.aborted as it was. The mute
  // set again restarts the hold-off, and a cleared enable leaves it running.
  task automatic holdoff_drop_case();
    logic [31:0] count;
    int unmute;
    int first_end;
    int second_end;
    int first_block;

    write_register(STATUS_ADDR, 32'hF0);
    write_register(TRIGGER_IGNORED_ADDR, 32'h0);
    read_register(RECORD_COUNT_ADDR, count);

    // A mute in capture aborts a record, so that STATUS.aborted is set for the first drop.
    wait_holdoff();
    write_register(TRIGGER_ADDR, 32'h1);
    wait_core(100);
    write_mute(2'b01);
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'hFF, "mute in capture before the drops");
    write_mute(2'b00);
    unmute = write_edge;
    unmute_end(unmute, first_end);
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, STATUS_ABORTED | 32'h1, 32'hFF, "TRIGGER waiting with STATUS.aborted set");

    write_mute(2'b10);
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'hFF, "mute set again while a TRIGGER waits: STATUS");
    expect_register(RECORD_COUNT_ADDR, count, 32'hFFFF_FFFF, "mute set again while a TRIGGER waits: RECORD_COUNT");
    expect_register(TRIGGER_IGNORED_ADDR, 32'h0, 32'hFFFF, "mute set again while a TRIGGER waits: TRIGGER_IGNORED");
    expect_sets(holdoff_set, holdoff_set, "mute set again while a TRIGGER waits");
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(TRIGGER_IGNORED_ADDR, 32'h1, 32'hFFFF, "TRIGGER while muted again");
    expect_register(STATUS_ADDR, STATUS_ABORTED, 32'hFF, "TRIGGER while muted again: STATUS");
    write_register(STATUS_ADDR, STATUS_ABORTED);

    // The unmute falls in the next 4096 counts of E, so that the restarted hold-off ends 4096 cycles after the first.
    first_block = (unmute + count_offset) / COUNT_BLOCK;
    while ((core_edge + count_offset) / COUNT_BLOCK <= first_block) @(negedge core_clk);
    write_mute(2'b00);
    unmute = write_edge;
    unmute_end(unmute, second_end);
    note($sformatf("mute set again: first hold-off end %0d, unmute at edge %0d, new end %0d", first_end, unmute,
                   second_end));
    if (second_end != first_end + COUNT_BLOCK) fail($sformatf("bench: second hold-off end %0d", second_end));

    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, "TRIGGER waiting after the second unmute");
    write_register(CTRL_ADDR, 32'h0);
    expect_register(STATUS_ADDR, 32'h00, 32'hFF, "CTRL.enable cleared while a TRIGGER waits: STATUS");
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(TRIGGER_IGNORED_ADDR, 32'h2, 32'hFFFF, "TRIGGER with CTRL.enable clear");
    write_register(CTRL_ADDR, CTRL_ENABLE);
    expect_register(STATUS_ADDR, 32'h00, 32'hFF, "CTRL.enable set again after the drop: STATUS");
    expect_register(RECORD_COUNT_ADDR, count, 32'hFFFF_FFFF, "CTRL.enable set again after the drop: RECORD_COUNT");

    waiting_record(second_end, "TRIGGER after both drops");
    expect_register(TRIGGER_IGNORED_ADDR, 32'h2, 32'hFFFF, "TRIGGER after both drops: TRIGGER_IGNORED");
  endtask

  // cfg reset alone while a TRIGGER waits: the TRIGGER is dropped with CTRL.enable, STATUS.aborted stays clear, the
  // first access is served, and the hold-off runs on. Then a cfg reset that clears a set mute starts a hold-off.
  task automatic holdoff_cfg_reset();
    logic [31:0] count;
    logic [31:0] data;
    int unmute;
    int end_edge;
    string what;

    what = "cfg reset while a TRIGGER waits";
    write_register(STATUS_ADDR, 32'hF0);
    write_register(TRIGGER_IGNORED_ADDR, 32'h0);
    read_register(RECORD_COUNT_ADDR, count);
    mute_pulse(2'b01, unmute);
    unmute_end(unmute, end_edge);
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS before the reset"});
    cfg_rst_n = 1'b0;
    core_commands = 0;
    wait_core(40);
    fork
      read_register(CTRL_ADDR, data);
      release_cfg_reset(1'b0);
    join
    expect_first_accept(what);
    if (data !== 32'h0) fail($sformatf("%s: CTRL 0x%08h in the first access after the reset", what, data));
    expect_cfg_defaults(what);
    expect_register(STATUS_ADDR, 32'h00, 32'hFF, {what, ": STATUS after the reset"});
    expect_register(RECORD_COUNT_ADDR, count, 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});
    expect_register(TRIGGER_IGNORED_ADDR, 32'h0, 32'hFFFF, {what, ": TRIGGER_IGNORED"});
    write_register(CTRL_ADDR, CTRL_ENABLE);
    expect_register(STATUS_ADDR, 32'h00, 32'hFF, {what, ": STATUS with CTRL.enable set again"});
    waiting_record(end_edge, {what, ", next TRIGGER"});

    what = "cfg reset clearing the mute";
    write_mute(2'b10);
    wait_core(20);
    cfg_rst_n = 1'b0;
    core_commands = 0;
    wait_core(40);
    unmute = unmute_edge;
    if (unmute <= write_edge) fail($sformatf("%s: the bench saw the mute stay set in the reset", what));
    unmute_end(unmute, end_edge);
    fork
      read_register(OUTPUT_MUTE_ADDR, data);
      release_cfg_reset(1'b1);
    join
    expect_first_accept(what);
    if (data !== 32'h0) fail($sformatf("%s: OUTPUT_MUTE 0x%08h in the first access after the reset", what, data));
    write_register(CTRL_ADDR, CTRL_ENABLE);
    waiting_record(end_edge, what);
  endtask

  // Start the FIFO again with a cap reset released an odd number of core cycles after the last, which moves the count
  // offset by an odd number.
  task automatic cap_reset_shifted();
    int previous;
    previous = cap_release_edge;
    @(negedge cap_clk);
    cap_rst_n = 1'b0;
    repeat (20) @(negedge cap_clk);
    while ((core_edge - previous) % 2 == 0) @(negedge cap_clk);
    cap_rst_n = 1'b1;
    cap_release_edge = core_edge;
  endtask

  // cap reset alone while a TRIGGER waits: the TRIGGER keeps waiting, and the hold-off counts in full from the FIFO's
  // start. The cap count restarts at zero, so the record is armed where E reaches 0x1802.
  task automatic holdoff_cap_reset();
    coefficient_set_t set;
    logic [31:0] count;
    logic [31:0] stamp_word;
    int unmute;
    int arm;
    int stamp;
    int predicted;
    int previous;
    string what;

    what = "cap reset while a TRIGGER waits";
    write_register(STATUS_ADDR, 32'hF0);
    next_record_set(set, count);
    mute_pulse(2'b01, unmute);
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS before the reset"});
    wait_core(100);
    previous = cap_release_edge;
    predicted = count_offset;
    cap_reset_shifted();
    predicted -= cap_release_edge - previous;
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS after the reset"});
    expect_register(RECORD_COUNT_ADDR, count, 32'hFFFF_FFFF, {what, ": RECORD_COUNT after the reset"});
    end_record(set, count, what, arm, stamp);
    note($sformatf("%s: cap reset released at edge %0d, armed in cycle %0d, ADC_STAMP 0x%06h", what, cap_release_edge, arm,
                   stamp));
    if (stamp != COUNT_BLOCK + HOLDOFF_STAMP)
      fail($sformatf("%s: ADC_STAMP 0x%06h, expected 0x%06h for a hold-off counted in full from a FIFO start at count 0",
                     what, stamp, COUNT_BLOCK + HOLDOFF_STAMP));
    count_offset = stamp - arm;
    count_known = 1'b1;
    note($sformatf("%s: count offset %0d, %0d with the FIFO's distance of the last start", what, count_offset, predicted));
    expect_register(STATUS_ADDR, 32'h00, 32'hFF, {what, ": STATUS after the record"});
    check_adc_record(what, 1, stamp_word);
  endtask

  // core reset alone while a TRIGGER waits: the TRIGGER is dropped, the trainer is idle with status and counters zero,
  // the first accesses are served, and the hold-off stands until the FIFO starts and then counts in full. The reset is
  // released where E stays within one 4096 block until the FIFO has started, so the end is known.
  task automatic holdoff_core_reset();
    coefficient_set_t set;
    coefficient_set_t zero_set;
    logic [31:0] count;
    logic [31:0] data;
    int unmute;
    int end_edge;
    int arm;
    int stamp;
    int expected_stamp;
    int previous_offset;
    string what;

    what = "core reset while a TRIGGER waits";
    zero_set = '0;
    write_register(STATUS_ADDR, 32'hF0);
    mute_pulse(2'b01, unmute);
    unmute_end(unmute, end_edge);
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS before the reset"});
    while (((core_edge + 10 + count_offset) % COUNT_BLOCK) < 'h100 ||
           ((core_edge + 10 + count_offset) % COUNT_BLOCK) > COUNT_BLOCK - 'h200)
      @(negedge core_clk);
    if (core_edge + 10 >= end_edge) fail($sformatf("bench: core reset at edge %0d, after the hold-off end", core_edge));
    previous_offset = count_offset;
    core_rst_n = 1'b0;
    core_commands = 0;
    wait_core(4);
    read_register(STATUS_ADDR, data, SLVERR);
    wait_core(6);
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
    expected_stamp = ((core_release_edge + previous_offset) / COUNT_BLOCK + 1) * COUNT_BLOCK + HOLDOFF_STAMP;
    first_core_accesses(what);
    expect_core_defaults(what);
    watch_quiet(800, 32'h0, 32'h0, 32'h0, zero_set, {what, ", after the reset"});

    next_record_set(set, count);
    write_register(TRIGGER_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h01, 32'hFF, {what, ": STATUS after the next TRIGGER"});
    end_record(set, count, what, arm, stamp);
    note($sformatf("%s: released at edge %0d, next TRIGGER armed in cycle %0d, ADC_STAMP 0x%06h", what, core_release_edge,
                   arm, stamp));
    if (stamp != expected_stamp)
      fail($sformatf("%s: ADC_STAMP 0x%06h, expected 0x%06h for a hold-off counted in full from the FIFO's start", what,
                     stamp, expected_stamp));
    count_offset = stamp - arm;
    count_known = 1'b1;
    if (count_offset - previous_offset > 1 || previous_offset - count_offset > 1)
      fail($sformatf("%s: the ADC stream moved by %0d words", what, count_offset - previous_offset));

    // With no hold-off running a core reset leaves none, so the TRIGGER after it is armed at once.
    what = "core reset with no hold-off running";
    wait_holdoff();
    core_rst_n = 1'b0;
    core_commands = 0;
    wait_core(10);
    core_rst_n = 1'b1;
    first_core_accesses(what);
    calibrate_count(what, arm);
  endtask

  // Design review M-6: a TRIGGER as soon as the unmute is answered, in closed loop, with TRIGGER_OFFSET 0, one cycle
  // below the plant's loop delay and calibrated. Each record trains, and every ADC sample of it, traced through the
  // plant with its leak terms, responds to unmuted east words. Only the calibrated record can lower the error.
  // ADC record word taken from the cap word of the given cap_clk edge, and the next one for an odd TRIGGER_OFFSET
  function automatic logic [23:0] cap_record_word(input int cap_edge, input bit odd);
    logic [23:0] word;
    logic [23:0] next_word;
    word = u_capture.hist_data[cap_edge & (HISTORY_SIZE - 1)];
    next_word = u_capture.hist_data[(cap_edge + 1) & (HISTORY_SIZE - 1)];
    return odd ? {next_word[11:0], word[23:12]} : word;
  endfunction

  task automatic check_unmuted_response(input int offset, input int unmute, input string what);
    logic [31:0] adc_word [2];
    logic [31:0] adc_last;
    int odd;
    int found;
    int cap_edge;
    int source;
    int sample;
    int word;
    int first_word;
    int last_word;
    int muted;
    int lags [3];
    logic [1:0] bands [3];

    // The record is found by its last word, because its first words are zero where they answer muted words.
    odd = offset % 2;
    read_record_word(STREAM_ADC, 0, adc_word[0]);
    read_record_word(STREAM_ADC, 1, adc_word[1]);
    read_record_word(STREAM_ADC, RECORD_WORDS - 1, adc_last);
    found = u_capture.find_word(adc_last[23:0], odd[0], 0) - (RECORD_WORDS - 1);
    if (found < 0 || cap_record_word(found, odd[0]) !== adc_word[0][23:0] ||
        cap_record_word(found + 1, odd[0]) !== adc_word[1][23:0]) begin
      fail($sformatf("%s: ADC record words not found in the cap_in history", what));
      return;
    end
    if (u_filter_check.east_mute[unmute & (HISTORY_SIZE - 1)] === 2'b00)
      fail($sformatf("%s: the east word of the unmute's handshake edge %0d was not muted", what, unmute));

    // The plant's sum at sample n takes both bands at n, the high band at n + leak_lag[0] and the low band at
    // n + leak_lag[1].
    lags = '{0, u_plant.leak_lag[0], u_plant.leak_lag[1]};
    bands = '{2'b11, 2'b10, 2'b01};
    first_word = -1;
    last_word = -1;
    muted = 0;
    for (int j = 0; j < 2 * RECORD_WORDS; j++) begin
      cap_edge = found + (j + odd) / 2;
      source = u_capture.source_of(cap_edge);
      if (source < 0) begin
        fail($sformatf("%s: ADC record sample %0d has no plant word", what, j));
        return;
      end
      sample = 2 * source + (j + odd) % 2 - (u_plant.sample_shift ? 1 : 0);
      for (int t = 0; t < 3; t++) begin
        word = (sample + lags[t]) >>> 1;
        if (first_word < 0 || word < first_word) first_word = word;
        if (word > last_word) last_word = word;
        if ((u_filter_check.east_mute[word & (HISTORY_SIZE - 1)] & bands[t]) != 2'b00) muted++;
      end
    end
    note($sformatf("%s: ADC samples respond to east words %0d to %0d, the last muted word at edge %0d", what, first_word,
                   last_word, unmute));
    if (muted != 0) fail($sformatf("%s: %0d plant terms of the record's ADC samples come from muted east words", what, muted));
  endtask

  task automatic holdoff_m6();
    coefficient_set_t good_set;
    logic [31:0] count;
    int calibrated;
    int loop_delay;
    int offsets [3];
    int unmute;
    int end_edge;
    int arm;
    int stamp;
    int first_new;
    int last_old;
    int c0;
    int train;
    longint error_before;
    longint error_after;
    string what;

    start_closed_loop(800);
    calibrate_loop(calibrated);
    measure_record("loop calibration record", arm, stamp);
    count_offset = stamp - arm;
    count_known = 1'b1;
    read_set(ACTIVE_LO_ADDR, good_set);
    loop_delay = calibrated / 2 - LATENCY;
    offsets = '{0, 2 * loop_delay - 1, calibrated};
    note($sformatf("M-6: calibrated TRIGGER_OFFSET %0d, loop delay %0d cycles from the east register to the ADC stream",
                   calibrated, loop_delay));
    write_register(STEP_ADDR, 32'd55000);
    error_from(core_edge - RECORD_WORDS - 20, error_before);

    foreach (offsets[i]) begin
      what = $sformatf("M-6 TRIGGER at the unmute's answer, TRIGGER_OFFSET %0d", offsets[i]);
      write_register(TRIGGER_OFFSET_ADDR, 32'(offsets[i]));
      read_register(RECORD_COUNT_ADDR, count);
      write_mute(2'b11);
      wait_core(40);
      write_mute(2'b00);
      unmute = write_edge;
      unmute_end(unmute, end_edge);
      u_filter_check.expect_unknown_swap();
      write_register(TRIGGER_ADDR, 32'h1);
      follow_record(i, count, first_new, last_old, c0, train, offsets[i]);
      u_filter_check.no_swap();
      read_register(ADC_STAMP_ADDR, count);
      expect_arm(c0 - 1, int'(count[21:0]), end_edge, offsets[i] / 2, what);
      check_unmuted_response(offsets[i], unmute, what);
      error_from(first_new, error_after);
      note($sformatf("%s: error power %0d before, %0d after", what, error_before, error_after));
      if (offsets[i] == calibrated && error_after >= error_before)
        fail($sformatf("%s: error power %0d did not fall from %0d", what, error_after, error_before));
      // The set before the record comes back, and the error with it is measured again.
      write_shadow(good_set);
      u_filter_check.expect_swap(good_set);
      write_register(COEF_SWAP_ADDR, 32'h1);
      u_filter_check.wait_swap(200, {what, ": set restored"});
      error_from(u_filter_check.last_first_new, error_before);
    end
  endtask

  task automatic run_holdoff();
    int unmute;
    int arm;

    // The bands run starts this case after the mute at swap case, so the limit counts from here.
    watchdog_cycles = core_edge + 200000;
    holdoff_state = 32'h401D_0FF1;
    reset_all();
    read_taps();
    expect_info("hold-off case");
    u_play.valid_percent = '{100, 100};
    u_play.amplitude = 2047;
    u_play.mode = 1;
    u_capture.mode = 3;

    // A core and a cfg reset together end a running hold-off, so the first TRIGGER after them is armed long before
    // a hold-off, which counts from the FIFO's start after the release, could end.
    write_register(CTRL_ADDR, CTRL_ENABLE);
    mute_pulse(2'b01, unmute);
    reset_all();
    write_register(CTRL_ADDR, CTRL_ENABLE);
    calibrate_count("first record after a reset of all domains", arm);
    if (arm - core_release_edge >= HOLDOFF_MIN)
      fail($sformatf("first record after a reset of all domains armed %0d cycles after the release", arm - core_release_edge));

    holdoff_edge_trial("edge trial 1");
    holdoff_length_trial(1'b1);
    holdoff_length_trial(1'b0);
    holdoff_wait_case();
    holdoff_drop_case();
    holdoff_cfg_reset();
    holdoff_cap_reset();
    holdoff_edge_trial("edge trial 2");
    holdoff_length_trial(1'b1);
    holdoff_length_trial(1'b0);
    if (edge_sides[0] == 0 || edge_sides[1] == 0) begin
      note("the cap reset left the count offset's parity, so the FIFO starts again for the other side");
      cap_reset_shifted();
      wait_core(100);
      calibrate_count("record after a further cap reset", arm);
      holdoff_edge_trial("edge trial 3");
      holdoff_length_trial(1'b1);
      holdoff_length_trial(1'b0);
    end
    if (edge_sides[0] == 0 || edge_sides[1] == 0)
      fail($sformatf("edge trials met only one side of the hold-off end (%0d before, %0d after)", edge_sides[0],
                     edge_sides[1]));
    if (!length_done[0] || !length_done[1])
      fail($sformatf("length trials met the shortest hold-off %0d times and the longest %0d times", length_done[0],
                     length_done[1]));
    holdoff_core_reset();
    holdoff_m6();

    write_register(CTRL_ADDR, 32'h0);
    u_play.mode = 0;
    wait_core(30);
  endtask

  // DISPATCH
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "filter";
    $display("run %s, core_clk period %0d ps", test_name, period_ps);
    case (test_name)
      "filter":       run_filter();
      "swap":         run_swap();
      "train_open":   run_training("open");
      "train_cases":  run_training("cases");
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_cfg":    run_reset_cfg();
      "reset_cap":    run_reset_cap();
      "fifo":         run_fifo();
      "idle_band":    run_idle_band();
      "registers":    run_registers();
      "scan":         run_scan();
      "output_mute":  run_output_mute();
      "mute_swap":    run_mute_swap();
      "holdoff":      run_holdoff();
      "bands":        begin
                        run_idle_band();
                        run_output_mute();
                        run_mute_swap();
                        run_holdoff();
                      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
