// Register counter with a synchronous clear that keeps an event of the same cycle.
module register_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else if (increment) begin
      count <= count + WIDTH'(1);
    end
  end

endmodule
