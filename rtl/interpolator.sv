// Four-tap fractional-delay filter for one complex output.
module interpolator (
  input  logic              clk,
  input  logic [3:0][7:0]   samples_i,     // taps -1 to 2
  input  logic [3:0][7:0]   samples_q,
  input  logic [4:0]        h_m1_negated,
  input  logic [8:0]        h_0,
  input  logic [7:0]        h_1,
  input  logic [4:0]        h_2_negated,
  output logic signed [8:0] y_i,
  output logic signed [8:0] y_q
);

  // WEIGHTS AS SIGNED OPERANDS
  logic signed [5:0] weight_m1;
  logic signed [9:0] weight_0;
  logic signed [8:0] weight_1;
  logic signed [5:0] weight_2;

  assign weight_m1 = $signed({1'b0, h_m1_negated});
  assign weight_0 = $signed({1'b0, h_0});
  assign weight_1 = $signed({1'b0, h_1});
  assign weight_2 = $signed({1'b0, h_2_negated});

  // WEIGHTED SUM WITH ROUNDING
  // The weights' magnitudes add up to at most 320, so |y| stays at or below
  // 160. Nine bits hold it and the 10-bit saturation never acts.
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= weight_0 * $signed(samples_i[1]) + weight_1 * $signed(samples_i[2])
             - weight_m1 * $signed(samples_i[0]) - weight_2 * $signed(samples_i[3]) + 17'sd128;
    sum_q <= weight_0 * $signed(samples_q[1]) + weight_1 * $signed(samples_q[2])
             - weight_m1 * $signed(samples_q[0]) - weight_2 * $signed(samples_q[3]) + 17'sd128;
  end

  assign y_i = sum_i[16:8];
  assign y_q = sum_q[16:8];

endmodule
