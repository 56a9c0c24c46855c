// Record sequencer of the trainer and the core side of the register port.
module training_control
  import guanabana_pkg::*;
#(
  parameter int TAPS = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_enable,

  // REGISTER PORT
  input  logic                 command_valid,
  input  logic                 command_write,
  input  logic [11:0]          command_address,
  input  logic [31:0]          command_data,
  output logic                 response_valid,
  output logic                 response_error,
  output logic [31:0]          response_data,

  input  logic                 enable,
  input  logic [1:0]           mute,            // OUTPUT_MUTE
  input  logic                 cfg_reset_seen,  // cfg reset on core_clk
  input  logic                 stream_running,  // the ADC stream runs
  input  logic                 prescale,        // bit 11 of the ADC stream's expected count
  input  logic                 continuous,
  input  logic [15:0]          step,
  input  logic [5:0]           band_edge,
  input  logic [5:0]           band_width,
  input  logic [11:0]          trigger_offset,
  input  logic [4:0]           grad_shift,
  input  logic [8:0]           record_word,
  input  logic [1:0]           record_stream,

  // RECORD CAPTURE
  output logic                 capture_start,
  output logic                 capture_bank,
  output logic [11:0]          capture_offset,
  output logic                 capture_cancel,
  input  logic                 capturing,
  input  logic                 capture_done,
  input  logic                 capture_rejected,
  input  logic                 capture_lo_invalid,
  input  logic                 capture_hi_invalid,
  input  logic [21:0]          capture_stamp,

  output logic                 train_read,
  output logic                 train_bank,
  output logic [8:0]           train_address,
  input  logic [23:0]          train_lo,
  input  logic [23:0]          train_hi,
  input  logic [23:0]          train_adc,

  output logic                 window_read,
  output logic                 window_bank,
  output logic [1:0]           window_stream,
  output logic [8:0]           window_address,
  input  logic [23:0]          window_data,

  // TRANSFORM ENGINE
  output logic                 engine_run,
  output logic                 engine_in_valid,
  output logic [2:0]           engine_in_tag,
  output logic [15:0]          engine_in_re,
  output logic [15:0]          engine_in_im,
  input  logic                 engine_out_valid,
  input  logic [5:0]           engine_out_position,

  // CORRELATOR
  output logic                 correlator_run,
  output logic [5:0]           record_band_edge,
  output logic [5:0]           record_band_width,
  output logic [4:0]           record_grad_shift,
  output logic                 gradient_read,
  output logic                 gradient_band,
  output logic [5:0]           gradient_bin,
  input  logic                 gradient_valid,
  input  logic [15:0]          gradient_re,
  input  logic [15:0]          gradient_im,
  input  logic                 correlator_busy,

  // UPDATE
  output logic [15:0]          record_step,
  output logic                 skip_lo,
  output logic                 skip_hi,
  input  logic                 update_busy,
  input  logic                 update_write,
  input  logic                 update_write_band,
  input  logic [3:0]           update_write_index,
  input  logic [15:0]          update_write_data,

  // FILTER
  output logic                 swap,
  output logic                 restore,
  output logic                 shadow_write,
  output logic                 shadow_write_band,
  output logic [3:0]           shadow_write_index,
  output logic [15:0]          shadow_write_data,
  input  logic [2*TAPS*16-1:0] shadow_coefficients,
  input  logic [2*TAPS*16-1:0] active_coefficients
);

  localparam int F = TAPS / 2;
  localparam int P = TAPS - 1 - F;
  localparam int SEGMENT = 65 - TAPS;
  localparam int BLOCKS = (1024 - (TAPS - 1)) / SEGMENT;

  localparam logic [9:0] WORD_TRIGGER         = 10'h008;
  localparam logic [9:0] WORD_COEF_SWAP       = 10'h009;
  localparam logic [9:0] WORD_STATUS          = 10'h00A;
  localparam logic [9:0] WORD_TRIGGER_IGNORED = 10'h00B;
  localparam logic [9:0] WORD_RECORD_COUNT    = 10'h00C;
  localparam logic [9:0] WORD_ADC_STAMP       = 10'h00D;
  localparam logic [9:0] WORD_TRAIN_CYCLES    = 10'h00E;
  localparam logic [9:0] WORD_RECORD_DATA     = 10'h00F;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    TRANSFORM,
    TRANSFORM_WAIT,
    UPDATE,
    UPDATE_WAIT
  } state_t;

  state_t state;

  // COMMAND DECODE
  logic [9:0] command_word;
  logic       coefficient_access;
  logic       coefficient_active;
  logic       coefficient_band;
  logic [3:0] coefficient_index;
  logic       trigger_write;
  logic       swap_write;
  logic       shadow_access_write;
  logic       record_data_read;
  logic       idle;

  assign command_word = command_address[11:2];
  assign coefficient_access = command_address[11:8] == 4'h1;
  assign coefficient_active = command_address[7];
  assign coefficient_band = command_address[6];
  assign coefficient_index = command_address[5:2];
  assign idle = state == IDLE;

  assign trigger_write = command_valid && command_write && command_word == WORD_TRIGGER;
  assign swap_write = command_valid && command_write && command_word == WORD_COEF_SWAP;
  assign shadow_access_write = command_valid && command_write && coefficient_access && !coefficient_active;
  assign record_data_read = command_valid && !command_write && command_word == WORD_RECORD_DATA;

  // SEQUENCER EVENTS
  logic       abort;
  logic       arm;
  logic       record_end;
  logic       record_rejected;
  logic       transform_begin;
  logic       update_begin;
  logic       training_end;
  logic       capture_begin;
  logic       issuing;
  logic       issue_end;
  logic [1:0] in_flight;

  logic       accept;
  logic       ready;
  logic       holdoff_free;
  logic       trigger_held;

  // While a TRIGGER waits for the hold-off, the trainer answers TRIGGER, shadow
  // writes and COEF_SWAP as in a capture.
  assign ready = idle && !trigger_held;
  assign abort = !idle && !enable;
  assign accept = trigger_write && ready && enable;
  assign arm = holdoff_free && idle && enable && (trigger_write || trigger_held);
  assign record_end = state == CAPTURE && capture_done && !abort;
  assign record_rejected = record_end && capture_rejected;
  assign transform_begin = record_end && !capture_rejected;
  assign update_begin = state == TRANSFORM_WAIT && in_flight == '0 && !correlator_busy && !abort;
  assign training_end = state == UPDATE_WAIT && in_flight == '0 && !update_busy && !abort;
  assign capture_begin = arm || (continuous && (record_rejected || training_end));

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (transform_begin) begin
            state <= TRANSFORM;
          end else if (record_rejected && !continuous) begin
            state <= IDLE;
          end
        end
        TRANSFORM: begin
          if (issue_end) begin
            state <= TRANSFORM_WAIT;
          end
        end
        TRANSFORM_WAIT: begin
          if (update_begin) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (issue_end) begin
            state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (training_end) begin
            state <= continuous ? CAPTURE : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HOLD-OFF AFTER AN UNMUTE
  // After a mute clears, no record is armed until the loop's longest response
  // has passed: the hold-off ends once the prescaler, which toggles every 2,048
  // cycles, has been high and then low for a whole half period since the mute
  // cleared. It ends 2,050 to 6,145 cycles after the clearing edge. A mute,
  // or the ADC stream standing while the hold-off runs (a core or cap reset,
  // whose start also reloads the count), starts it again. A core and a cfg
  // reset together, as at power-up, end it. The states are 11 (wait for the
  // prescaler high), 10 (wait for it low), 01 (wait for it high again) and 00.
  logic [1:0] holdoff;
  logic       holdoff_restart;
  logic       holdoff_clear;
  logic       trigger_held_n;   // low while an accepted TRIGGER waits for the end

  assign holdoff_free = holdoff == 2'b00;
  assign holdoff_restart = mute != 2'b00 || (!stream_running && !holdoff_free);
  assign holdoff_clear = rst && cfg_reset_seen;

  always_ff @(posedge clk) begin
    if (holdoff_clear) begin
      holdoff <= 2'b00;
    end else if (holdoff_restart) begin
      holdoff <= 2'b11;
    end else begin
      holdoff[1] <= holdoff[1] && (holdoff[0] || prescale);
      holdoff[0] <= !prescale && !holdoff_free;
    end
  end

  // A TRIGGER that the trainer accepts during the hold-off waits for its end,
  // unless a mute, a cleared CTRL.enable or a reset comes first. The register
  // holds the complement, as the spare flip-flop that carries it gives it.
  always_ff @(posedge clk) begin
    trigger_held_n <= !(!rst && enable && !holdoff_free && (trigger_held || trigger_write));
  end

  assign trigger_held = !trigger_held_n;

  // RECORD START
  // An arm from idle takes the bank that is not readable, and a continuous start
  // at a swap or a rejection the bank other than the one that has just ended, so
  // a capture never writes the readable bank.
  logic record_bank;
  logic readable_bank;     // bank of the last record swapped or rejected
  logic start_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_start <= 1'b0;
      capture_cancel <= 1'b0;
    end else begin
      capture_start <= capture_begin;
      capture_cancel <= abort;
    end
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (rst || capture_begin),
    .test_enable (scan_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (rst) begin
      record_bank <= 1'b1;
      capture_offset <= '0;
      record_step <= '0;
      record_band_edge <= '0;
      record_band_width <= '0;
      record_grad_shift <= '0;
    end else if (capture_begin) begin
      record_bank <= (record_rejected || training_end) ? !record_bank : !readable_bank;
      capture_offset <= trigger_offset;
      record_step <= step;
      record_band_edge <= band_edge;
      record_band_width <= band_width;
      record_grad_shift <= grad_shift > 5'd16 ? 5'd16 : grad_shift;
    end
  end

  assign capture_bank = record_bank;
  assign train_bank = record_bank;

  // RECORD END
  // A training end and the record end of a rejected or accepted record are the
  // only cycles in which the record's results and counts change.
  logic record_end_clk;

  clock_gate u_record_end_gate (
    .clk         (clk),
    .enable      (rst || record_end || training_end),
    .test_enable (scan_enable),
    .gated_clk   (record_end_clk)
  );

  always_ff @(posedge record_end_clk) begin
    if (rst) begin
      skip_lo <= 1'b0;
      skip_hi <= 1'b0;
    end else if (transform_begin) begin
      skip_lo <= capture_lo_invalid;
      skip_hi <= capture_hi_invalid;
    end
  end

  // FRAME ISSUE
  // Reads go out three cycles ahead of the engine input. The record macro and the sample
  // select take two cycles, as does the gradient read, and the engine input register one more.
  logic       issue_reading;
  logic [5:0] issue_position;
  logic [1:0] issue_frame;
  logic [4:0] issue_block;
  logic [9:0] issue_base;
  logic [9:0] issue_sample;
  logic       issue_last_frame;
  logic [2:0] issue_tag;

  assign issue_reading = state == TRANSFORM || state == UPDATE;
  assign issue_last_frame = state == UPDATE ? issue_frame == 2'd1 : issue_frame == 2'd2 && issue_block == 5'(BLOCKS - 1);
  assign issue_end = issuing && issue_position == 6'd63 && issue_last_frame;

  always_comb begin
    if (state == TRANSFORM) begin
      case (issue_frame)
        2'd0:    issue_tag = TAG_X_LO;
        2'd1:    issue_tag = TAG_X_HI;
        default: issue_tag = issue_block == '0 ? TAG_ERROR_FIRST : TAG_ERROR;
      endcase
    end else if (state == UPDATE) begin
      issue_tag = issue_frame[0] ? TAG_GRADIENT_HI : TAG_GRADIENT_LO;
    end else begin
      issue_tag = TAG_FLUSH;
    end
  end

  // An abort lets the frame in progress run to its end as a flush, so the engine slot stays whole.
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (transform_begin || update_begin) begin
      issuing <= 1'b1;
    end else if (issue_position == 6'd63 && (issue_last_frame || !issue_reading || abort)) begin
      issuing <= 1'b0;
    end
  end

  // The training gate also clocks train_count, which counts in every state past CAPTURE.
  logic training_clk;

  clock_gate u_training_gate (
    .clk         (clk),
    .enable      (rst || transform_begin || issuing || (!idle && state != CAPTURE)),
    .test_enable (scan_enable),
    .gated_clk   (training_clk)
  );

  always_ff @(posedge training_clk) begin
    if (rst || transform_begin || update_begin) begin
      issue_position <= '0;
      issue_frame <= '0;
      issue_block <= '0;
      issue_base <= '0;
      issue_sample <= '0;
    end else if (issuing) begin
      issue_position <= issue_position + 6'd1;
      issue_sample <= issue_sample + 10'd1;
      if (issue_position == 6'd63) begin
        if (issue_frame == 2'd2) begin
          issue_frame <= '0;
          issue_block <= issue_block + 5'd1;
          issue_base <= issue_base + 10'(SEGMENT);
          issue_sample <= issue_base + 10'(SEGMENT);
        end else begin
          issue_frame <= issue_frame + 2'd1;
          issue_sample <= issue_base;
        end
      end
    end
  end

  assign train_read = issuing && state == TRANSFORM;
  assign train_address = issue_sample[9:1];
  assign gradient_read = issuing && state == UPDATE;
  assign gradient_band = issue_frame[0];
  assign gradient_bin = issue_position;

  // ENGINE INPUT
  logic        read_valid;
  logic [2:0]  read_tag;
  logic        read_half;
  logic        read_inside;
  logic        sample_valid;
  logic [2:0]  sample_tag;
  logic        sample_inside;
  logic [11:0] sample_lo;
  logic [11:0] sample_hi;
  logic [11:0] sample_adc;
  logic [13:0] sample_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_tag <= TAG_FLUSH;
      sample_valid <= 1'b0;
      sample_tag <= TAG_FLUSH;
    end else begin
      read_valid <= issuing;
      read_tag <= issue_tag;
      sample_valid <= read_valid;
      sample_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= issue_sample[0];
    read_inside <= issue_position >= 6'(P) && issue_position <= 6'(63 - F);
    sample_inside <= read_inside;
    sample_lo <= read_half ? train_lo[23:12] : train_lo[11:0];
    sample_hi <= read_half ? train_hi[23:12] : train_hi[11:0];
    sample_adc <= read_half ? train_adc[23:12] : train_adc[11:0];
  end

  assign sample_error = 14'(signed'(sample_adc)) - 14'(signed'(sample_lo)) - 14'(signed'(sample_hi));

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_in_valid <= 1'b0;
      engine_in_tag <= TAG_FLUSH;
      engine_in_re <= '0;
      engine_in_im <= '0;
    end else begin
      engine_in_valid <= sample_valid;
      engine_in_tag <= sample_tag;
      engine_in_re <= '0;
      engine_in_im <= '0;
      case (sample_tag)
        TAG_X_LO: begin
          engine_in_re <= {{2{sample_lo[11]}}, sample_lo, 2'b00};
        end
        TAG_X_HI: begin
          engine_in_re <= {{2{sample_hi[11]}}, sample_hi, 2'b00};
        end
        TAG_ERROR, TAG_ERROR_FIRST: begin
          engine_in_re <= sample_inside ? {sample_error, 2'b00} : '0;
        end
        TAG_GRADIENT_LO, TAG_GRADIENT_HI: begin
          engine_in_re <= gradient_re;
          engine_in_im <= gradient_im;
        end
        default: begin
        end
      endcase
    end
  end

  // ENGINE RUN
  // A frame counts as in flight from its first read to its last output.
  logic       frame_issued;
  logic       frame_left;
  logic [1:0] in_flight_next;

  assign frame_issued = issuing && issue_position == '0;
  assign frame_left = engine_run && engine_out_valid && engine_out_position == 6'd63;
  assign in_flight_next = in_flight + 2'(frame_issued) - 2'(frame_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      engine_run <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      engine_run <= sample_valid || (engine_run && in_flight_next != '0);
    end
  end

  assign correlator_run = engine_run || correlator_busy || state == UPDATE;

  // SHADOW WRITES
  logic        software_write;
  logic        software_band;
  logic [3:0]  software_index;
  logic [15:0] software_data;
  logic        updating;

  always_ff @(posedge clk) begin
    if (rst) begin
      software_write <= 1'b0;
      software_band <= 1'b0;
      software_index <= '0;
    end else begin
      software_write <= shadow_access_write && ready && coefficient_index < 4'(TAPS);
      software_band <= coefficient_band;
      software_index <= coefficient_index;
    end
  end

  always_ff @(posedge clk) begin
    software_data <= command_data[15:0];
  end

  // Update writes pass only while the update runs, so an abort stops those still in its pipeline.
  assign updating = state == UPDATE || state == UPDATE_WAIT;
  assign shadow_write = software_write || (update_write && updating);
  assign shadow_write_band = updating ? update_write_band : software_band;
  assign shadow_write_index = updating ? update_write_index : software_index;
  assign shadow_write_data = updating ? update_write_data : software_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap <= 1'b0;
      restore <= 1'b0;
    end else begin
      swap <= training_end || (swap_write && ready);
      restore <= abort;
    end
  end

  // STATUS AND COUNTERS
  logic        fifo_error;
  logic        lo_skipped;
  logic        hi_skipped;
  logic        aborted;
  logic [1:0]  phase;
  logic [15:0] ignored_count;
  logic [15:0] swapped_count;
  logic [15:0] rejected_count;
  logic [21:0] adc_stamp;
  logic [15:0] train_count;
  logic [15:0] train_cycles;
  logic        record_ready;
  logic        status_clear;
  logic        record_return;
  logic        response_clk;

  always_comb begin
    case (state)
      IDLE:                    phase = 2'd0;
      CAPTURE:                 phase = 2'd1;
      TRANSFORM, TRANSFORM_WAIT: phase = 2'd2;
      default:                 phase = 2'd3;
    endcase
  end

  assign status_clear = command_valid && command_write && command_word == WORD_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_error <= 1'b0;
      lo_skipped <= 1'b0;
      hi_skipped <= 1'b0;
      aborted <= 1'b0;
    end else begin
      fifo_error <= record_rejected || (fifo_error && !(status_clear && command_data[4]));
      lo_skipped <= (transform_begin && capture_lo_invalid) || (lo_skipped && !(status_clear && command_data[5]));
      hi_skipped <= (transform_begin && capture_hi_invalid) || (hi_skipped && !(status_clear && command_data[6]));
      aborted <= abort || (aborted && !(status_clear && command_data[7]));
    end
  end

  // The response data and the ignored count change only with a command or a record read's return.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst || command_valid || record_return),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      ignored_count <= '0;
    end else if (command_valid && command_write && command_word == WORD_TRIGGER_IGNORED) begin
      ignored_count <= '0;
    end else if (trigger_write && !accept && ignored_count != '1) begin
      ignored_count <= ignored_count + 16'd1;
    end
  end

  always_ff @(posedge record_end_clk) begin
    if (rst) begin
      swapped_count <= '0;
      rejected_count <= '0;
      adc_stamp <= '0;
      train_cycles <= '0;
      readable_bank <= 1'b1;
      record_ready <= 1'b0;
    end else begin
      if (record_end) begin
        adc_stamp <= capture_stamp;
      end
      if (record_rejected) begin
        rejected_count <= rejected_count + 16'd1;
      end
      if (training_end) begin
        swapped_count <= swapped_count + 16'd1;
        train_cycles <= train_count + 16'd1;
      end
      if (record_rejected || training_end) begin
        readable_bank <= record_bank;
        record_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge training_clk) begin
    if (rst) begin
      train_count <= '0;
    end else if (transform_begin) begin
      train_count <= 16'd1;
    end else if (!idle && state != CAPTURE) begin
      train_count <= train_count + 16'd1;
    end
  end

  // REGISTER READ
  logic [15:0] coefficient_value;
  logic [31:0] read_value;
  logic        record_refused;

  always_comb begin
    coefficient_value = '0;
    for (int index = 0; index < TAPS; index++) begin
      if (coefficient_index == 4'(index)) begin
        case ({coefficient_active, coefficient_band})
          2'b00:   coefficient_value = shadow_coefficients[16 * index +: 16];
          2'b01:   coefficient_value = shadow_coefficients[16 * (TAPS + index) +: 16];
          2'b10:   coefficient_value = active_coefficients[16 * index +: 16];
          default: coefficient_value = active_coefficients[16 * (TAPS + index) +: 16];
        endcase
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (coefficient_access) begin
      read_value = {{16{coefficient_value[15]}}, coefficient_value};
    end else begin
      case (command_word)
        WORD_STATUS:          read_value = {24'd0, aborted, hi_skipped, lo_skipped, fifo_error, 2'd0, phase[1], phase[0] || trigger_held};
        WORD_TRIGGER_IGNORED: read_value = {16'd0, ignored_count};
        WORD_RECORD_COUNT:    read_value = {rejected_count, swapped_count};
        WORD_ADC_STAMP:       read_value = {10'd0, adc_stamp};
        WORD_TRAIN_CYCLES:    read_value = {16'd0, train_cycles};
        default:              read_value = '0;
      endcase
    end
  end

  // A record read before any record ended is refused. The readable bank is never
  // the bank in use.
  assign record_refused = !record_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_read <= 1'b0;
      record_return <= 1'b0;
    end else begin
      window_read <= record_data_read && !record_refused;
      record_return <= window_read;
    end
  end

  assign window_bank = readable_bank;
  assign window_stream = record_stream;
  assign window_address = record_word;

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else if (record_return) begin
      response_valid <= 1'b1;
      response_error <= 1'b0;
    end else if (command_valid && !(record_data_read && !record_refused)) begin
      response_valid <= 1'b1;
      response_error <= (record_data_read && record_refused) || ((swap_write || shadow_access_write) && !ready);
    end else begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end
  end

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response_data <= '0;
    end else if (record_return) begin
      response_data <= {8'd0, window_data};
    end else if (command_valid && !(record_data_read && !record_refused)) begin
      response_data <= command_write || record_data_read ? '0 : read_value;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) capture_start |-> !capturing);
  assert property (@(posedge clk) disable iff (rst) capture_start && !$past(idle) |-> swap || $past(record_rejected));
  assert property (@(posedge clk) disable iff (rst) $rose(engine_in_valid) |-> $rose(engine_run));
  assert property (@(posedge clk) disable iff (rst) $fell(issuing) |-> $past(issue_position) == 6'd63);
  assert property (@(posedge clk) disable iff (rst) transform_begin || update_begin |-> !issuing && !engine_run && !sample_valid);
  assert property (@(posedge clk) disable iff (rst) frame_left |-> in_flight != '0);
  assert property (@(posedge clk) disable iff (rst) !(frame_issued && !frame_left && in_flight == '1));
  assert property (@(posedge clk) disable iff (rst) gradient_read |-> !correlator_busy);
  assert property (@(posedge clk) disable iff (rst) $past(gradient_read, GRADIENT_LATENCY) |-> gradient_valid);
  assert property (@(posedge clk) disable iff (rst) !(software_write && update_write && updating));
  assert property (@(posedge clk) disable iff (rst) command_valid |-> !window_read && !record_return);
  capture_bank_not_readable: assert property (@(posedge clk) disable iff (rst) record_ready && !idle |-> record_bank != readable_bank);

  // Clock gate enables
  start_gate_covers_load: assert property (@(posedge clk) rst || capture_begin |-> u_start_gate.enable);
  record_end_gate_covers_load: assert property (@(posedge clk) rst || transform_begin || record_end || record_rejected || training_end |-> u_record_end_gate.enable);
  training_gate_covers_load: assert property (@(posedge clk) rst || transform_begin || update_begin || issuing || (!idle && state != CAPTURE) |-> u_training_gate.enable);
  response_gate_covers_load: assert property (@(posedge clk) rst || record_return || command_valid && !(record_data_read && !record_refused) || command_valid && command_write && command_word == WORD_TRIGGER_IGNORED || trigger_write && !accept && ignored_count != '1 |-> u_response_gate.enable);

endmodule
