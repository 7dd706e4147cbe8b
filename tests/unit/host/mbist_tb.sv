// Memory test on the nine SRAM wrappers, started and read through the register ring.
module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #($urandom_range(0, 8000) * 1ps);
    forever #4.237ns clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 60000) * 1ps);
    forever #31.25ns smp_clk = ~smp_clk;
  end

  initial begin
    #($urandom_range(0, 90000) * 1ps);
    forever #50ns ring_clk = ~ring_clk;
  end

  // RESET CONTROL, RING AND REGISTERS
  logic [3:0]  ring_in;
  logic        ring_in_frame;
  logic [3:0]  ring_out;
  logic        ring_out_frame;
  logic        irq;
  logic        core_soft_reset;
  logic        sample_soft_reset;
  logic        core_in_reset;
  logic        sample_in_reset;
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic        core_aborted;
  logic [31:0] core_read_data;
  logic        core_irq;
  logic        bist_request;
  logic        bist_acknowledge;
  logic [8:0]  bist_fail_mask;
  logic        mbist_busy;
  logic        core_rst_n;
  logic        sample_rst_n;
  logic        fifo_read_clear;
  logic        fifo_write_clear;
  logic        ring_rst_n;
  logic        mbist_rst_n;
  logic        record_read;
  logic        record_read_valid;
  logic [3:0]  channel_enable;
  logic [3:0]  sf_enable;
  logic [7:0]  sync_word;

  reset_control u_reset_control (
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

  ring_interface #(
    .NUM_CONTEXTS (16)
  ) u_ring_interface (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_in),
    .ring_in_frame     (ring_in_frame),
    .ring_out          (ring_out),
    .ring_out_frame    (ring_out_frame),
    .irq               (irq),
    .core_soft_reset   (core_soft_reset),
    .sample_soft_reset (sample_soft_reset),
    .core_in_reset     (core_in_reset),
    .sample_in_reset   (sample_in_reset),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_aborted      (core_aborted),
    .core_read_data    (core_read_data),
    .core_irq          (core_irq),
    .bist_request      (bist_request),
    .bist_acknowledge  (bist_acknowledge),
    .bist_fail_mask    (bist_fail_mask)
  );

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) record_read_valid <= 1'b0;
    else record_read_valid <= record_read;
  end

  register_file u_register_file (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (1'b0),
    .core_request          (core_request),
    .core_write            (core_write),
    .core_address          (core_address),
    .core_write_data       (core_write_data),
    .core_acknowledge      (core_acknowledge),
    .core_aborted          (core_aborted),
    .core_read_data        (core_read_data),
    .sample_overrun        (1'b0),
    .detection_dropped     (1'b0),
    .record_dropped        (1'b0),
    .crc_error             (1'b0),
    .header_error          (1'b0),
    .packet_ok             (1'b0),
    .contexts_in_use       (8'd0),
    .fft_busy              (1'b0),
    .fft_cycles_1024       (16'd0),
    .fft_cycles_1024_valid (1'b0),
    .record_count          (5'd0),
    .buffer_free           (5'd16),
    .record_read           (record_read),
    .record_read_data      (32'd0),
    .record_read_valid     (record_read_valid),
    .channel_enable        (channel_enable),
    .sf_enable             (sf_enable),
    .sync_word             (sync_word),
    .irq                   (core_irq)
  );

  ring_host u_host (
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame)
  );

  // MEMORY TEST
  logic             bist_enable;
  logic             bist_mem_enable;
  logic             bist_write_enable;
  logic             bist_read_enable;
  logic [8:0]       bist_address;
  logic [63:0]      bist_write_data;
  logic [3:0][63:0] sample_ram_read_data;
  logic [3:0][31:0] fft_bank_read_data;
  logic [31:0]      packet_ram_read_data;

  mbist u_mbist (
    .clk                  (clk),
    .rst_n                (mbist_rst_n),
    .scan_en              (1'b0),
    .start_request        (bist_request),
    .start_acknowledge    (bist_acknowledge),
    .fail_mask            (bist_fail_mask),
    .busy                 (mbist_busy),
    .bist_enable          (bist_enable),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write_enable    (bist_write_enable),
    .bist_read_enable     (bist_read_enable),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .sample_ram_read_data (sample_ram_read_data),
    .fft_bank_read_data   (fft_bank_read_data),
    .packet_ram_read_data (packet_ram_read_data)
  );

  // FUNCTIONAL TRAFFIC
  // Each macro's functional port behaves as a unit in the core domain would:
  // registers with the core reset, so the enable is low while the core is in reset.
  bit ignore_core_reset = 0;
  logic [8:0]  functional_mem_enable;
  logic [8:0]  functional_write_enable;
  logic [8:0]  functional_read_enable;
  logic [8:0][8:0]  functional_address;
  logic [8:0][63:0] functional_write_data;
  logic        traffic_rst_n;

  assign traffic_rst_n = core_rst_n || ignore_core_reset;

  always @(posedge clk or negedge traffic_rst_n) begin
    if (!traffic_rst_n) begin
      functional_mem_enable <= '0;
      functional_write_enable <= '0;
      functional_read_enable <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        functional_mem_enable[i] <= ($urandom_range(0, 3) != 0);
        functional_write_enable[i] <= $urandom_range(0, 1);
        functional_read_enable[i] <= $urandom_range(0, 1);
        functional_address[i] <= $urandom();
        functional_write_data[i] <= {$urandom(), $urandom()};
      end
    end
  end

  sram_512x64 u_sample_ram_0 (
    .clk (clk), .mem_enable (functional_mem_enable[0]), .write_enable (functional_write_enable[0]),
    .read_enable (functional_read_enable[0]), .address (functional_address[0]), .write_data (functional_write_data[0]),
    .read_data (sample_ram_read_data[0]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data)
  );
  sram_512x64 u_sample_ram_1 (
    .clk (clk), .mem_enable (functional_mem_enable[1]), .write_enable (functional_write_enable[1]),
    .read_enable (functional_read_enable[1]), .address (functional_address[1]), .write_data (functional_write_data[1]),
    .read_data (sample_ram_read_data[1]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data)
  );
  sram_512x64 u_sample_ram_2 (
    .clk (clk), .mem_enable (functional_mem_enable[2]), .write_enable (functional_write_enable[2]),
    .read_enable (functional_read_enable[2]), .address (functional_address[2]), .write_data (functional_write_data[2]),
    .read_data (sample_ram_read_data[2]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data)
  );
  sram_512x64 u_sample_ram_3 (
    .clk (clk), .mem_enable (functional_mem_enable[3]), .write_enable (functional_write_enable[3]),
    .read_enable (functional_read_enable[3]), .address (functional_address[3]), .write_data (functional_write_data[3]),
    .read_data (sample_ram_read_data[3]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data)
  );
  sram_512x32 u_fft_bank_0 (
    .clk (clk), .mem_enable (functional_mem_enable[4]), .write_enable (functional_write_enable[4]),
    .read_enable (functional_read_enable[4]), .address (functional_address[4]), .write_data (functional_write_data[4][31:0]),
    .read_data (fft_bank_read_data[0]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data[31:0])
  );
  sram_512x32 u_fft_bank_1 (
    .clk (clk), .mem_enable (functional_mem_enable[5]), .write_enable (functional_write_enable[5]),
    .read_enable (functional_read_enable[5]), .address (functional_address[5]), .write_data (functional_write_data[5][31:0]),
    .read_data (fft_bank_read_data[1]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data[31:0])
  );
  sram_512x32 u_fft_bank_2 (
    .clk (clk), .mem_enable (functional_mem_enable[6]), .write_enable (functional_write_enable[6]),
    .read_enable (functional_read_enable[6]), .address (functional_address[6]), .write_data (functional_write_data[6][31:0]),
    .read_data (fft_bank_read_data[2]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data[31:0])
  );
  sram_512x32 u_fft_bank_3 (
    .clk (clk), .mem_enable (functional_mem_enable[7]), .write_enable (functional_write_enable[7]),
    .read_enable (functional_read_enable[7]), .address (functional_address[7]), .write_data (functional_write_data[7][31:0]),
    .read_data (fft_bank_read_data[3]), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data[31:0])
  );
  sram_512x32 u_packet_ram (
    .clk (clk), .mem_enable (functional_mem_enable[8]), .write_enable (functional_write_enable[8]),
    .read_enable (functional_read_enable[8]), .address (functional_address[8]), .write_data (functional_write_data[8][31:0]),
    .read_data (packet_ram_read_data), .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable), .bist_address (bist_address),
    .bist_write_data (bist_write_data[31:0])
  );

  // HELPERS
  int errors = 0;
  int expected_mask = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Memory test activity and the core reset around it
  int enable_rises = 0;
  longint busy_cycles = 0;
  longint port_operations = 0;

  always @(posedge bist_enable) enable_rises++;

  always @(posedge clk) if (rst_n) begin
    if (mbist_busy) busy_cycles++;
    if (bist_mem_enable) port_operations++;
    if (bist_enable) check(!core_rst_n || ignore_core_reset, "core out of reset while the BIST enable is high");
    if (bist_mem_enable) check(bist_enable && mbist_busy, "BIST port used outside the test");
  end

  task automatic wait_bist_done(output logic [31:0] status_word);
    logic [3:0] status;
    int tries;
    tries = 0;
    do begin
      ring_cycles(20);
      u_host.read(8'h04, status, status_word);
      tries++;
    end while (status_word[0] && tries < 200);
    check(!status_word[0], "memory test did not finish");
  endtask

  // Every macro holds the checkerboard of the last march element
  task automatic check_final_contents();
    logic [63:0] pattern;
    pattern = {32{2'b01}};
    for (int address = 0; address < 512; address += 37) begin
      check(u_sample_ram_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] == pattern, "sample ring 0 contents");
      check(u_sample_ram_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] == pattern, "sample ring 3 contents");
      check(u_fft_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] == pattern[31:0], "FFT bank 1 contents");
      check(u_packet_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] == pattern[31:0], "packet buffer contents");
    end
  endtask

  // TESTS
  task automatic test_refused();
    $display("test: start refused without both soft resets");
    u_host.expect_read(8'h04, 0, 32'h0);
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.expect_read(8'h04, 0, 32'h8);
    u_host.expect_write(8'h01, 32'h1, 0);
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.expect_read(8'h04, 0, 32'h8);
    u_host.expect_write(8'h01, 32'h2, 0);
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.expect_read(8'h04, 0, 32'h8);
    u_host.expect_write(8'h01, 32'h0, 0);
    ring_cycles(50);
    check(enable_rises == 0 && busy_cycles == 0, "refused start reached the memory test");
  endtask

  task automatic test_run(input bit release_early);
    logic [31:0] status_word;
    logic [3:0] status;
    logic [31:0] data;
    longint busy_before;
    longint operations_before;
    $display("test: memory test run%s", release_early ? " with the soft resets cleared during it" : "");
    busy_before = busy_cycles;
    operations_before = port_operations;
    u_host.expect_write(8'h01, 32'h3, 0);
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.read(8'h02, status, data);
    check(data == 32'h7, $sformatf("RESET_STATUS %h during the memory test", data));
    u_host.expect_read(8'h11, 1, 32'h0);
    if (release_early) begin
      u_host.expect_write(8'h01, 32'h0, 0);
      ring_cycles(30);
      check(!core_rst_n && mbist_busy, "core left reset during the memory test");
    end
    wait_bist_done(status_word);
    $display("  BIST_STATUS %h, %0d busy cycles, %0d port operations", status_word,
             busy_cycles - busy_before, port_operations - operations_before);
    check(status_word[1], "done not set");
    check(status_word[2] == (expected_mask != 0), "fail bit");
    check(status_word[12:4] == 9'(expected_mask), $sformatf("failing macro mask %h, expected %h", status_word[12:4], expected_mask));
    check(status_word[3] == 1'b0, "refused bit after an accepted start");
    check(port_operations - operations_before == 2 * 10 * 512, "march operation count");
    if (expected_mask == 0 && !release_early) check_final_contents();
    if (!release_early) begin
      u_host.expect_write(8'h01, 32'h0, 0);
    end
    ring_cycles(10);
    u_host.expect_read(8'h11, 0, 32'h12);
    u_host.expect_read(8'h02, 0, 32'h0);
  endtask

  // SEQUENCE
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) ignore_core_reset = 1;
    void'($value$plusargs("stuck_mask=%h", expected_mask));
    // The synchronized resets rise once and fall again, so that registers behind
    // a closed clock gate see their edge.
    #500ns;
    rst_n = 1'b1;
    #1us;
    rst_n = 1'b0;
    #500ns;
    enable_rises = 0;
    rst_n = 1'b1;
    u_host.mute = 0;
    ring_cycles(10);
    test_refused();
    test_run(0);
    ring_cycles(100);
    test_run(1);
    errors += u_host.errors;
    $display("response latency %0d to %0d ring cycles", u_host.latency_low, u_host.latency_high);
    if (errors == 0) begin
      $display("PASS mbist_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL mbist_tb: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL mbist_tb: timeout");
  end

endmodule

bind sram_512x32 sram_enable_checker u_enable_checker (
  .clk             (clk),
  .mem_enable      (mem_enable),
  .bist_enable     (bist_enable),
  .bist_mem_enable (bist_mem_enable)
);

bind sram_512x64 sram_enable_checker u_enable_checker (
  .clk             (clk),
  .mem_enable      (mem_enable),
  .bist_enable     (bist_enable),
  .bist_mem_enable (bist_mem_enable)
);
