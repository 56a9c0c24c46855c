// Two-stage multiply of a transform point by a twiddle factor of the 64-point transform.
module twiddle_multiplier (
  input  logic               clk,
  input  logic [4:0]         angle,  // W = exp(-j 2 pi angle / 64), one cycle ahead of the point
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // TWIDDLE TABLE
  // Angle 0 carries 32768, one above the 16-bit range, so that a point passes through the rounding unchanged.
  function automatic logic [33:0] twiddle(input logic [4:0] index);
    logic [33:0] weight;
    case (index)
      5'd0: weight = {17'sd32768, 17'sd0};
      5'd1: weight = {17'sd32610, -17'sd3212};
      5'd2: weight = {17'sd32138, -17'sd6393};
      5'd3: weight = {17'sd31357, -17'sd9512};
      5'd4: weight = {17'sd30274, -17'sd12540};
      5'd5: weight = {17'sd28899, -17'sd15447};
      5'd6: weight = {17'sd27246, -17'sd18205};
      5'd7: weight = {17'sd25330, -17'sd20788};
      5'd8: weight = {17'sd23170, -17'sd23170};
      5'd9: weight = {17'sd20788, -17'sd25330};
      5'd10: weight = {17'sd18205, -17'sd27246};
      5'd11: weight = {17'sd15447, -17'sd28899};
      5'd12: weight = {17'sd12540, -17'sd30274};
      5'd13: weight = {17'sd9512, -17'sd31357};
      5'd14: weight = {17'sd6393, -17'sd32138};
      5'd15: weight = {17'sd3212, -17'sd32610};
      5'd16: weight = {17'sd0, -17'sd32768};
      5'd17: weight = {-17'sd3212, -17'sd32610};
      5'd18: weight = {-17'sd6393, -17'sd32138};
      5'd19: weight = {-17'sd9512, -17'sd31357};
      5'd20: weight = {-17'sd12540, -17'sd30274};
      5'd21: weight = {-17'sd15447, -17'sd28899};
      5'd22: weight = {-17'sd18205, -17'sd27246};
      5'd23: weight = {-17'sd20788, -17'sd25330};
      5'd24: weight = {-17'sd23170, -17'sd23170};
      5'd25: weight = {-17'sd25330, -17'sd20788};
      5'd26: weight = {-17'sd27246, -17'sd18205};
      5'd27: weight = {-17'sd28899, -17'sd15447};
      5'd28: weight = {-17'sd30274, -17'sd12540};
      5'd29: weight = {-17'sd31357, -17'sd9512};
      5'd30: weight = {-17'sd32138, -17'sd6393};
      5'd31: weight = {-17'sd32610, -17'sd3212};
    endcase
    return weight;
  endfunction

  logic signed [16:0] weight_re;
  logic signed [16:0] weight_im;

  always_ff @(posedge clk) begin
    {weight_re, weight_im} <= twiddle(angle);
  end

  // PARTIAL PRODUCTS
  // Each weight is split into an unsigned low byte and a signed high part, so that the first stage holds only 16 x 9 products.
  logic signed [8:0]  weight_re_low;
  logic signed [8:0]  weight_im_low;
  logic signed [8:0]  weight_re_high;
  logic signed [8:0]  weight_im_high;
  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_low;
  logic signed [24:0] re_im_low;
  logic signed [24:0] im_re_low;
  logic signed [24:0] re_re_high;
  logic signed [24:0] im_im_high;
  logic signed [24:0] re_im_high;
  logic signed [24:0] im_re_high;

  assign weight_re_low = {1'b0, weight_re[7:0]};
  assign weight_im_low = {1'b0, weight_im[7:0]};
  assign weight_re_high = weight_re[16:8];
  assign weight_im_high = weight_im[16:8];

  always_ff @(posedge clk) begin
    re_re_low <= in_re * weight_re_low;
    im_im_low <= in_im * weight_im_low;
    re_im_low <= in_re * weight_im_low;
    im_re_low <= in_im * weight_re_low;
    re_re_high <= in_re * weight_re_high;
    im_im_high <= in_im * weight_im_high;
    re_im_high <= in_re * weight_im_high;
    im_re_high <= in_im * weight_re_high;
  end

  // SUM, ROUND AND SATURATE
  function automatic logic signed [15:0] round_product(input logic signed [33:0] product);
    logic signed [18:0] rounded;
    rounded = 19'((product + 34'sd16384) >>> 15);
    if (rounded > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  assign product_re = ((34'(re_re_high) - 34'(im_im_high)) <<< 8) + 34'(re_re_low) - 34'(im_im_low);
  assign product_im = ((34'(re_im_high) + 34'(im_re_high)) <<< 8) + 34'(re_im_low) + 34'(im_re_low);

  always_ff @(posedge clk) begin
    out_re <= round_product(product_re);
    out_im <= round_product(product_im);
  end

endmodule
