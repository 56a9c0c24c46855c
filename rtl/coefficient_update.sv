// Lag selection, step scaling and saturating update of the shadow coefficients.
module coefficient_update
  import guanabana_pkg::*;
#(
  parameter int TAPS = 12
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_enable,
  input  logic                      engine_valid,
  input  logic [2:0]                engine_tag,
  input  logic [5:0]                engine_position,
  input  logic signed [15:0]        engine_re,
  input  logic [15:0]               step,
  input  logic                      skip_lo,
  input  logic                      skip_hi,
  input  logic [2*TAPS*16-1:0]      shadow_coefficients,
  output logic                      shadow_write,
  output logic                      shadow_write_band,
  output logic [3:0]                shadow_write_index,
  output logic signed [15:0]        shadow_write_data,
  output logic                      busy
);

  localparam int F = TAPS / 2;
  localparam int P = TAPS - 1 - F;

  // LAG SELECTION
  // Position t of the inverse transform holds correlation index n = bitrev(t), and coefficient i takes index
  // (P - i) mod 64.
  logic [5:0] lag;
  logic       needed;
  logic [3:0] index;
  logic       band;
  logic       accept;

  assign lag = {<<{engine_position}};
  assign needed = (lag <= 6'(P)) || (lag >= 6'(64 - F));
  assign index = 4'(6'(P) - lag);
  assign band = engine_tag == TAG_GRADIENT_HI;
  assign accept = engine_valid && (engine_tag == TAG_GRADIENT_LO || engine_tag == TAG_GRADIENT_HI) && needed &&
                  !(band ? skip_hi : skip_lo);

  // CLOCK GATE
  logic update_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept | busy | rst),
    .test_enable (scan_enable),
    .gated_clk   (update_clk)
  );

  // PIPELINE
  // Stage 1 holds the gradient, stage 2 the partial products and the coefficient, and stage 3 the delta.
  logic [3:1]         stage_valid;
  logic [3:1]         stage_band;
  logic [3:0]         stage_index [1:3];
  logic signed [15:0] gradient;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [15:0] coefficient [2:3];
  logic signed [16:0] delta;

  always_ff @(posedge update_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], accept};
    end
    stage_band <= {stage_band[2:1], band};
    stage_index[1] <= index;
    stage_index[2] <= stage_index[1];
    stage_index[3] <= stage_index[2];
  end

  // COEFFICIENT SELECT
  logic signed [15:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < TAPS; i++) begin
      if (stage_index[1] == 4'(i)) begin
        selected = shadow_coefficients[16 * (stage_band[1] ? TAPS + i : i) +: 16];
      end
    end
  end

  // STEP MULTIPLY
  // STEP is split into bytes, so that the first stage holds only 16 x 8 products.
  logic signed [8:0]  step_low;
  logic signed [8:0]  step_high;
  logic signed [33:0] scaled;

  assign step_low = {1'b0, step[7:0]};
  assign step_high = {1'b0, step[15:8]};
  assign scaled = (34'(product_high) <<< 8) + 34'(product_low) + 34'sd32768;

  always_ff @(posedge update_clk) begin
    gradient <= engine_re;
    product_low <= gradient * step_low;
    product_high <= gradient * step_high;
    coefficient[2] <= selected;
    coefficient[3] <= coefficient[2];
    delta <= 17'(scaled >>> 16);
  end

  // SATURATING UPDATE
  logic signed [17:0] updated;

  assign updated = 18'(coefficient[3]) - 18'(delta);

  always_ff @(posedge update_clk) begin
    if (rst) begin
      shadow_write <= 1'b0;
    end else begin
      shadow_write <= stage_valid[3];
    end
    shadow_write_band <= stage_band[3];
    shadow_write_index <= stage_index[3];
    if (updated > 18'sd32767) begin
      shadow_write_data <= 16'sh7fff;
    end else if (updated < -18'sd32768) begin
      shadow_write_data <= 16'sh8000;
    end else begin
      shadow_write_data <= updated[15:0];
    end
  end

  assign busy = |stage_valid || shadow_write;

  // CHECKS
  clock_gate_covers_load: assert property (@(posedge clk) rst || accept || stage_valid != '0 || shadow_write |-> u_clock_gate.enable);

endmodule
