// Restoring divider that produces one quotient bit per clock.
module iterative_divider #(
  parameter int WIDTH = 18,            // denominator bits
  parameter int QUOTIENT_BITS = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [WIDTH-1:0]         numerator,    // must be below the denominator
  input  logic [WIDTH-1:0]         denominator,
  output logic                     done,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [WIDTH-1:0]      remainder;
  logic [WIDTH-1:0]      divisor;
  logic [COUNT_BITS-1:0] steps_left;
  logic [WIDTH:0]        shifted;
  logic [WIDTH:0]        difference;

  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      steps_left <= '0;
      quotient <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= numerator;
        divisor <= denominator;
        steps_left <= COUNT_BITS'(QUOTIENT_BITS);
        quotient <= '0;
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 1'b1;
        if (!difference[WIDTH]) begin
          remainder <= difference[WIDTH-1:0];
          quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b1};
        end else begin
          remainder <= shifted[WIDTH-1:0];
          quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b0};
        end
        done <= steps_left == COUNT_BITS'(1);
      end
    end
  end

endmodule
