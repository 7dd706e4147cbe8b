// The FFT datapath is unchanged, so it stands as cut points: the proof shows that both
// engines give it equal inputs, and gives both of them the same, free, outputs.
module twiddle_rom
  import lapwing_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] index,
  output point_t     twiddle
);
endmodule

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
endmodule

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
endmodule

bind fft_engine clock_toggle u_clock_toggle (.clk (clk));
