// One radix-2 delay-feedback butterfly stage of the transform engine.
module butterfly_stage #(
  parameter int HALF = 32
) (
  input  logic               clk,
  input  logic               combine,  // second half of a group of 2 HALF points
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [15:0] delay_re [HALF];
  logic signed [15:0] delay_im [HALF];
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  // HALVED SUM AND DIFFERENCE
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] u, input logic signed [15:0] v);
    return 16'((17'(u) + 17'(v) + 17'sd1) >>> 1);
  endfunction

  // The halved difference of 32767 and -32768 rounds to 32768, which is the only value to clip.
  function automatic logic signed [15:0] half_difference(input logic signed [15:0] u, input logic signed [15:0] v);
    logic signed [16:0] halved;
    halved = 17'((18'(u) - 18'(v) + 18'sd1) >>> 1);
    if (halved > 17'sd32767) begin
      return 16'sh7fff;
    end
    return halved[15:0];
  endfunction

  assign sum_re = half_sum(delay_re[HALF-1], in_re);
  assign sum_im = half_sum(delay_im[HALF-1], in_im);
  assign difference_re = half_difference(delay_re[HALF-1], in_re);
  assign difference_im = half_difference(delay_im[HALF-1], in_im);

  // FEEDBACK DELAY
  always_ff @(posedge clk) begin
    delay_re[0] <= combine ? difference_re : in_re;
    delay_im[0] <= combine ? difference_im : in_im;
    for (int i = 1; i < HALF; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re : delay_re[HALF-1];
    out_im <= combine ? sum_im : delay_im[HALF-1];
  end

endmodule
