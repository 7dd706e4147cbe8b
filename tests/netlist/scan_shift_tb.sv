`timescale 1ns/1ps
`ifndef LAPWING_TOP
`define LAPWING_TOP lapwing
`endif
module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 50ns;
  localparam int REPORTED = 20;

  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  wire [3:0] ring_out;
  wire ring_out_frame;
  wire irq;

  // The chip under test: lapwing, or the derivative that LAPWING_TOP names.
  `LAPWING_TOP dut (
    .smp_clk        (smp_clk),
    .smp_data       (8'h00),
    .smp_valid      (1'b0),
    .smp_chan       (2'b00),
    .smp_first      (1'b0),
    .ring_clk       (ring_clk),
    .ring_in        (4'h0),
    .ring_in_frame  (1'b0),
    .rst_n          (rst_n),
    .clk            (clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .irq            (irq),
    .scan_out       (scan_out)
  );

  `include "scan_setup.svh"

  // The other clocks run once the reset pin is low. In test mode the clock
  // multiplexers must hide them, or the flops they clock shift at the wrong moments.
  bit clocks_on = 1'b0;

  always #31.25ns smp_clk = clocks_on && !smp_clk;
  always #50ns ring_clk = clocks_on && !ring_clk;

  // RESET MONITOR
  // Every domain reset is sampled in each clock phase and watched for changes
  // in between.
  bit shifting = 1'b0;
  int resets_fired = 0;

  task automatic check_resets();
    for (int index = 0; index < RESET_PROBES; index++) begin
      if (reset_level[index] !== RESET_INACTIVE[index]) begin
        resets_fired++;
        if (resets_fired <= REPORTED)
          $display("RESET FIRED %s is %b at %0t", reset_name(index), reset_level[index], $realtime);
      end
    end
  endtask

  always @(reset_level) begin
    if (shifting)
      check_resets();
  end

  // SHIFT
  // Each row holds the expected-bit mask, the expected scan outputs after
  // this row's clock edge and the scan inputs before it, a nibble each.
  logic [11:0] stimulus [CYCLES];
  int mismatches = 0;
  int compared = 0;
  int shifted = 0;

  initial begin
    $readmemh(STIMULUS, stimulus);
    if ($isunknown(stimulus[0]) || $isunknown(stimulus[CYCLES - 1]))
      $error("stimulus %s did not load", STIMULUS);

    test_mode = 1'b1;
    #10ns;
    rst_n = 1'b0;
    #10ns;
    clocks_on = 1'b1;
    #200ns;
    rst_n = 1'b1;

    // A few functional clocks first, so that every synchronizer is out of
    // reset before the shift loads it.
    repeat (8) begin
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
    end
    scan_en = 1'b1;
    #(SHIFT_PERIOD);

    shifting = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle][3:0];
      check_resets();
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      #(SHIFT_PERIOD / 4);
      check_resets();
      #(SHIFT_PERIOD / 4);
      clk = 1'b0;
      for (int chain = 0; chain < 4; chain++) begin
        compared += stimulus[cycle][8 + chain];
        if (stimulus[cycle][8 + chain] && scan_out[chain] !== stimulus[cycle][4 + chain]) begin
          mismatches++;
          if (mismatches <= REPORTED)
            $display("MISMATCH chain %0d cycle %0d expected %b got %b", chain, cycle, stimulus[cycle][4 + chain],
                     scan_out[chain]);
        end
      end
      shifted++;
    end
    shifting = 1'b0;

    $display("SCAN SHIFT DONE cycles %0d compared %0d mismatches %0d resets %0d", shifted, compared, mismatches,
             resets_fired);
    $finish;
  end

endmodule
