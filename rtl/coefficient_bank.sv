// Shadow and active coefficient sets of both bands.
module coefficient_bank #(
  parameter int TAPS = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_enable,
  input  logic                 shadow_write,
  input  logic                 shadow_write_band,
  input  logic [3:0]           shadow_write_index,
  input  logic [15:0]          shadow_write_data,
  input  logic                 swap,
  input  logic                 restore,
  output logic [32*TAPS-1:0]   shadow_coefficients,
  output logic [32*TAPS-1:0]   active_coefficients
);

  logic active_clock;
  logic shadow_clock;

  // CLOCK GATES
  // Both sets change only on a swap, a restore or a write, a few times a record.
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap || rst),
    .test_enable (scan_enable),
    .gated_clk   (active_clock)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_write || restore || rst),
    .test_enable (scan_enable),
    .gated_clk   (shadow_clock)
  );

  // ACTIVE SET
  always_ff @(posedge active_clock) begin
    if (rst) begin
      active_coefficients <= '0;
    end else if (swap) begin
      active_coefficients <= shadow_coefficients;
    end
  end

  // SHADOW SET
  for (genvar n = 0; n < 2 * TAPS; n++) begin : g_shadow
    localparam logic BAND = (n >= TAPS);
    localparam logic [3:0] INDEX = 4'(n % TAPS);

    logic selected;

    assign selected = shadow_write && shadow_write_band == BAND && shadow_write_index == INDEX;

    // A restore wins over a write in the same cycle, so the set returns exactly to the active one.
    always_ff @(posedge shadow_clock) begin
      if (rst) begin
        shadow_coefficients[16*n +: 16] <= '0;
      end else if (restore) begin
        shadow_coefficients[16*n +: 16] <= active_coefficients[16*n +: 16];
      end else if (selected) begin
        shadow_coefficients[16*n +: 16] <= shadow_write_data;
      end
    end
  end

  // CHECKS
  active_gate_covers_load: assert property (@(posedge clk) rst || swap |-> u_active_gate.enable);
  shadow_gate_covers_load: assert property (@(posedge clk) rst || restore || shadow_write |-> u_shadow_gate.enable);

endmodule
