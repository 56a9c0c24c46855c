// Playback path: west registers, two cross-band lanes, coefficient sets and east registers.
module precorrection_filter #(
  parameter int TAPS = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_enable,
  input  logic [1:0]           mute,                        // OUTPUT_MUTE, cfg_clk register

  // PLAYBACK
  input  logic                 play_in_lo_valid,
  input  logic [23:0]          play_in_lo_data,
  input  logic                 play_in_hi_valid,
  input  logic [23:0]          play_in_hi_data,
  output logic                 play_out_lo_valid,
  output logic [23:0]          play_out_lo_data,
  output logic                 play_out_hi_valid,
  output logic [23:0]          play_out_hi_data,

  // WEST REGISTERS FOR CAPTURE
  output logic                 west_lo_valid,
  output logic [23:0]          west_lo_data,
  output logic                 west_hi_valid,
  output logic [23:0]          west_hi_data,

  // COEFFICIENTS
  input  logic                 shadow_write,
  input  logic                 shadow_write_band,
  input  logic [3:0]           shadow_write_index,
  input  logic [15:0]          shadow_write_data,
  input  logic                 swap,
  input  logic                 restore,
  output logic [32*TAPS-1:0]   shadow_coefficients,
  output logic [32*TAPS-1:0]   active_coefficients
);

  localparam int F = TAPS / 2;
  localparam int P = TAPS - 1 - F;
  localparam int LATENCY = 10;
  localparam int LEAD = 3;                                 // words from the own word to the newest operand
  localparam int OLDEST = 2 * LEAD + 1 + P;                // oldest operand sample, the lag -P
  localparam int OWN = 2 * LEAD + 4;                       // own pair, two stages behind the window
  localparam int LENGTH = (OLDEST > OWN + 1 ? OLDEST : OWN + 1) + 1;

  logic [11:0]            history_lo [LENGTH];             // newest sample first
  logic [11:0]            history_hi [LENGTH];
  logic [12*(TAPS+1)-1:0] window_lo;
  logic [12*(TAPS+1)-1:0] window_hi;
  logic [23:0]            result_lo;
  logic [23:0]            result_hi;
  logic [LATENCY-1:1]     valid_lo;
  logic [LATENCY-1:1]     valid_hi;
  logic                   west_lo_clk;
  logic                   west_hi_clk;
  logic                   east_lo_clk;
  logic                   east_hi_clk;

  // PORT REGISTER GATES
  // West and east data are zero whenever their valid is low, so a band's
  // registers hold while its valid stays low.
  clock_gate u_west_lo_gate (
    .clk         (clk),
    .enable      (rst || play_in_lo_valid || west_lo_valid),
    .test_enable (scan_enable),
    .gated_clk   (west_lo_clk)
  );

  clock_gate u_west_hi_gate (
    .clk         (clk),
    .enable      (rst || play_in_hi_valid || west_hi_valid),
    .test_enable (scan_enable),
    .gated_clk   (west_hi_clk)
  );

  clock_gate u_east_lo_gate (
    .clk         (clk),
    .enable      (rst || valid_lo[LATENCY-1] || play_out_lo_valid),
    .test_enable (scan_enable),
    .gated_clk   (east_lo_clk)
  );

  clock_gate u_east_hi_gate (
    .clk         (clk),
    .enable      (rst || valid_hi[LATENCY-1] || play_out_hi_valid),
    .test_enable (scan_enable),
    .gated_clk   (east_hi_clk)
  );

  // WEST REGISTERS
  always_ff @(posedge west_lo_clk) begin
    if (rst) begin
      west_lo_valid <= 1'b0;
      west_lo_data <= '0;
    end else begin
      west_lo_valid <= play_in_lo_valid;
      west_lo_data <= play_in_lo_valid ? play_in_lo_data : '0;
    end
  end

  always_ff @(posedge west_hi_clk) begin
    if (rst) begin
      west_hi_valid <= 1'b0;
      west_hi_data <= '0;
    end else begin
      west_hi_valid <= play_in_hi_valid;
      west_hi_data <= play_in_hi_valid ? play_in_hi_data : '0;
    end
  end

  // OPERAND AND OWN-BAND DELAY LINES
  always_ff @(posedge clk) begin
    history_lo[0] <= west_lo_data[23:12];
    history_lo[1] <= west_lo_data[11:0];
    history_hi[0] <= west_hi_data[23:12];
    history_hi[1] <= west_hi_data[11:0];
    for (int j = 2; j < LENGTH; j++) begin
      history_lo[j] <= history_lo[j-2];
      history_hi[j] <= history_hi[j-2];
    end
  end

  // WINDOW OF THE OTHER BAND
  for (genvar s = 0; s <= TAPS; s++) begin : g_window
    assign window_lo[12*s +: 12] = history_lo[OLDEST - s];
    assign window_hi[12*s +: 12] = history_hi[OLDEST - s];
  end

  // COEFFICIENT SETS
  coefficient_bank #(
    .TAPS(TAPS)
  ) u_coefficients (
    .clk                 (clk),
    .rst                 (rst),
    .scan_enable         (scan_enable),
    .shadow_write        (shadow_write),
    .shadow_write_band   (shadow_write_band),
    .shadow_write_index  (shadow_write_index),
    .shadow_write_data   (shadow_write_data),
    .swap                (swap),
    .restore             (restore),
    .shadow_coefficients (shadow_coefficients),
    .active_coefficients (active_coefficients)
  );

  // CROSS-BAND LANES
  cross_band_fir #(
    .TAPS(TAPS)
  ) u_lane_lo (
    .clk          (clk),
    .window       (window_hi),
    .coefficients (active_coefficients[0 +: 16*TAPS]),
    .own          ({history_lo[OWN], history_lo[OWN+1]}),
    .result       (result_lo)
  );

  cross_band_fir #(
    .TAPS(TAPS)
  ) u_lane_hi (
    .clk          (clk),
    .window       (window_lo),
    .coefficients (active_coefficients[16*TAPS +: 16*TAPS]),
    .own          ({history_hi[OWN], history_hi[OWN+1]}),
    .result       (result_hi)
  );

  // VALID DELAY
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_lo <= '0;
      valid_hi <= '0;
    end else begin
      valid_lo <= {valid_lo[LATENCY-2:1], west_lo_valid};
      valid_hi <= {valid_hi[LATENCY-2:1], west_hi_valid};
    end
  end

  // EAST REGISTERS
  always_ff @(posedge east_lo_clk) begin
    if (rst) begin
      play_out_lo_valid <= 1'b0;
      play_out_lo_data <= '0;
    end else begin
      play_out_lo_valid <= valid_lo[LATENCY-1];
      play_out_lo_data <= valid_lo[LATENCY-1] && !mute[0] ? result_lo : '0;
    end
  end

  always_ff @(posedge east_hi_clk) begin
    if (rst) begin
      play_out_hi_valid <= 1'b0;
      play_out_hi_data <= '0;
    end else begin
      play_out_hi_valid <= valid_hi[LATENCY-1];
      play_out_hi_data <= valid_hi[LATENCY-1] && !mute[1] ? result_hi : '0;
    end
  end

  // CHECKS
  // Release 1.3 loads the west and east registers on every edge, so the checks
  // take every cycle in which one of them would change.
  west_lo_gate_covers_load: assert property (@(posedge clk) rst || play_in_lo_valid || west_lo_valid || west_lo_data != '0 |-> u_west_lo_gate.enable);
  west_hi_gate_covers_load: assert property (@(posedge clk) rst || play_in_hi_valid || west_hi_valid || west_hi_data != '0 |-> u_west_hi_gate.enable);
  east_lo_gate_covers_load: assert property (@(posedge clk) rst || valid_lo[LATENCY-1] || play_out_lo_valid || play_out_lo_data != '0 |-> u_east_lo_gate.enable);
  east_hi_gate_covers_load: assert property (@(posedge clk) rst || valid_hi[LATENCY-1] || play_out_hi_valid || play_out_hi_data != '0 |-> u_east_hi_gate.enable);

endmodule
