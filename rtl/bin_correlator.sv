// Reference bins, cross-band error correlation and gradient accumulators of the trainer.
module bin_correlator
  import guanabana_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
  input  logic               run,
  input  logic               engine_valid,
  input  logic [2:0]         engine_tag,
  input  logic [5:0]         engine_position,
  input  logic signed [15:0] engine_re,
  input  logic signed [15:0] engine_im,
  input  logic [5:0]         band_edge,
  input  logic [5:0]         band_width,
  input  logic [4:0]         grad_shift,
  input  logic               gradient_read,
  input  logic               gradient_band,
  input  logic [5:0]         gradient_bin,
  output logic               gradient_valid,
  output logic signed [15:0] gradient_re,
  output logic signed [15:0] gradient_im,
  output logic               busy
);

  // CLOCK GATE
  // The gate stays open until the pipelines are empty, so that run may fall right after the last point.
  logic correlator_clk;
  logic active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | active | gradient_read | rst),
    .test_enable (scan_enable),
    .gated_clk   (correlator_clk)
  );

  // ENGINE OUTPUT
  logic reference_point;
  logic error_point;

  assign reference_point = engine_valid && (engine_tag == TAG_X_LO || engine_tag == TAG_X_HI);
  assign error_point = engine_valid && (engine_tag == TAG_ERROR || engine_tag == TAG_ERROR_FIRST);

  // REFERENCE WRITE
  logic        reference_write;
  logic        reference_high;
  logic [5:0]  reference_address;
  logic [31:0] reference_data;
  logic [63:0] reference_read_data;

  always_ff @(posedge correlator_clk) begin
    if (rst) begin
      reference_write <= 1'b0;
    end else begin
      reference_write <= reference_point;
    end
    reference_high <= engine_tag == TAG_X_HI;
    reference_address <= engine_position;
    reference_data <= {engine_im, engine_re};
  end

  bin_ram u_reference (
    .clk           (correlator_clk),
    .scan_enable   (scan_enable),
    .read_enable   (error_point),
    .read_address  (engine_position),
    .read_data     (reference_read_data),
    .write_enable  (reference_write),
    .write_address (reference_address),
    .write_data    ({reference_data, reference_data}),
    .write_mask    (reference_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
  );

  // ERROR PIPELINE
  // Stage 1 waits for the reference, stage 2 holds it, stages 3 and 4 multiply while the accumulators are read, and
  // stage 5 writes them.
  logic [5:1] error_valid;
  logic [3:1] error_first;
  logic [5:0] error_position [1:5];
  logic signed [15:0] error_re [1:2];
  logic signed [15:0] error_im [1:2];

  always_ff @(posedge correlator_clk) begin
    if (rst) begin
      error_valid <= '0;
    end else begin
      error_valid <= {error_valid[4:1], error_point};
    end
    error_first <= {error_first[2:1], engine_tag == TAG_ERROR_FIRST};
    error_position[1] <= engine_position;
    for (int i = 2; i <= 5; i++) begin
      error_position[i] <= error_position[i - 1];
    end
    error_re[1] <= engine_re;
    error_im[1] <= engine_im;
    error_re[2] <= error_re[1];
    error_im[2] <= error_im[1];
  end

  assign busy = |error_valid;

  // BIN LANES
  // The bin of position t is bitrev(t), and a bin is classed by its distance from zero frequency.
  function automatic logic [5:0] frequency(input logic [5:0] position);
    logic [5:0] bin;
    bin = {<<{position}};
    return (bin > 6'd32) ? 6'd0 - bin : bin;
  endfunction

  logic [6:0]        low_limit;
  logic signed [7:0] high_limit;
  logic [5:0]        error_frequency;
  logic              lane_lo;
  logic              lane_hi;

  assign low_limit = {1'b0, band_edge} + {1'b0, band_width};
  assign high_limit = $signed({2'b0, band_edge}) - $signed({2'b0, band_width});
  assign error_frequency = frequency(error_position[1]);
  assign lane_lo = {1'b0, error_frequency} < low_limit;
  assign lane_hi = $signed({2'b0, error_frequency}) >= high_limit;

  // The low-band product uses X_hi and the high-band product X_lo, so each lane clears the reference it multiplies.
  logic signed [15:0] x_lo_re;
  logic signed [15:0] x_lo_im;
  logic signed [15:0] x_hi_re;
  logic signed [15:0] x_hi_im;

  always_ff @(posedge correlator_clk) begin
    {x_lo_im, x_lo_re} <= lane_hi ? reference_read_data[31:0] : 32'd0;
    {x_hi_im, x_hi_re} <= lane_lo ? reference_read_data[63:32] : 32'd0;
  end

  // PRODUCTS
  logic signed [27:0] product_lo_re;
  logic signed [27:0] product_lo_im;
  logic signed [27:0] product_hi_re;
  logic signed [27:0] product_hi_im;

  conjugate_multiplier u_product_lo (
    .clk          (correlator_clk),
    .error_re     (error_re[2]),
    .error_im     (error_im[2]),
    .reference_re (x_hi_re),
    .reference_im (x_hi_im),
    .product_re   (product_lo_re),
    .product_im   (product_lo_im)
  );

  conjugate_multiplier u_product_hi (
    .clk          (correlator_clk),
    .error_re     (error_re[2]),
    .error_im     (error_im[2]),
    .reference_re (x_lo_re),
    .reference_im (x_lo_im),
    .product_re   (product_hi_re),
    .product_im   (product_hi_im)
  );

  // ACCUMULATOR READ
  logic        accumulate_read;
  logic [5:0]  gradient_address;
  logic [5:0]  accumulator_address;
  logic [63:0] accumulator_lo_data;
  logic [63:0] accumulator_hi_data;
  logic        write_accumulators;
  logic [63:0] accumulator_lo_sum;
  logic [63:0] accumulator_hi_sum;

  assign accumulate_read = error_valid[2] && !error_first[2];
  assign gradient_address = {<<{gradient_bin}};
  assign accumulator_address = accumulate_read ? error_position[2] : gradient_address;

  // ACCUMULATE
  function automatic logic [31:0] accumulate(input logic [31:0] total, input logic signed [27:0] product);
    logic signed [32:0] sum;
    sum = 33'($signed(total)) + 33'(product);
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return sum[31:0];
  endfunction

  // The accumulators are read a stage early and registered, to keep the macro output off the adder. The first block of
  // a record adds to zero, so that nothing of the previous record is used.
  logic [63:0] base_lo;
  logic [63:0] base_hi;

  always_ff @(posedge correlator_clk) begin
    base_lo <= error_first[3] ? 64'd0 : accumulator_lo_data;
    base_hi <= error_first[3] ? 64'd0 : accumulator_hi_data;
  end

  always_ff @(posedge correlator_clk) begin
    accumulator_lo_sum[31:0] <= accumulate(base_lo[31:0], product_lo_re);
    accumulator_lo_sum[63:32] <= accumulate(base_lo[63:32], product_lo_im);
    accumulator_hi_sum[31:0] <= accumulate(base_hi[31:0], product_hi_re);
    accumulator_hi_sum[63:32] <= accumulate(base_hi[63:32], product_hi_im);
  end

  assign write_accumulators = error_valid[5];

  bin_ram u_accumulator_lo (
    .clk           (correlator_clk),
    .scan_enable   (scan_enable),
    .read_enable   (accumulate_read || (gradient_read && !gradient_band)),
    .read_address  (accumulator_address),
    .read_data     (accumulator_lo_data),
    .write_enable  (write_accumulators),
    .write_address (error_position[5]),
    .write_data    (accumulator_lo_sum),
    .write_mask    ({64{1'b1}})
  );

  bin_ram u_accumulator_hi (
    .clk           (correlator_clk),
    .scan_enable   (scan_enable),
    .read_enable   (accumulate_read || (gradient_read && gradient_band)),
    .read_address  (accumulator_address),
    .read_data     (accumulator_hi_data),
    .write_enable  (write_accumulators),
    .write_address (error_position[5]),
    .write_data    (accumulator_hi_sum),
    .write_mask    ({64{1'b1}})
  );

  // GRADIENT READ
  // The accumulator is shifted with one fraction bit kept, so that rnd(x, s) adds the fraction bit to the bits above
  // it, and its negation does the same on their complement. The clipping is decided on the shifted value, before the increment.
  function automatic logic signed [32:0] shifted(input logic signed [31:0] value, input logic [4:0] shift);
    return $signed({value, 1'b0}) >>> shift;
  endfunction

  function automatic logic signed [15:0] rounded(input logic signed [32:0] halves, input logic negate);
    logic [16:0] kept;
    kept = negate ? ~halves[16:0] : halves[16:0];
    if (negate ? (halves <= -33'sd65536) : (halves >= 33'sd65535)) begin
      return 16'sh7fff;
    end
    if (negate ? (halves >= 33'sd65535) : (halves <= -33'sd65538)) begin
      return negate ? -16'sd32767 : -16'sd32768;
    end
    return kept[16:1] + 16'(kept[0]);
  endfunction

  logic [4:0]  shift;
  logic        gradient_pending;
  logic        gradient_high;
  logic [63:0] gradient_word;

  assign gradient_word = gradient_high ? accumulator_hi_data : accumulator_lo_data;

  always_ff @(posedge correlator_clk) begin
    if (rst) begin
      gradient_pending <= 1'b0;
      gradient_valid <= 1'b0;
    end else begin
      gradient_pending <= gradient_read;
      gradient_valid <= gradient_pending;
    end
    gradient_high <= gradient_band;
    shift <= (grad_shift > 5'd16) ? 5'd16 : grad_shift;
  end

  // At 1.6 GHz the register file's read data, whose clock pin sits behind its own gate, arrives too late for the
  // whole scaling. The selected word is shifted and registered, and the clipping and rounding run in the next cycle,
  // ahead of the trainer's engine input register. The register loads on the edge that loads the scaled gradient at
  // 1.41 GHz, so gradient_valid and the engine input keep their cycles in both grades.
  if (guanabana_pkg::SPEED_GRADE == 1600) begin : g_read_register
    logic signed [32:0] halves_re;
    logic signed [32:0] halves_im;

    always_ff @(posedge correlator_clk) begin
      halves_re <= shifted(gradient_word[31:0], shift);
      halves_im <= shifted(gradient_word[63:32], shift);
    end

    assign gradient_re = rounded(halves_re, 1'b0);
    assign gradient_im = rounded(halves_im, 1'b1);
  end else begin : g_read_scaled
    always_ff @(posedge correlator_clk) begin
      gradient_re <= rounded(shifted(gradient_word[31:0], shift), 1'b0);
      gradient_im <= rounded(shifted(gradient_word[63:32], shift), 1'b1);
    end
  end

  assign active = reference_write | busy | gradient_pending | gradient_valid;

  // A gradient read shares the accumulator read port, so it must not meet an accumulate.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(gradient_read && accumulate_read));
    end
  end

  // CHECKS
  clock_gate_covers_load: assert property (@(posedge clk) rst || reference_point || error_point || gradient_read || reference_write || busy || gradient_pending || gradient_valid |-> u_clock_gate.enable);

endmodule
