// Reset control: each reset alone, at its minimum length, in test mode and at random.
module reset_control_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   smp_clk_running = 1;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #($urandom_range(0, 8000) * 1ps);
    forever #4.237ns clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 60000) * 1ps);
    forever begin
      #31.25ns;
      if (smp_clk_running) smp_clk = ~smp_clk;
    end
  end

  initial begin
    #($urandom_range(0, 90000) * 1ps);
    forever #50ns ring_clk = ~ring_clk;
  end

  // DEVICE
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_soft_reset = 1'b0;
  logic sample_soft_reset = 1'b0;
  logic mbist_busy = 1'b0;
  logic core_rst_n;
  logic sample_rst_n;
  logic fifo_read_clear;
  logic fifo_write_clear;
  logic ring_rst_n;
  logic mbist_rst_n;
  logic core_in_reset;
  logic sample_in_reset;

  reset_control u_dut (
    .clk               (clk),
    .smp_clk           (smp_clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .core_soft_reset   (core_soft_reset),
    .sample_soft_reset (sample_soft_reset),
    .mbist_busy        (mbist_busy),
    .core_rst_n        (core_rst_n),
    .sample_rst_n      (sample_rst_n),
    .fifo_read_clear   (fifo_read_clear),
    .fifo_write_clear  (fifo_write_clear),
    .ring_rst_n        (ring_rst_n),
    .mbist_rst_n       (mbist_rst_n),
    .core_in_reset     (core_in_reset),
    .sample_in_reset   (sample_in_reset)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  // CONTINUOUS PROPERTIES
  realtime last_clk_edge = 0;
  realtime last_smp_edge = 0;
  realtime last_ring_edge = 0;

  always @(posedge clk) last_clk_edge = $realtime;
  always @(posedge smp_clk) last_smp_edge = $realtime;
  always @(posedge ring_clk) last_ring_edge = $realtime;

  // Pin reset asserts every domain at once
  always @(negedge rst_n) begin
    #0.1ns;
    check(!core_rst_n && !sample_rst_n && !ring_rst_n && !mbist_rst_n, "pin reset not asserted in every domain");
    check(fifo_read_clear && fifo_write_clear, "FIFO clears not set by the pin reset");
  end

  // Releases are synchronous to the domain clock outside test mode
  always @(posedge core_rst_n) begin
    if (!test_mode) check(last_clk_edge == $realtime, "core reset released off a clk edge");
  end
  always @(posedge mbist_rst_n) begin
    if (!test_mode) check(last_clk_edge == $realtime, "memory test reset released off a clk edge");
  end
  always @(posedge sample_rst_n) begin
    if (!test_mode) check(last_smp_edge == $realtime, "sample reset released off a smp_clk edge");
  end
  always @(posedge ring_rst_n) begin
    if (!test_mode) check(last_ring_edge == $realtime, "ring reset released off a ring_clk edge");
  end

  // Test mode passes the pin reset everywhere
  always @(rst_n or test_mode or core_rst_n or sample_rst_n or ring_rst_n or mbist_rst_n) begin
    #0.1ns;
    if (test_mode) begin
      check(core_rst_n == rst_n && sample_rst_n == rst_n && ring_rst_n == rst_n && mbist_rst_n == rst_n,
            "test mode reset differs from the pin");
    end
  end

  // FIFO sides against the domain resets, sampled in their own clocks
  realtime busy_rise = 0;
  always @(posedge mbist_busy) busy_rise = $realtime;

  int core_low_clk = 0;
  int sample_low_clk = 0;
  int core_low_smp = 0;

  always @(posedge clk) begin
    core_low_clk = core_rst_n ? 0 : core_low_clk + 1;
    sample_low_clk = sample_rst_n ? 0 : sample_low_clk + 1;
    if (rst_n && !test_mode) begin
      check(!(core_low_clk > 0 && !fifo_read_clear), "FIFO read side running during a core reset");
      check(!(sample_low_clk > 3 && !fifo_read_clear), "FIFO read side running while the write side is in reset");
      check(!(mbist_busy && core_low_clk == 0 && $realtime - busy_rise > 30ns), "memory test running outside a core reset");
    end
  end

  always @(posedge smp_clk) begin
    core_low_smp = core_rst_n ? 0 : core_low_smp + 1;
    if (rst_n && !test_mode) begin
      check(!(!sample_rst_n && !fifo_write_clear), "FIFO write side running during a sample reset");
      check(!(core_low_smp > 3 && !fifo_write_clear), "FIFO write side running while the read side is in reset");
    end
  end

  // Ring view of the domain states: two ring edges behind
  logic [2:0] core_state_history = '0;
  logic [2:0] sample_state_history = '0;
  logic [2:0] ring_released_history = '0;

  always @(posedge ring_clk) begin
    if (ring_released_history == 3'b111 && ring_rst_n) begin
      check(core_in_reset == core_state_history[1] || core_in_reset == core_state_history[2],
            "core reset state wrong in the ring domain");
      check(sample_in_reset == sample_state_history[1] || sample_in_reset == sample_state_history[2],
            "sample reset state wrong in the ring domain");
    end
    core_state_history = {core_state_history[1:0], !core_rst_n};
    sample_state_history = {sample_state_history[1:0], !sample_rst_n};
    ring_released_history = {ring_released_history[1:0], ring_rst_n};
  end

  // HELPERS
  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #1ns;
  endtask

  task automatic pin_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic settle();
    ring_cycles(8);
    check(core_rst_n && sample_rst_n && ring_rst_n && mbist_rst_n, "a domain did not leave reset");
    check(!fifo_read_clear && !fifo_write_clear, "a FIFO side still cleared");
    check(!core_in_reset && !sample_in_reset, "ring domain still sees a reset");
  endtask

  // Watches a soft reset and reports which outputs moved while it was applied.
  bit saw_core;
  bit saw_sample;
  bit saw_core_ring;
  bit saw_sample_ring;
  bit saw_read_clear;
  bit saw_write_clear;
  bit saw_mbist_reset;
  bit watching = 0;

  always @(posedge clk) if (watching) begin
    if (!core_rst_n) saw_core = 1;
    if (fifo_read_clear) saw_read_clear = 1;
    if (!mbist_rst_n) saw_mbist_reset = 1;
  end
  always @(posedge smp_clk) if (watching) begin
    if (!sample_rst_n) saw_sample = 1;
    if (fifo_write_clear) saw_write_clear = 1;
  end
  always @(posedge ring_clk) if (watching) begin
    if (core_in_reset) saw_core_ring = 1;
    if (sample_in_reset) saw_sample_ring = 1;
  end

  task automatic watch_start();
    {saw_core, saw_sample, saw_core_ring, saw_sample_ring, saw_read_clear, saw_write_clear, saw_mbist_reset} = '0;
    watching = 1;
  endtask

  // TESTS
  task automatic test_pin_reset();
    $display("test: pin reset alone");
    pin_reset(1us);
    settle();
    smp_clk_running = 0;
    pin_reset(1us);
    ring_cycles(10);
    check(core_rst_n && ring_rst_n && mbist_rst_n && !sample_rst_n, "pin reset with the sample clock stopped");
    check(fifo_read_clear && fifo_write_clear, "FIFO must stay cleared while the sample domain is in reset");
    smp_clk_running = 1;
    settle();
  endtask

  // A soft reset held for exactly eight ring cycles must reach every place it clears.
  task automatic test_core_soft_reset();
    $display("test: core soft reset alone, eight ring cycles");
    @(posedge ring_clk);
    #2ns;
    watch_start();
    core_soft_reset = 1'b1;
    ring_cycles(8);
    core_soft_reset = 1'b0;
    ring_cycles(10);
    watching = 0;
    check(saw_core && saw_core_ring && saw_read_clear && saw_write_clear, "core soft reset did not reach everything");
    check(!saw_sample && !saw_sample_ring && !saw_mbist_reset, "core soft reset reached another domain");
    settle();
  endtask

  task automatic test_sample_soft_reset();
    $display("test: sample soft reset alone, eight ring cycles");
    @(posedge ring_clk);
    #2ns;
    watch_start();
    sample_soft_reset = 1'b1;
    ring_cycles(8);
    sample_soft_reset = 1'b0;
    ring_cycles(10);
    watching = 0;
    check(saw_sample && saw_sample_ring && saw_read_clear && saw_write_clear, "sample soft reset did not reach everything");
    check(!saw_core && !saw_core_ring && !saw_mbist_reset, "sample soft reset reached another domain");
    settle();

    // With the sample clock stopped only the read side of the FIFO is cleared
    smp_clk_running = 0;
    watch_start();
    sample_soft_reset = 1'b1;
    ring_cycles(8);
    check(fifo_read_clear, "FIFO read side not cleared with the sample clock stopped");
    sample_soft_reset = 1'b0;
    ring_cycles(8);
    watching = 0;
    check(!saw_sample && !saw_core, "a domain reset without its clock");
    smp_clk_running = 1;
    settle();
  endtask

  task automatic test_mbist_hold();
    $display("test: memory test holds the core and sample domains");
    @(posedge clk);
    #1ns;
    watch_start();
    mbist_busy = 1'b1;
    repeat (200) @(posedge clk);
    check(!core_rst_n && !sample_rst_n, "domains not held during the memory test");
    check(mbist_rst_n && ring_rst_n, "memory test or ring reset by the memory test");
    // Soft resets toggled under the test change nothing
    core_soft_reset = 1'b1;
    sample_soft_reset = 1'b1;
    ring_cycles(10);
    core_soft_reset = 1'b0;
    sample_soft_reset = 1'b0;
    ring_cycles(10);
    check(!core_rst_n && !sample_rst_n, "soft reset release ended the hold");
    @(posedge clk);
    #1ns;
    mbist_busy = 1'b0;
    check(!core_rst_n, "core released before the memory test ended");
    @(posedge clk);
    #1ns;
    check(core_rst_n, "core not released at the first edge after the memory test");
    watching = 0;
    check(!saw_mbist_reset, "memory test reset by its own hold");
    settle();
  endtask

  task automatic test_test_mode();
    $display("test: test mode");
    test_mode = 1'b1;
    #10ns;
    core_soft_reset = 1'b1;
    sample_soft_reset = 1'b1;
    mbist_busy = 1'b1;
    ring_cycles(10);
    check(core_rst_n && sample_rst_n && ring_rst_n && mbist_rst_n, "soft reset acted in test mode");
    pin_reset(200ns);
    ring_cycles(2);
    core_soft_reset = 1'b0;
    sample_soft_reset = 1'b0;
    mbist_busy = 1'b0;
    test_mode = 1'b0;
    pin_reset(1us);
    settle();
  endtask

  task automatic test_random();
    $display("test: random resets");
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(0, 5))
        0: begin
          rst_n = 1'b0;
          #($urandom_range(20, 1500) * 1ns);
          rst_n = 1'b1;
        end
        1: core_soft_reset = !core_soft_reset;
        2: sample_soft_reset = !sample_soft_reset;
        3: mbist_busy = !mbist_busy;
        4: smp_clk_running = ($urandom_range(0, 3) != 0);
        default: begin
        end
      endcase
      #($urandom_range(1, 2000) * 1ns);
    end
    core_soft_reset = 1'b0;
    sample_soft_reset = 1'b0;
    mbist_busy = 1'b0;
    smp_clk_running = 1;
    ring_cycles(10);
    settle();
  endtask

  // SEQUENCE
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      force u_dut.core_clear = 1'b0;
    end
    #1us;
    rst_n = 1'b1;
    settle();
    test_pin_reset();
    test_core_soft_reset();
    test_sample_soft_reset();
    test_mbist_hold();
    test_test_mode();
    test_random();
    if (errors == 0) begin
      $display("PASS reset_control_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL reset_control_tb: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL reset_control_tb: timeout");
  end

endmodule
