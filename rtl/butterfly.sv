// Radix-2 butterfly sum and difference, halved and saturated to 16 bits.
module butterfly
  import lapwing_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  point_t             point_a,
  input  logic signed [16:0] product_re,
  input  logic signed [16:0] product_im,
  output point_t             upper,
  output point_t             lower
);

  function automatic logic signed [15:0] saturate(input logic signed [16:0] halved);
    if (halved[16] != halved[15]) begin
      saturate = halved[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      saturate = halved[15:0];
    end
  endfunction

  // SUMS
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;

  assign sum_re = 18'(point_a.re) + 18'(product_re);
  assign sum_im = 18'(point_a.im) + 18'(product_im);
  assign difference_re = 18'(point_a.re) - 18'(product_re);
  assign difference_im = 18'(point_a.im) - 18'(product_im);

  // HALVING
  // The shift floors, so bit 0 of each sum is dropped before the register.
  logic signed [16:0] half_sum_re;
  logic signed [16:0] half_sum_im;
  logic signed [16:0] half_difference_re;
  logic signed [16:0] half_difference_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum_re <= '0;
      half_sum_im <= '0;
      half_difference_re <= '0;
      half_difference_im <= '0;
    end else begin
      half_sum_re <= sum_re[17:1];
      half_sum_im <= sum_im[17:1];
      half_difference_re <= difference_re[17:1];
      half_difference_im <= difference_im[17:1];
    end
  end

  // SATURATION
  assign upper.re = saturate(half_sum_re);
  assign upper.im = saturate(half_sum_im);
  assign lower.re = saturate(half_difference_re);
  assign lower.im = saturate(half_difference_im);

endmodule
