// The core clock changes level in every step of the solver.
module clock_toggle (
  input logic clk
);

  logic formal_clock;  // taken over by the solver's own step
  logic clk_previous;

  always_ff @(posedge formal_clock) begin
    clk_previous <= clk;
  end

  always_comb begin
    assume (clk != clk_previous);
  end

endmodule
