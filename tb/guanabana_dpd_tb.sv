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
    if (info[15:8] !== 8'd1) fail($sformatf("INFO version %0d, expected 1", info[15:8]));
    if (info[31:16] !== '0) fail($sformatf("INFO upper bits 0x%04h, expected zero", info[31:16]));
    taps = int'(info[7:0]);
    if (taps < 4 || taps > MAX_TAPS) begin
      fail($sformatf("INFO.TAPS %0d outside 4 to %0d", taps, MAX_TAPS));
      taps = MAX_TAPS;
    end
    past = taps - 1 - taps / 2;
    future = taps / 2;
    u_filter_check.set_taps(taps);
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
  task automatic run_training_case(input string name, input bit with_ignored_triggers, input bit with_aborts);
    string prefix;
    coefficient_set_t initial_set;
    coefficient_set_t expected_set;
    coefficient_set_t zero_set;
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] stamp;
    logic [31:0] train_register;
    logic [31:0] lo_first;
    logic [31:0] lo_last;
    logic [31:0] hi_first;
    logic [31:0] adc_first;
    logic [31:0] adc_last;
    int trigger_line;
    int c0_count;
    int a0_count;
    int a0_below;
    int west_lines;
    int adc_lines;
    int expected_status;
    bit swapped;
    int q;
    bit odd;
    int c0;
    int a0;
    int block;
    int end_edge;
    logic [49:0] line_word;

    prefix = {"tests/cases/train_", name, "_"};
    note($sformatf("training case %s", name));
    reset_all(1'b0);
    read_taps();
    load_params({prefix, "params.hex"}, 14);
    trigger_line = int'(params[5]);
    c0_count = int'(params[6]);
    a0_count = int'(params[7]);
    a0_below = int'(params[8]);
    west_lines = int'(params[9]);
    adc_lines = int'(params[10]);
    expected_status = int'(params[11]);
    swapped = params[12][0];
    q = int'(params[3]) / 2;
    odd = params[3][0];
    if (west_lines > 8192 || adc_lines > 8192) begin
      fail($sformatf("case %s is longer than the bench arrays", name));
      finish_run();
    end
    need_file({prefix, "west.hex"});
    $readmemh({prefix, "west.hex"}, u_play.vector_words, 0, west_lines - 1);
    need_file({prefix, "adc.hex"});
    $readmemh({prefix, "adc.hex"}, u_capture.vector_words, 0, adc_lines - 1);
    load_set({prefix, "initial.hex"}, initial_set);
    need_file({prefix, "expect.hex"});
    if (c0_count * a0_count * 2 * taps > 32768) begin
      fail($sformatf("case %s: expected sets exceed the bench array", name));
      finish_run();
    end
    $readmemh({prefix, "expect.hex"}, expect_lines, 0, c0_count * a0_count * 2 * taps - 1);
    zero_set = '0;

    // Both sets hold the initial set
    write_shadow(initial_set);
    write_register(COEF_SWAP_ADDR, 32'h1);
    settle_swap(initial_set);
    write_register(STEP_ADDR, params[1]);
    write_register(BAND_EDGE_ADDR, params[2]);
    write_register(TRIGGER_OFFSET_ADDR, params[3]);
    write_register(GRAD_SHIFT_ADDR, params[4]);
    write_register(CTRL_ADDR, CTRL_ENABLE);

    // ADC line 0 goes into the first cap_clk cycle after the reset, so that it gets count 0.
    u_capture.vector_lines = adc_lines;
    u_capture.vector_start = 2;

    // Aborted records of the same stimulus come first, so the record below also shows
    // that training after an abort is bit-exact.
    if (with_aborts) begin
      abort_in_capture();
      abort_in_training(PHASE_TRANSFORM, trigger_line, initial_set, west_lines);
      abort_in_training(PHASE_UPDATE, trigger_line, initial_set, west_lines);
    end

    read_register(RECORD_COUNT_ADDR, count);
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

        // Design review DR-2: two TRIGGER writes while the record trains are ignored.
        if (with_ignored_triggers) begin
          wait_phase(PHASE_TRANSFORM, 3000, "record end");
          end_edge = core_edge;
          write_register(TRIGGER_ADDR, 32'h1);
          while (core_edge < end_edge + 600) @(negedge core_clk);
          write_register(TRIGGER_ADDR, 32'h1);
        end

        wait_record(count, count, 20000, {"training case ", name});
      end
    join
    read_register(STATUS_ADDR, status);
    if (status[1:0] !== 2'd0) fail($sformatf("case %s: STATUS phase %0d after the record", name, status[1:0]));
    if ((status & 32'hF0) !== 32'(expected_status))
      fail($sformatf("case %s: STATUS bits 7:4 are 0x%02h, expected 0x%02h", name, status[7:0] & 8'hF0, expected_status));
    if (swapped && count !== 32'h0000_0001) fail($sformatf("case %s: RECORD_COUNT 0x%08h, expected one swap", name, count));
    if (!swapped && count !== 32'h0001_0000) fail($sformatf("case %s: RECORD_COUNT 0x%08h, expected one rejection", name, count));

    // Alignment of the record
    read_record_word(STREAM_LO, 0, lo_first);
    read_record_word(STREAM_LO, RECORD_WORDS - 1, lo_last);
    read_record_word(STREAM_HI, 0, hi_first);
    read_record_word(STREAM_ADC, 0, adc_first);
    read_record_word(STREAM_ADC, RECORD_WORDS - 1, adc_last);
    read_register(ADC_STAMP_ADDR, stamp);
    c0 = -1;
    for (int n = 0; n < west_lines && c0 < 0; n++) begin
      line_word = u_play.vector_words[n];
      if (lo_first[23:0] != 0 && line_word[49] && line_word[48:25] === lo_first[23:0]) c0 = n;
      if (lo_first[23:0] == 0 && line_word[24] && line_word[23:0] === hi_first[23:0]) c0 = n;
    end
    a0 = -1;
    for (int n = 0; n + 1 < adc_lines && a0 < 0; n++) begin
      if (!odd && u_capture.vector_words[n][23:0] === adc_first[23:0]) a0 = n;
      if (odd && u_capture.vector_words[n][23:12] === adc_first[11:0] &&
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
      if (!odd && u_capture.vector_words[a0 + RECORD_WORDS - 1][23:0] !== adc_last[23:0])
        fail($sformatf("case %s: ADC record word 511 is %06h, ADC line %0d has %06h", name, adc_last[23:0],
                       a0 + RECORD_WORDS - 1, u_capture.vector_words[a0 + RECORD_WORDS - 1][23:0]));
      if (odd && {u_capture.vector_words[a0 + RECORD_WORDS][11:0], u_capture.vector_words[a0 + RECORD_WORDS - 1][23:12]} !== adc_last[23:0])
        fail($sformatf("case %s: ADC record word 511 is %06h, not the pair of ADC lines %0d and %0d", name,
                       adc_last[23:0], a0 + RECORD_WORDS - 1, a0 + RECORD_WORDS));
      if (int'(stamp) != a0) fail($sformatf("case %s: ADC_STAMP %0d, ADC line %0d has count %0d", name, stamp, a0, a0));
    end

    if (swapped) begin
      if (c0 < trigger_line || c0 >= trigger_line + c0_count || a0 < c0 + q - a0_below || a0 > c0 + q) begin
        fail($sformatf("case %s: alignment c0 %0d a0 %0d outside the grid", name, c0, a0));
        expected_set = initial_set;
      end else begin
        block = 2 * taps * ((c0 - trigger_line) * a0_count + (a0 - c0 - q + a0_below));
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
      expect_sets(initial_set, initial_set, {"rejected case ", name});
      u_filter_check.no_swap();
    end

    if (with_ignored_triggers) expect_register(TRIGGER_IGNORED_ADDR, 32'd2, 32'hFFFF, "DR-2 ignored TRIGGER writes");
    u_capture.mode = 0;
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
                               output int c0, output int train);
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
    cap_found = u_capture.find_word(adc_last[23:0], u_plant.sample_shift, 0);
    last_sample_edge = cap_found >= 0 ? u_capture.core_edge_of(cap_found + (u_plant.sample_shift ? 1 : 0)) : -1;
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

  task automatic run_reset_core();
    logic [31:0] state;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] count;
    coefficient_set_t set_a;
    coefficient_set_t set_b;
    coefficient_set_t zero_set;
    int tries;
    int first_okay;
    bit okay_seen;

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

    // The first core access after the release may still meet the reset, but once one is
    // answered with OKAY every later one must be.
    okay_seen = 1'b0;
    first_okay = -1;
    for (tries = 0; tries < 8; tries++) begin
      u_axi.read(STATUS_ADDR, data, response);
      if (response === OKAY && !okay_seen) begin
        okay_seen = 1'b1;
        first_okay = tries;
        if (data !== 32'h0) fail($sformatf("STATUS 0x%08h in the first access after core reset", data));
      end else if (response !== OKAY && okay_seen) begin
        fail("SLVERR after an OKAY following core reset");
      end
    end
    note($sformatf("first OKAY core access after core reset: access %0d", first_okay));
    if (first_okay < 0 || first_okay > 2) fail($sformatf("core accesses still refused after core reset (%0d)", first_okay));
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
    logic [11:0] unmapped [6] = '{12'h01C, 12'h040, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};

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
    write_register(INFO_ADDR, 32'hFFFF_FFFF);
    expect_register(INFO_ADDR, 32'h0000_0100 | 32'(taps), 32'hFFFF_FFFF, "INFO after a write");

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
    write_register(CTRL_ADDR, CTRL_ENABLE);
    read_register(RECORD_COUNT_ADDR, count);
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

    // An aborted record leaves the readable bank, and the record after it captures into
    // that bank, so RECORD_DATA is refused while it is busy.
    write_register(TRIGGER_ADDR, 32'h1);
    wait_phase(PHASE_CAPTURE, 200, "second record");
    read_record_word(STREAM_LO, 5, data);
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
    read_record_word(STREAM_LO, 5, data, SLVERR);
    if (data !== 32'h0) fail($sformatf("RECORD_DATA of a busy bank carries 0x%08h", data));
    write_register(CTRL_ADDR, 32'h0);
    wait_phase(PHASE_IDLE, 200, "abort");
    expect_register(RECORD_COUNT_ADDR, 32'h1, 32'hFFFF_FFFF, "RECORD_COUNT after aborts");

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
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
