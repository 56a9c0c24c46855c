// Two-stage product of an error bin and a conjugated reference bin, rounded by 5 bits.
module conjugate_multiplier (
  input  logic               clk,
  input  logic signed [15:0] error_re,
  input  logic signed [15:0] error_im,
  input  logic signed [15:0] reference_re,
  input  logic signed [15:0] reference_im,
  output logic signed [27:0] product_re,
  output logic signed [27:0] product_im
);

  // PARTIAL PRODUCTS
  // The reference is split into an unsigned low byte and a signed high byte, so that the first stage holds only 16 x 8 products.
  logic signed [8:0]  reference_re_low;
  logic signed [8:0]  reference_im_low;
  logic signed [7:0]  reference_re_high;
  logic signed [7:0]  reference_im_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_low;
  logic signed [23:0] im_re_low;
  logic signed [23:0] re_im_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_re_high;
  logic signed [23:0] re_im_high;

  assign reference_re_low = {1'b0, reference_re[7:0]};
  assign reference_im_low = {1'b0, reference_im[7:0]};
  assign reference_re_high = reference_re[15:8];
  assign reference_im_high = reference_im[15:8];

  always_ff @(posedge clk) begin
    re_re_low <= error_re * reference_re_low;
    im_im_low <= error_im * reference_im_low;
    im_re_low <= error_im * reference_re_low;
    re_im_low <= error_re * reference_im_low;
    re_re_high <= error_re * reference_re_high;
    im_im_high <= error_im * reference_im_high;
    im_re_high <= error_im * reference_re_high;
    re_im_high <= error_re * reference_im_high;
  end

  // SUM AND ROUND
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  assign sum_re = ((34'(re_re_high) + 34'(im_im_high)) <<< 8) + 34'(re_re_low) + 34'(im_im_low) + 34'sd16;
  assign sum_im = ((34'(im_re_high) - 34'(re_im_high)) <<< 8) + 34'(im_re_low) - 34'(re_im_low) + 34'sd16;

  always_ff @(posedge clk) begin
    product_re <= 28'(sum_re >>> 5);
    product_im <= 28'(sum_im >>> 5);
  end

endmodule
