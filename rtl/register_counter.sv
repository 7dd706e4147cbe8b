// Register counter with a synchronous clear that keeps an event of the same cycle.
module register_counter #(
  parameter int WIDTH = 32,
  parameter bit GATED = 1'b1  // off for a counter that counts every cycle
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic count_clk;

  if (GATED) begin : g_gate
    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (clear || increment),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );
  end else begin : g_free
    assign count_clk = clk;
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else if (increment) begin
      count <= count + WIDTH'(1);
    end
  end

endmodule
