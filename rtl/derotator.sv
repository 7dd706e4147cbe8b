// Complex multiply of an interpolated sample by the NCO output, rounded to a 16-bit FFT point.
module derotator
  import lapwing_pkg::*;
(
  input  logic               clk,
  input  logic signed [8:0]  y_i,
  input  logic signed [8:0]  y_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output point_t             point
);

  // PRODUCT SUMS WITH ROUNDING
  // With |y| <= 160 and |cos|, |sin| <= 2047 a sum stays inside 21 bits, so
  // the rounded point never reaches the 16-bit saturation limits.
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= y_i * cosine - y_q * sine + 21'sd64;
    sum_im <= y_i * sine + y_q * cosine + 21'sd64;
  end

  assign point.re = {{2{sum_re[20]}}, sum_re[20:7]};
  assign point.im = {{2{sum_im[20]}}, sum_im[20:7]};

endmodule
