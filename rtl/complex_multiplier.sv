// Two-stage complex multiply of a point by a Q1.15 twiddle, rounded to 17 bits.
module complex_multiplier
  import lapwing_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  point_t             point,
  input  point_t             twiddle,
  output logic signed [16:0] product_re,
  output logic signed [16:0] product_im
);

  // TWIDDLE HALVES
  // Each 16x16 product is split at twiddle bit 8 so that one cycle holds only a 16x9 multiply.
  logic signed [7:0] twiddle_re_high;
  logic signed [8:0] twiddle_re_low;
  logic signed [7:0] twiddle_im_high;
  logic signed [8:0] twiddle_im_low;

  assign twiddle_re_high = twiddle.re[15:8];
  assign twiddle_re_low = {1'b0, twiddle.re[7:0]};
  assign twiddle_im_high = twiddle.im[15:8];
  assign twiddle_im_low = {1'b0, twiddle.im[7:0]};

  // STAGE 1: PARTIAL PRODUCTS
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_high;
  logic signed [23:0] re_im_high;
  logic signed [23:0] im_re_high;
  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_low;
  logic signed [24:0] re_im_low;
  logic signed [24:0] im_re_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_re_high <= '0;
      im_im_high <= '0;
      re_im_high <= '0;
      im_re_high <= '0;
      re_re_low <= '0;
      im_im_low <= '0;
      re_im_low <= '0;
      im_re_low <= '0;
    end else begin
      re_re_high <= $signed(point.re) * twiddle_re_high;
      im_im_high <= $signed(point.im) * twiddle_im_high;
      re_im_high <= $signed(point.re) * twiddle_im_high;
      im_re_high <= $signed(point.im) * twiddle_re_high;
      re_re_low <= $signed(point.re) * twiddle_re_low;
      im_im_low <= $signed(point.im) * twiddle_im_low;
      re_im_low <= $signed(point.re) * twiddle_im_low;
      im_re_low <= $signed(point.im) * twiddle_re_low;
    end
  end

  // STAGE 2: COMBINE AND ROUND
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  assign real_sum = (34'(re_re_high) <<< 8) - (34'(im_im_high) <<< 8) + 34'(re_re_low) - 34'(im_im_low)
                  + 34'sd16384;
  assign imag_sum = (34'(re_im_high) <<< 8) + (34'(im_re_high) <<< 8) + 34'(re_im_low) + 34'(im_re_low)
                  + 34'sd16384;

  // The sums stay within 2^31 because |Wr| + |Wi| <= 46340, so bits [31:15] hold the shifted value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= real_sum[31:15];
      product_im <= imag_sum[31:15];
    end
  end

endmodule
