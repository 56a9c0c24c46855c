// Frame accounting of the trainer and the transform engine, and the record length that covers an aborted phase.
module training_invariants (
  input logic       clk,
  input logic       rst,
  input logic       started,
  input logic [2:0] state,
  input logic       transform_begin,
  input logic       update_begin,
  input logic       issuing,
  input logic [5:0] issue_position,
  input logic       read_valid,
  input logic       sample_valid,
  input logic       engine_in_valid,
  input logic [1:0] in_flight,
  input logic       engine_run,
  input logic [5:0] engine_position,
  input logic [1:0] slot_valid,
  input logic       engine_out_valid,
  input logic [5:0] engine_out_position,
  input logic       correlator_run,
  input logic       capture_start,
  input logic       capture_cancel,
  input logic       capturing,
  input logic       capture_done,
  input logic       band_active,
  input logic [8:0] band_address
);

  localparam logic [2:0] IDLE           = 3'd0;
  localparam logic [2:0] CAPTURE        = 3'd1;
  localparam logic [2:0] TRANSFORM      = 3'd2;
  localparam logic [2:0] TRANSFORM_WAIT = 3'd3;
  localparam logic [2:0] UPDATE         = 3'd4;
  localparam logic [2:0] UPDATE_WAIT    = 3'd5;

  // ISSUE HISTORY
  // Cycles since the last issued point, saturating, and frames issued since the phase began, up to three.
  logic [6:0] issue_gap;
  logic [1:0] frames;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_gap <= '1;
    end else if (issuing) begin
      issue_gap <= '0;
    end else if (issue_gap != '1) begin
      issue_gap <= issue_gap + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || transform_begin || update_begin) begin
      frames <= '0;
    end else if (issuing && issue_position == '0 && frames != 2'd3) begin
      frames <= frames + 2'd1;
    end
  end

  // FRAME AGES
  // A frame is counted from the cycle after its first point is issued. The youngest counted frame is the one in
  // issue, or the one just finished while the next starts, or the last one issued, and each older frame is 64
  // cycles older. Its first point reaches the engine input at age 3 and its output ends at age 145.
  logic [8:0] youngest;

  assign youngest = !issuing ? 9'd64 + 9'(issue_gap) : issue_position == '0 ? 9'd64 : 9'(issue_position);

  function automatic logic aged(input logic [8:0] first, input logic [8:0] last);
    logic found;
    found = 1'b0;
    for (int j = 0; j < 3; j++) begin
      if (frames > 2'(j) && youngest + 9'(64 * j) >= first && youngest + 9'(64 * j) <= last) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic [1:0] frames_in_flight;

  always_comb begin
    frames_in_flight = '0;
    for (int j = 0; j < 3; j++) begin
      if (frames > 2'(j) && youngest + 9'(64 * j) <= 9'd145) begin
        frames_in_flight = frames_in_flight + 2'd1;
      end
    end
  end

  logic quiet;

  assign quiet = !issuing && !aged(9'd0, 9'd145);

  // TRAINER AND ENGINE
  logic issue_counted;
  logic engine_slots;
  logic engine_positions;

  assign issue_counted = in_flight == frames_in_flight
                         && read_valid == aged(9'd1, 9'd64) && sample_valid == aged(9'd2, 9'd65) && engine_in_valid == aged(9'd3, 9'd66)
                         && (issuing || issue_position == '0) && (!issuing || issue_position == '0 || frames != '0);
  assign engine_slots = engine_run == aged(9'd3, 9'd145)
                        && slot_valid == {aged(9'd68, 9'd131), aged(9'd4, 9'd67)} && engine_out_valid == aged(9'd82, 9'd145);
  assign engine_positions = (!engine_run || engine_position == 6'(youngest - 9'd3))
                            && (!engine_out_valid || engine_out_position == engine_position - 6'd15);

  // SEQUENCER AND CAPTURE
  // An abort lets the frame in issue finish, so the trainer can start a record while the engine still holds frames.
  logic flush_after_abort;
  logic capture_in_step;
  logic drain_in_record;

  assign flush_after_abort = state <= UPDATE_WAIT && (!capture_cancel || state == IDLE)
                             && (state == TRANSFORM || state == UPDATE || !issuing
                                 || state != TRANSFORM_WAIT && state != UPDATE_WAIT && issue_position >= 6'd1)
                             && (!(state == CAPTURE && capture_start && issuing) || issue_position >= 6'd2);
  assign capture_in_step = (state != IDLE || !capture_start && (!(capturing || capture_done) || capture_cancel))
                           && (state == IDLE || state == CAPTURE || !capture_start && !capturing && !capture_done)
                           && (!capture_start || !capturing && !capture_done);
  assign drain_in_record = !(state == CAPTURE && !quiet)
                           || capture_start
                           || capturing && band_active
                              && (issuing ? 10'(band_address) + 10'd3 <= 10'(issue_position)
                                          : issue_gap == '1 || band_address <= 9'(issue_gap) + 9'd61);

  always_comb begin
    if (started) begin
      frame_accounting: assert (issue_counted);
      engine_alignment: assert (engine_slots && engine_positions);
      sequencer_capture: assert (flush_after_abort && capture_in_step);
      drain_before_record: assert (drain_in_record && (!(transform_begin || update_begin) || quiet));
    end
  end

  // ENGINE AND CORRELATOR INPUTS
  always_comb begin
    if (started && !rst) begin
      engine_input_while_run: assert (!engine_in_valid || engine_run);
      engine_output_while_run: assert (!engine_out_valid || correlator_run);
    end
  end

endmodule

bind guanabana_dpd training_invariants u_training_invariants (
  .clk                 (core_clock),
  .rst                 (core_rst),
  .started             (u_control.u_reset_start.started),
  .state               (u_control.state),
  .transform_begin     (u_control.transform_begin),
  .update_begin        (u_control.update_begin),
  .issuing             (u_control.issuing),
  .issue_position      (u_control.issue_position),
  .read_valid          (u_control.read_valid),
  .sample_valid        (u_control.sample_valid),
  .engine_in_valid     (engine_in_valid),
  .in_flight           (u_control.in_flight),
  .engine_run          (engine_run),
  .engine_position     (u_engine.position),
  .slot_valid          (u_engine.slot_valid),
  .engine_out_valid    (engine_out_valid),
  .engine_out_position (engine_out_position),
  .correlator_run      (correlator_run),
  .capture_start       (capture_start),
  .capture_cancel      (capture_cancel),
  .capturing           (capturing),
  .capture_done        (capture_done),
  .band_active         (u_capture.band_active),
  .band_address        (u_capture.band_address)
);
