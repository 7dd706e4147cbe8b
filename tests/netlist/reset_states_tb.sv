`timescale 1ns/1ps
`ifndef LAPWING_TOP
`define LAPWING_TOP lapwing
`endif
module reset_states_tb;

  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] IRQ_MASK = 8'h12;
  localparam logic [7:0] IRQ_STATUS = 8'h13;
  localparam time ACT_TIME = 100ns;
  localparam int REPORTED = 20;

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

  `include "reset_probes.svh"

  // CLOCKS
  bit clocks_on = 1'b0;

  always #4.237ns clk = clocks_on && !clk;
  always #31.25ns smp_clk = clocks_on && !smp_clk;
  always #50ns ring_clk = clocks_on && !ring_clk;

  initial begin
    #200us;
    $error("watchdog: the reset run did not end");
    $finish;
  end

  // UNKNOWN MONITOR
  // Every falling edge of each clock samples the outputs and the memory
  // controls, from one ring clock cycle after the reset pin falls.
  wire [9:0] outputs = {ring_out, ring_out_frame, irq, scan_out};
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  function automatic string output_name(int index);
    case (index)
      9, 8, 7, 6: return $sformatf("ring_out[%0d]", index - 6);
      5: return "ring_out_frame";
      4: return "irq";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  always @(negedge clk or negedge smp_clk or negedge ring_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < 10; index++) begin
        if ($isunknown(outputs[index])) begin
          unknown++;
          if (unknown <= REPORTED)
            $display("UNKNOWN %s is %b at %0t", output_name(index), outputs[index], $realtime);
        end
      end
      for (int index = 0; index < PROBES; index++) begin
        if ($isunknown(probe_level[index])) begin
          unknown++;
          if (unknown <= REPORTED)
            $display("UNKNOWN %s is %b at %0t", probe_name(index), probe_level[index], $realtime);
        end
      end
    end
  end

  // SEQUENCE
  logic [31:0] value;

  initial begin
    #10ns;
    rst_n = 1'b0;
    #10ns;
    clocks_on = 1'b1;
    #(ACT_TIME - 10ns);
    checking = 1'b1;
    #1200ns;
    rst_n = 1'b1;

    repeat (10)
      @(negedge ring_clk);
    u_ring.read(CAPABILITY, value);
    $display("RESET STATES CAPABILITY %08h", value);
    u_ring.write(IRQ_MASK, 32'h3F);
    u_ring.read(IRQ_STATUS, value);
    $display("RESET STATES IRQ_STATUS %08h", value);
    repeat (2000)
      @(negedge clk);

    $display("RESET STATES DONE samples %0d unknown %0d probes %0d", samples, unknown, PROBES + 10);
    $finish;
  end

endmodule
