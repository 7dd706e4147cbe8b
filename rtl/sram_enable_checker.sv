// Simulation check that both memory enables are low around each BIST enable edge.
module sram_enable_checker (
  input logic clk,
  input logic mem_enable,
  input logic bist_enable,
  input logic bist_mem_enable
);

  logic [1:0] warmup;                 // edges seen, up to three
  logic started;
  logic previous_enable;
  logic previous_quiet;
  logic edge_pending;
  logic quiet;
  logic enable_edge;

  // The first edges may still see power-up values ahead of the reset.
  assign started = (warmup == 2'd3);
  assign quiet = !mem_enable && !bist_mem_enable;
  assign enable_edge = started && (bist_enable != previous_enable);

  initial begin
    warmup = 2'd0;
  end

  always @(posedge clk) begin
    if (!started) begin
      warmup <= warmup + 2'd1;
    end
    previous_enable <= bist_enable;
    previous_quiet <= quiet;
    edge_pending <= enable_edge;
  end

  // An edge is seen at the first sample of the new level: the sample before
  // it, that sample and the one after must all find both enables low.
  always @(posedge clk) begin
    if (enable_edge) begin
      quiet_at_edge: assert (quiet && previous_quiet)
        else $error("memory enable high next to a BIST enable edge");
    end
    if (started && edge_pending) begin
      quiet_after_edge: assert (quiet)
        else $error("memory enable high one cycle after a BIST enable edge");
    end
  end

endmodule
