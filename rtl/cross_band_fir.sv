// One band of the filter: its own samples plus the cross-band FIR of the other band.
module cross_band_fir #(
  parameter int TAPS = 12
) (
  input  logic                     clk,
  input  logic [12*(TAPS+1)-1:0]   window,        // other band, oldest sample first
  input  logic [16*TAPS-1:0]       coefficients,
  input  logic [23:0]              own,           // own sample pair, in step with the products
  output logic [23:0]              result
);

  localparam int FIRST_GROUP = (TAPS + 1) / 2;
  localparam int PRODUCT_WIDTH = 28;
  localparam int FIRST_WIDTH = 27 + $clog2(FIRST_GROUP + 1);
  localparam int SECOND_WIDTH = 27 + $clog2(TAPS - FIRST_GROUP + 1);
  localparam int SUM_WIDTH = 27 + $clog2(TAPS + 1);

  for (genvar half = 0; half < 2; half++) begin : g_sample
    logic signed [19:0]              partial_low [TAPS];
    logic signed [19:0]              partial_high [TAPS];
    logic signed [PRODUCT_WIDTH-1:0] product [TAPS];
    logic signed [FIRST_WIDTH-1:0]   first_sum;
    logic signed [SECOND_WIDTH-1:0]  second_sum;
    logic signed [FIRST_WIDTH-1:0]   first_group;
    logic signed [SECOND_WIDTH-1:0]  second_group;
    logic signed [SUM_WIDTH-1:0]     accumulator;
    logic signed [SUM_WIDTH-1:0]     bias;
    logic signed [SUM_WIDTH-1:0]     biased;
    logic signed [SUM_WIDTH-16:0]    rounded;
    logic [11:0]                     saturated;

    // MULTIPLY
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      logic signed [11:0] operand;
      logic signed [15:0] weight;

      assign operand = window[12*(i+half) +: 12];
      assign weight = coefficients[16*i +: 16];

      // Split the coefficient into bytes so that each stage holds half of the multiply.
      always_ff @(posedge clk) begin
        partial_low[i] <= operand * $signed({1'b0, weight[7:0]});
        partial_high[i] <= operand * $signed(weight[15:8]);
      end

      always_ff @(posedge clk) begin
        product[i] <= (PRODUCT_WIDTH'(partial_high[i]) <<< 8) + PRODUCT_WIDTH'(partial_low[i]);
      end
    end

    // SUM
    always_comb begin
      first_sum = '0;
      for (int i = 0; i < FIRST_GROUP; i++) begin
        first_sum += FIRST_WIDTH'(product[i]);
      end
    end

    always_comb begin
      second_sum = SECOND_WIDTH'($signed(own[12*half +: 12])) <<< 15;
      for (int i = FIRST_GROUP; i < TAPS; i++) begin
        second_sum += SECOND_WIDTH'(product[i]);
      end
    end

    always_ff @(posedge clk) begin
      first_group <= first_sum;
      second_group <= second_sum;
    end

    always_ff @(posedge clk) begin
      accumulator <= SUM_WIDTH'(first_group) + SUM_WIDTH'(second_group);
    end

    // ROUND AND SATURATE
    assign bias = (accumulator < 0) ? SUM_WIDTH'(16383) : SUM_WIDTH'(16384);
    assign biased = accumulator + bias;
    assign rounded = biased[SUM_WIDTH-1:15];

    always_ff @(posedge clk) begin
      if (rounded > 2047) begin
        saturated <= 12'h7FF;
      end else if (rounded < -2048) begin
        saturated <= 12'h800;
      end else begin
        saturated <= rounded[11:0];
      end
    end

    assign result[12*half +: 12] = saturated;
  end

endmodule
