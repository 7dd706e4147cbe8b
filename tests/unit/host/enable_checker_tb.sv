// Enable checker on legal sequences, and on one illegal sequence chosen by plusarg.
module enable_checker_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic mem_enable = 1'b0;
  logic bist_enable = 1'b0;
  logic bist_mem_enable = 1'b0;

  always #5ns clk = ~clk;

  sram_enable_checker u_checker (
    .clk             (clk),
    .mem_enable      (mem_enable),
    .bist_enable     (bist_enable),
    .bist_mem_enable (bist_mem_enable)
  );

  // Drives one value per cycle, set just after the edge
  task automatic drive(input logic functional, input logic enable, input logic bist);
    @(posedge clk);
    #1ns;
    mem_enable = functional;
    bist_enable = enable;
    bist_mem_enable = bist;
  endtask

  // Enable edge with the memory enables at the given offsets from it
  task automatic enable_edge(input logic new_level, input int busy_offset);
    for (int offset = -3; offset <= 3; offset++) begin
      logic busy;
      busy = (offset == busy_offset) || (offset == -2) || (offset == 2);
      drive(busy && !new_level, offset >= 0 ? new_level : !new_level, busy && new_level);
    end
  endtask

  initial begin
    string violation;
    int offset;
    offset = 99;
    if ($value$plusargs("violate=%s", violation)) begin
      offset = (violation == "before") ? -1 : (violation == "after") ? 1 : 0;
      if (violation == "") offset = 0;
    end
    repeat (5) drive(1'b1, 1'b0, 1'b0);
    enable_edge(1'b1, 99);
    repeat (3) drive(1'b0, 1'b1, 1'b1);
    enable_edge(1'b0, 99);
    repeat (3) drive(1'b1, 1'b0, 1'b0);
    enable_edge(1'b1, offset);
    enable_edge(1'b0, 99);
    repeat (3) drive(1'b1, 1'b0, 1'b0);
    $display("PASS enable_checker_tb");
    $finish;
  end

endmodule
