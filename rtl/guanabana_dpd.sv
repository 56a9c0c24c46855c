// Band-crossover predistortion trainer and 2x2 precorrection filter of one output channel.
module guanabana_dpd #(
  parameter int TAPS = 12
) (
  // PLAYBACK, WEST
  input  logic        play_in_lo_valid,
  input  logic [23:0] play_in_lo_data,
  input  logic        play_in_hi_valid,
  input  logic [23:0] play_in_hi_data,

  // PLAYBACK, EAST
  output logic        play_out_lo_valid,
  output logic [23:0] play_out_lo_data,
  output logic        play_out_hi_valid,
  output logic [23:0] play_out_hi_data,

  // CAPTURE, SOUTH
  input  logic        cap_clk,
  input  logic        cap_rst_n,
  input  logic        cap_in_valid,
  input  logic [23:0] cap_in_data,

  // CLOCKS AND RESETS, NORTH
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // REGISTER PORT, NORTH
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,   // every write is a full word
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

  // TEST, NORTH
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,        // reaches the chains once they are stitched
  output logic [7:0]  scan_out
);

  localparam int COEFFICIENT_BITS = 2 * TAPS * 16;

  // CLOCKS AND RESETS
  logic core_clock;
  logic cfg_clock;
  logic cap_clock;
  logic core_rst;
  logic cfg_rst;
  logic cap_rst;

  // FILTER
  logic                        west_lo_valid;
  logic [23:0]                 west_lo_data;
  logic                        west_hi_valid;
  logic [23:0]                 west_hi_data;
  logic                        shadow_write;
  logic                        shadow_write_band;
  logic [3:0]                  shadow_write_index;
  logic [15:0]                 shadow_write_data;
  logic                        swap;
  logic                        restore;
  logic [COEFFICIENT_BITS-1:0] shadow_coefficients;
  logic [COEFFICIENT_BITS-1:0] active_coefficients;

  // ADC STREAM
  logic        adc_valid;
  logic        adc_missing;
  logic [21:0] adc_count;
  logic [23:0] adc_data;

  // RECORD CAPTURE
  logic        capture_start;
  logic        capture_bank;
  logic [11:0] capture_offset;
  logic        capture_cancel;
  logic        capturing;
  logic        capture_done;
  logic        capture_rejected;
  logic        capture_lo_invalid;
  logic        capture_hi_invalid;
  logic [21:0] capture_stamp;
  logic        train_read;
  logic        train_bank;
  logic [8:0]  train_address;
  logic [23:0] train_lo;
  logic [23:0] train_hi;
  logic [23:0] train_adc;
  logic        window_read;
  logic        window_bank;
  logic [1:0]  window_stream;
  logic [8:0]  window_address;
  logic [23:0] window_data;

  // TRANSFORM ENGINE
  logic        engine_run;
  logic        engine_in_valid;
  logic [2:0]  engine_in_tag;
  logic [15:0] engine_in_re;
  logic [15:0] engine_in_im;
  logic        engine_out_valid;
  logic [2:0]  engine_out_tag;
  logic [5:0]  engine_out_position;
  logic [15:0] engine_out_re;
  logic [15:0] engine_out_im;

  // CORRELATOR
  logic        correlator_run;
  logic [5:0]  record_band_edge;
  logic [5:0]  record_band_width;
  logic [4:0]  record_grad_shift;
  logic        gradient_read;
  logic        gradient_band;
  logic [5:0]  gradient_bin;
  logic        gradient_valid;
  logic [15:0] gradient_re;
  logic [15:0] gradient_im;
  logic        correlator_busy;

  // UPDATE
  logic [15:0] record_step;
  logic        skip_lo;
  logic        skip_hi;
  logic        update_busy;
  logic        update_write;
  logic        update_write_band;
  logic [3:0]  update_write_index;
  logic [15:0] update_write_data;

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        reply;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        command_valid;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  // CFG REGISTERS
  logic        enable;
  logic        continuous;
  logic [15:0] step;
  logic [5:0]  band_edge;
  logic [5:0]  band_width;
  logic [11:0] trigger_offset;
  logic [4:0]  grad_shift;
  logic [8:0]  record_word;
  logic [1:0]  record_stream;
  logic [1:0]  output_mute;
  logic        trainer_enable;    // CTRL.enable with no band muted
  logic        adc_streaming;     // the capture FIFO's stream runs
  logic        adc_count_bit;     // bit 11 of the FIFO's expected count
  logic        cfg_reset_seen;    // cfg reset on core_clk

  // CLOCK SELECTION
  clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk_functional (cfg_clk),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (cfg_clock)
  );

  clock_mux u_cap_clock_mux (
    .clk_functional (cap_clk),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (cap_clock)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clk     (core_clock),
    .reset_n (core_rst_n),
    .rst     (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk     (cfg_clock),
    .reset_n (cfg_rst_n),
    .rst     (cfg_rst)
  );

  reset_sync u_cap_reset_sync (
    .clk     (cap_clock),
    .reset_n (cap_rst_n),
    .rst     (cap_rst)
  );

  // PLAYBACK
  precorrection_filter #(.TAPS(TAPS)) u_filter (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .scan_enable         (scan_en),
    .mute                (output_mute),
    .play_in_lo_valid    (play_in_lo_valid),
    .play_in_lo_data     (play_in_lo_data),
    .play_in_hi_valid    (play_in_hi_valid),
    .play_in_hi_data     (play_in_hi_data),
    .play_out_lo_valid   (play_out_lo_valid),
    .play_out_lo_data    (play_out_lo_data),
    .play_out_hi_valid   (play_out_hi_valid),
    .play_out_hi_data    (play_out_hi_data),
    .west_lo_valid       (west_lo_valid),
    .west_lo_data        (west_lo_data),
    .west_hi_valid       (west_hi_valid),
    .west_hi_data        (west_hi_data),
    .shadow_write        (shadow_write),
    .shadow_write_band   (shadow_write_band),
    .shadow_write_index  (shadow_write_index),
    .shadow_write_data   (shadow_write_data),
    .swap                (swap),
    .restore             (restore),
    .shadow_coefficients (shadow_coefficients),
    .active_coefficients (active_coefficients)
  );

  // CAPTURE
  capture_fifo u_fifo (
    .scan_enable  (scan_en),
    .cap_clk      (cap_clock),
    .cap_rst      (cap_rst),
    .cap_in_valid (cap_in_valid),
    .cap_in_data  (cap_in_data),
    .clk          (core_clock),
    .rst          (core_rst),
    .adc_valid    (adc_valid),
    .adc_missing  (adc_missing),
    .adc_count    (adc_count),
    .adc_data     (adc_data),
    .streaming    (adc_streaming),
    .count_bit    (adc_count_bit)
  );

  record_capture u_capture (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_enable    (scan_en),
    .start          (capture_start),
    .start_bank     (capture_bank),
    .start_offset   (capture_offset),
    .cancel         (capture_cancel),
    .west_lo_valid  (west_lo_valid),
    .west_lo_data   (west_lo_data),
    .west_hi_valid  (west_hi_valid),
    .west_hi_data   (west_hi_data),
    .adc_valid      (adc_valid),
    .adc_missing    (adc_missing),
    .adc_count      (adc_count),
    .adc_data       (adc_data),
    .capturing      (capturing),
    .done           (capture_done),
    .rejected       (capture_rejected),
    .lo_invalid     (capture_lo_invalid),
    .hi_invalid     (capture_hi_invalid),
    .stamp          (capture_stamp),
    .train_read     (train_read),
    .train_bank     (train_bank),
    .train_address  (train_address),
    .train_lo       (train_lo),
    .train_hi       (train_hi),
    .train_adc      (train_adc),
    .window_read    (window_read),
    .window_bank    (window_bank),
    .window_stream  (window_stream),
    .window_address (window_address),
    .window_data    (window_data)
  );

  // TRAINING DATAPATH
  transform_engine u_engine (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_enable  (scan_en),
    .run          (engine_run),
    .in_valid     (engine_in_valid),
    .in_tag       (engine_in_tag),
    .in_re        (engine_in_re),
    .in_im        (engine_in_im),
    .out_valid    (engine_out_valid),
    .out_tag      (engine_out_tag),
    .out_position (engine_out_position),
    .out_re       (engine_out_re),
    .out_im       (engine_out_im)
  );

  bin_correlator u_correlator (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_enable     (scan_en),
    .run             (correlator_run),
    .engine_valid    (engine_out_valid),
    .engine_tag      (engine_out_tag),
    .engine_position (engine_out_position),
    .engine_re       (engine_out_re),
    .engine_im       (engine_out_im),
    .band_edge       (record_band_edge),
    .band_width      (record_band_width),
    .grad_shift      (record_grad_shift),
    .gradient_read   (gradient_read),
    .gradient_band   (gradient_band),
    .gradient_bin    (gradient_bin),
    .gradient_valid  (gradient_valid),
    .gradient_re     (gradient_re),
    .gradient_im     (gradient_im),
    .busy            (correlator_busy)
  );

  coefficient_update #(.TAPS(TAPS)) u_update (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .scan_enable         (scan_en),
    .engine_valid        (engine_out_valid),
    .engine_tag          (engine_out_tag),
    .engine_position     (engine_out_position),
    .engine_re           (engine_out_re),
    .step                (record_step),
    .skip_lo             (skip_lo),
    .skip_hi             (skip_hi),
    .shadow_coefficients (shadow_coefficients),
    .shadow_write        (update_write),
    .shadow_write_band   (update_write_band),
    .shadow_write_index  (update_write_index),
    .shadow_write_data   (update_write_data),
    .busy                (update_busy)
  );

  // SEQUENCER
  // A muted band never reaches the ADC as in playback, so the trainer is held
  // while either band is muted.
  assign trainer_enable = enable && output_mute == 2'b00;

  training_control #(.TAPS(TAPS)) u_control (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .scan_enable         (scan_en),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_data        (command_data),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_data       (response_data),
    .enable              (trainer_enable),
    .mute                (output_mute),
    .cfg_reset_seen      (cfg_reset_seen),
    .stream_running      (adc_streaming),
    .prescale            (adc_count_bit),
    .continuous          (continuous),
    .step                (step),
    .band_edge           (band_edge),
    .band_width          (band_width),
    .trigger_offset      (trigger_offset),
    .grad_shift          (grad_shift),
    .record_word         (record_word),
    .record_stream       (record_stream),
    .capture_start       (capture_start),
    .capture_bank        (capture_bank),
    .capture_offset      (capture_offset),
    .capture_cancel      (capture_cancel),
    .capturing           (capturing),
    .capture_done        (capture_done),
    .capture_rejected    (capture_rejected),
    .capture_lo_invalid  (capture_lo_invalid),
    .capture_hi_invalid  (capture_hi_invalid),
    .capture_stamp       (capture_stamp),
    .train_read          (train_read),
    .train_bank          (train_bank),
    .train_address       (train_address),
    .train_lo            (train_lo),
    .train_hi            (train_hi),
    .train_adc           (train_adc),
    .window_read         (window_read),
    .window_bank         (window_bank),
    .window_stream       (window_stream),
    .window_address      (window_address),
    .window_data         (window_data),
    .engine_run          (engine_run),
    .engine_in_valid     (engine_in_valid),
    .engine_in_tag       (engine_in_tag),
    .engine_in_re        (engine_in_re),
    .engine_in_im        (engine_in_im),
    .engine_out_valid    (engine_out_valid),
    .engine_out_position (engine_out_position),
    .correlator_run      (correlator_run),
    .record_band_edge    (record_band_edge),
    .record_band_width   (record_band_width),
    .record_grad_shift   (record_grad_shift),
    .gradient_read       (gradient_read),
    .gradient_band       (gradient_band),
    .gradient_bin        (gradient_bin),
    .gradient_valid      (gradient_valid),
    .gradient_re         (gradient_re),
    .gradient_im         (gradient_im),
    .correlator_busy     (correlator_busy),
    .record_step         (record_step),
    .skip_lo             (skip_lo),
    .skip_hi             (skip_hi),
    .update_busy         (update_busy),
    .update_write        (update_write),
    .update_write_band   (update_write_band),
    .update_write_index  (update_write_index),
    .update_write_data   (update_write_data),
    .swap                (swap),
    .restore             (restore),
    .shadow_write        (shadow_write),
    .shadow_write_band   (shadow_write_band),
    .shadow_write_index  (shadow_write_index),
    .shadow_write_data   (shadow_write_data),
    .shadow_coefficients (shadow_coefficients),
    .active_coefficients (active_coefficients)
  );

  // REGISTER PORT
  axil_registers #(.TAPS(TAPS)) u_registers (
    .clk             (cfg_clock),
    .rst             (cfg_rst),
    .scan_enable     (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .reply           (reply),
    .reply_error     (reply_error),
    .reply_data      (reply_data),
    .enable          (enable),
    .continuous      (continuous),
    .step            (step),
    .band_edge       (band_edge),
    .band_width      (band_width),
    .trigger_offset  (trigger_offset),
    .grad_shift      (grad_shift),
    .record_word     (record_word),
    .record_stream   (record_stream),
    .output_mute     (output_mute)
  );

  cfg_core_bridge u_bridge (
    .scan_enable     (scan_en),
    .cfg_clk         (cfg_clock),
    .cfg_rst         (cfg_rst),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .reply           (reply),
    .reply_error     (reply_error),
    .reply_data      (reply_data),
    .clk             (core_clock),
    .rst             (core_rst),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .cfg_reset_seen  (cfg_reset_seen)
  );

  // TEST
  assign scan_out = '0;

endmodule
