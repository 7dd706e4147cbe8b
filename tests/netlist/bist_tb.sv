`timescale 1ns/1ps
`ifndef LAPWING_TOP
`define LAPWING_TOP lapwing
`endif
module bist_tb;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] RESET_STATUS = 8'h02;
  localparam logic [7:0] BIST_CONTROL = 8'h03;
  localparam logic [7:0] BIST_STATUS = 8'h04;
  localparam time RUN_LIMIT = 400us;

  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  wire [3:0] ring_in;
  wire ring_in_frame;
  wire [3:0] ring_out;
  wire ring_out_frame;
  wire irq;
  wire [3:0] scan_out;

  // The chip under test: lapwing, or the derivative that LAPWING_TOP names.
  `LAPWING_TOP dut (
    .smp_clk        (smp_clk),
    .smp_data       (8'h00),
    .smp_valid      (1'b0),
    .smp_chan       (2'b00),
    .smp_first      (1'b0),
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .rst_n          (rst_n),
    .clk            (clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'h0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .irq            (irq),
    .scan_out       (scan_out)
  );

  ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame)
  );

  // CLOCKS
  // They start once the reset pin is low, so that no clock edge meets the
  // unknown state of the core before reset has acted.
  bit clocks_on = 1'b0;

  always #4.237ns clk = clocks_on && !clk;
  always #31.25ns smp_clk = clocks_on && !smp_clk;
  always #50ns ring_clk = clocks_on && !ring_clk;

  initial begin
    #2ms;
    $error("watchdog: the BIST run did not end");
    $finish;
  end

  // SEQUENCE
  logic [31:0] status;
  logic [31:0] reset_state;
  time started;

  initial begin
    #10ns;
    rst_n = 1'b0;
    #10ns;
    clocks_on = 1'b1;
    #1200ns;
    rst_n = 1'b1;
    repeat (10)
      @(negedge ring_clk);

    // A start without both soft resets is refused.
    u_ring.write(BIST_CONTROL, 32'h1);
    repeat (20)
      @(negedge ring_clk);
    u_ring.read(BIST_STATUS, status);
    $display("BIST REFUSED status %08h", status);

    u_ring.write(CONTROL, 32'h3);
    repeat (10)
      @(negedge ring_clk);
    u_ring.write(BIST_CONTROL, 32'h1);
    started = $time;
    repeat (20)
      @(negedge ring_clk);
    u_ring.read(RESET_STATUS, reset_state);
    $display("BIST RUNNING reset status %08h", reset_state);

    do begin
      repeat (50)
        @(negedge ring_clk);
      u_ring.read(BIST_STATUS, status);
    end while (!status[1] && $time - started < RUN_LIMIT);

    $display("BIST RESULT status %08h after %0d us", status, ($time - started) / 1us);
    u_ring.write(CONTROL, 32'h0);
    $finish;
  end

endmodule
