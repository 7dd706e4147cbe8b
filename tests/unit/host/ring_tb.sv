// Ring interface, register file and reset control against a ring host model.
module ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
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
  logic        bist_acknowledge = 1'b0;
  logic [8:0]  bist_fail_mask = '0;
  logic        mbist_busy;
  logic        core_rst_n;
  logic        sample_rst_n;
  logic        fifo_read_clear;
  logic        fifo_write_clear;
  logic        ring_rst_n;
  logic        mbist_rst_n;

  logic        sample_overrun = 1'b0;
  logic        detection_dropped = 1'b0;
  logic        record_dropped = 1'b0;
  logic        crc_error = 1'b0;
  logic        header_error = 1'b0;
  logic        packet_ok = 1'b0;
  logic [7:0]  contexts_in_use = '0;
  logic        fft_busy = 1'b0;
  logic [15:0] fft_cycles_1024 = '0;
  logic        fft_cycles_1024_valid = 1'b0;
  logic [4:0]  record_count = '0;
  logic [4:0]  buffer_free = 5'd16;
  logic        record_read;
  logic [31:0] record_read_data = '0;
  logic        record_read_valid = 1'b0;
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
    .sample_overrun        (sample_overrun),
    .detection_dropped     (detection_dropped),
    .record_dropped        (record_dropped),
    .crc_error             (crc_error),
    .header_error          (header_error),
    .packet_ok             (packet_ok),
    .contexts_in_use       (contexts_in_use),
    .fft_busy              (fft_busy),
    .fft_cycles_1024       (fft_cycles_1024),
    .fft_cycles_1024_valid (fft_cycles_1024_valid),
    .record_count          (record_count),
    .buffer_free           (buffer_free),
    .record_read           (record_read),
    .record_read_data      (record_read_data),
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

  // PACKET BUFFER STAND-IN
  logic [31:0] record_words [$];
  int          record_latency = 3;
  int          record_pops = 0;
  int          record_countdown = -1;
  logic [31:0] record_pending_data;
  realtime     last_pop_time = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_read_valid <= 1'b0;
      record_countdown = -1;
    end else begin
      record_read_valid <= 1'b0;
      if (record_countdown == 0) begin
        record_read_valid <= 1'b1;
        record_read_data <= record_pending_data;
      end
      if (record_countdown >= 0) record_countdown--;
      if (record_read) begin
        record_pops++;
        last_pop_time = $realtime;
        record_pending_data = (record_words.size() != 0) ? record_words.pop_front() : 32'd0;
        record_countdown = record_latency;
      end
    end
  end

  // MEMORY TEST STAND-IN
  logic       bench_mbist_busy = 1'b0;
  logic       stub_busy = 1'b0;
  logic [1:0] stub_request_sync = '0;
  int         stub_cycles = 0;
  logic [8:0] stub_result = 9'h000;

  assign mbist_busy = bench_mbist_busy || stub_busy;

  always @(posedge clk or negedge mbist_rst_n) begin
    if (!mbist_rst_n) begin
      stub_request_sync <= '0;
      stub_busy <= 1'b0;
      bist_acknowledge <= 1'b0;
      stub_cycles = 0;
    end else begin
      stub_request_sync <= {stub_request_sync[0], bist_request};
      if (stub_request_sync[1] && !bist_acknowledge) begin
        if (stub_cycles < 3000) begin
          stub_busy <= 1'b1;
          stub_cycles++;
        end else begin
          stub_busy <= 1'b0;
          bist_fail_mask <= stub_result;
          bist_acknowledge <= 1'b1;
        end
      end else if (!stub_request_sync[1]) begin
        stub_busy <= 1'b0;
        bist_acknowledge <= 1'b0;
        stub_cycles = 0;
      end
    end
  end

  // HELPERS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  task automatic pulse(ref logic event_signal, input int count);
    repeat (count) begin
      @(posedge clk);
      #1ns;
      event_signal = 1'b1;
      @(posedge clk);
      #1ns;
      event_signal = 1'b0;
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_reset_status(input logic [31:0] expected, input int limit = 100);
    logic [3:0] status;
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      u_host.read(8'h02, status, data);
      tries++;
    end while (data !== expected && tries < limit);
    check(data === expected, $sformatf("RESET_STATUS %h, expected %h", data, expected));
  endtask

  task automatic apply_pin_reset();
    rst_n = 1'b0;
    #1200ns;
    u_host.clear_expectations();
    rst_n = 1'b1;
    ring_cycles(6);
  endtask

  // TESTS
  task automatic test_reset_values();
    logic [3:0] status;
    logic [31:0] data;
    logic [31:0] first_cycles;
    $display("test: reset values");
    u_host.expect_read(8'h00, 0, 32'h4C57_0410);
    u_host.expect_read(8'h01, 0, 32'h0);
    wait_reset_status(32'h0);
    u_host.expect_read(8'h03, 0, 32'h0);
    u_host.expect_read(8'h04, 0, 32'h0);
    u_host.expect_read(8'h10, 0, 32'h0000_0F0F);
    u_host.expect_read(8'h11, 0, 32'h12);
    u_host.expect_read(8'h12, 0, 32'h0);
    u_host.expect_read(8'h13, 0, 32'h0);
    u_host.expect_read(8'h14, 0, 32'h0);
    u_host.expect_read(8'h15, 0, 32'h0);
    u_host.expect_read(8'h16, 0, 32'd16);
    for (int address = 8'h18; address <= 8'h1E; address++) begin
      u_host.expect_read(8'(address), 0, 32'h0);
    end
    u_host.read(8'h1F, status, first_cycles);
    u_host.read(8'h1F, status, data);
    check(data > first_cycles && data - first_cycles > 100 && data - first_cycles < 10000,
          $sformatf("CYCLE_COUNT %0d then %0d", first_cycles, data));
    u_host.expect_read(8'h20, 0, 32'h0);
    u_host.expect_read(8'h21, 0, 32'h0);
    check(channel_enable == 4'hF && sf_enable == 4'hF && sync_word == 8'h12, "configuration outputs after reset");
  endtask

  task automatic test_bad_requests();
    logic [7:0] bad_addresses [6] = '{8'h05, 8'h0F, 8'h17, 8'h22, 8'h80, 8'hFF};
    logic [3:0] bad_commands [5] = '{4'd0, 4'd3, 4'd4, 4'd7, 4'd5};
    logic [3:0] status;
    logic [31:0] data;
    $display("test: bad address and bad command");
    foreach (bad_addresses[i]) begin
      u_host.transact(4'd1, bad_addresses[i], 32'h1234_5678, status, data);
      check(status == 4'd2 && data == 32'h1234_5678, $sformatf("read %h: status %0d data %h", bad_addresses[i], status, data));
      u_host.transact(4'd2, bad_addresses[i], 32'hCAFE_0001, status, data);
      check(status == 4'd2 && data == 32'hCAFE_0001, $sformatf("write %h: status %0d", bad_addresses[i], status));
    end
    foreach (bad_commands[i]) begin
      u_host.transact(bad_commands[i], 8'h11, 32'h0000_00AB, status, data);
      check(status == 4'd3 && data == 32'h0000_00AB, $sformatf("command %0d: status %0d data %h", bad_commands[i], status, data));
      u_host.transact(bad_commands[i], 8'h05, 32'h0, status, data);
      check(status == 4'd3, $sformatf("command %0d to a bad address: status %0d", bad_commands[i], status));
    end
    u_host.expect_read(8'h11, 0, 32'h12);
    u_host.expect_read(8'h01, 0, 32'h0);
  endtask

  task automatic test_access_types();
    logic [3:0] status;
    logic [31:0] data;
    $display("test: access types");
    u_host.expect_write(8'h10, 32'hFFFF_F5A3, 0);
    u_host.expect_read(8'h10, 0, 32'h0000_0503);
    check(channel_enable == 4'h3 && sf_enable == 4'h5, "channel and SF enables follow CHANNEL_ENABLE");
    u_host.expect_write(8'h11, 32'hFFFF_FFAB, 0);
    u_host.expect_read(8'h11, 0, 32'hAB);
    check(sync_word == 8'hAB, "sync word follows SYNC_WORD");
    u_host.expect_write(8'h12, 32'hFFFF_FFFF, 0);
    u_host.expect_read(8'h12, 0, 32'h3F);
    u_host.expect_write(8'h12, 32'h0, 0);

    // Read-only registers ignore writes
    u_host.expect_write(8'h00, 32'h0, 0);
    u_host.expect_read(8'h00, 0, 32'h4C57_0410);
    u_host.expect_write(8'h02, 32'hFFFF_FFFF, 0);
    wait_reset_status(32'h0);
    u_host.expect_write(8'h04, 32'hFFFF_FFFF, 0);
    u_host.expect_read(8'h04, 0, 32'h0);
    u_host.expect_write(8'h14, 32'hFFFF_FFFF, 0);
    u_host.expect_read(8'h14, 0, 32'h0);
    u_host.expect_write(8'h16, 32'h0, 0);
    u_host.expect_read(8'h16, 0, 32'd16);
    u_host.expect_write(8'h20, 32'hFFFF, 0);
    u_host.expect_read(8'h20, 0, 32'h0);
    u_host.read(8'h1F, status, data);
    u_host.expect_write(8'h1F, 32'h0, 0);
    begin
      logic [31:0] later;
      u_host.read(8'h1F, status, later);
      check(later > data + 200, $sformatf("CYCLE_COUNT %0d then %0d after a write", data, later));
    end

    // Control register is read-write and drives the soft resets
    u_host.expect_write(8'h01, 32'hFFFF_FFFC, 0);
    u_host.expect_read(8'h01, 0, 32'h0);
    u_host.expect_write(8'h11, 32'h12, 0);
    u_host.expect_write(8'h10, 32'hF0F, 0);
  endtask

  task automatic test_counters();
    int count;
    logic [3:0] status;
    logic [31:0] data;
    logic [31:0] cycles;
    $display("test: counters");
    count = $urandom_range(1, 40);
    pulse(sample_overrun, count);
    u_host.expect_read(8'h18, 0, count);
    u_host.expect_write(8'h18, 32'hDEAD_BEEF, 0);
    u_host.expect_read(8'h18, 0, 0);
    count = $urandom_range(1, 40);
    pulse(detection_dropped, count);
    u_host.expect_read(8'h19, 0, count);
    u_host.expect_write(8'h19, 32'h0, 0);
    u_host.expect_read(8'h19, 0, 0);
    count = $urandom_range(1, 40);
    pulse(record_dropped, count);
    u_host.expect_read(8'h1A, 0, count);
    u_host.expect_write(8'h1A, 32'h0, 0);
    u_host.expect_read(8'h1A, 0, 0);
    count = $urandom_range(1, 40);
    pulse(crc_error, count);
    u_host.expect_read(8'h1B, 0, count);
    u_host.expect_write(8'h1B, 32'h0, 0);
    u_host.expect_read(8'h1B, 0, 0);
    count = $urandom_range(1, 40);
    pulse(header_error, count);
    u_host.expect_read(8'h1C, 0, count);
    u_host.expect_write(8'h1C, 32'h0, 0);
    u_host.expect_read(8'h1C, 0, 0);
    count = $urandom_range(1, 40);
    pulse(packet_ok, count);
    u_host.expect_read(8'h21, 0, count);
    u_host.expect_write(8'h21, 32'h0, 0);
    u_host.expect_read(8'h21, 0, 0);

    // Contexts and high-water mark
    @(posedge clk);
    contexts_in_use = 8'd5;
    repeat (3) @(posedge clk);
    contexts_in_use = 8'd9;
    repeat (3) @(posedge clk);
    contexts_in_use = 8'd3;
    u_host.expect_read(8'h1D, 0, 32'h0000_0903);
    u_host.expect_write(8'h1D, 32'h0, 0);
    u_host.expect_read(8'h1D, 0, 32'h0000_0303);
    contexts_in_use = 8'd0;

    // Busy cycles, cycle count and their common clear
    u_host.expect_write(8'h1E, 32'h0, 0);
    @(posedge clk);
    #1ns;
    fft_busy = 1'b1;
    repeat (777) @(posedge clk);
    #1ns;
    fft_busy = 1'b0;
    u_host.expect_read(8'h1E, 0, 777);
    u_host.read(8'h1F, status, cycles);
    check(cycles > 777 && cycles < 777 + 3000, $sformatf("CYCLE_COUNT %0d after the clear", cycles));
    u_host.expect_write(8'h1E, 32'h0, 0);
    u_host.expect_read(8'h1E, 0, 0);
    u_host.read(8'h1F, status, data);
    check(data < cycles, $sformatf("CYCLE_COUNT %0d not cleared with FFT_BUSY_CYCLES", data));

    // Last 1024-point transform
    @(posedge clk);
    #1ns;
    fft_cycles_1024 = 16'd5200;
    fft_cycles_1024_valid = 1'b1;
    @(posedge clk);
    #1ns;
    fft_cycles_1024_valid = 1'b0;
    fft_cycles_1024 = 16'd1;
    u_host.expect_read(8'h20, 0, 5200);
    @(posedge clk);
    #1ns;
    fft_cycles_1024 = 16'd5213;
    fft_cycles_1024_valid = 1'b1;
    @(posedge clk);
    #1ns;
    fft_cycles_1024_valid = 1'b0;
    u_host.expect_read(8'h20, 0, 5213);
  endtask

  task automatic test_interrupt();
    $display("test: interrupt");
    u_host.expect_write(8'h12, 32'h0, 0);
    u_host.expect_write(8'h13, 32'h3F, 0);
    pulse(crc_error, 1);
    pulse(sample_overrun, 1);
    u_host.expect_read(8'h13, 0, 32'h12);
    ring_cycles(4);
    check(irq == 1'b0, "irq with a zero mask");
    u_host.expect_write(8'h12, 32'h10, 0);
    ring_cycles(4);
    check(irq == 1'b1, "irq with CRC error unmasked");
    u_host.expect_write(8'h13, 32'h10, 0);
    ring_cycles(4);
    check(irq == 1'b0, "irq after clearing the CRC error bit");
    u_host.expect_read(8'h13, 0, 32'h02);
    u_host.expect_write(8'h13, 32'h3F, 0);
    u_host.expect_read(8'h13, 0, 32'h00);

    // Record ready on a count that becomes nonzero or grows
    u_host.expect_write(8'h12, 32'h01, 0);
    record_count = 5'd1;
    ring_cycles(4);
    check(irq == 1'b1, "irq on the first record");
    u_host.expect_write(8'h13, 32'h01, 0);
    ring_cycles(4);
    check(irq == 1'b0, "irq cleared");
    record_count = 5'd2;
    ring_cycles(4);
    check(irq == 1'b1, "irq on a second record");
    u_host.expect_write(8'h13, 32'h01, 0);
    record_count = 5'd1;
    ring_cycles(4);
    check(irq == 1'b0, "no irq when the count falls");
    record_count = 5'd0;
    u_host.expect_read(8'h13, 0, 32'h00);

    // Every event source
    u_host.expect_write(8'h12, 32'h3F, 0);
    pulse(detection_dropped, 1);
    pulse(record_dropped, 1);
    pulse(header_error, 1);
    u_host.expect_read(8'h13, 0, 32'h2C);
    check(irq == 1'b1, "irq with three events");
    u_host.expect_write(8'h13, 32'h3F, 0);
    u_host.expect_write(8'h12, 32'h00, 0);
    ring_cycles(4);
    check(irq == 1'b0, "irq after clearing everything");
  endtask

  task automatic test_records();
    int latencies [4] = '{0, 1, 7, 40};
    logic [31:0] words [$];
    $display("test: record data");
    foreach (latencies[l]) begin
      record_latency = latencies[l];
      words.delete();
      for (int i = 0; i < 6; i++) begin
        words.push_back($urandom());
        record_words.push_back(words[i]);
      end
      record_count = 5'd1;
      buffer_free = 5'd13;
      u_host.expect_read(8'h14, 0, 1);
      u_host.expect_read(8'h16, 0, 13);
      for (int i = 0; i < 6; i++) begin
        u_host.expect_read(8'h15, 0, words[i]);
      end
      record_count = 5'd0;
      buffer_free = 5'd16;
      u_host.expect_read(8'h15, 0, 32'h0);
    end
    record_latency = 3;
    u_host.expect_write(8'h13, 32'h3F, 0);
  endtask

  task automatic test_forwarding();
    logic [3:0] nibbles [$];
    longint last_cycle;
    int pops_before;
    $display("test: forwarding");
    pops_before = record_pops;

    // Hop count ends and every command
    for (int hop = 1; hop <= 15; hop++) begin
      u_host.send_frame(4'(hop), 4'($urandom_range(0, 7)), 8'($urandom()), $urandom(), last_cycle);
    end
    u_host.send_frame(4'd15, 4'd1, 8'h10, 32'h0, last_cycle);
    u_host.send_frame(4'd1, 4'd2, 8'h11, 32'h0, last_cycle);

    // Responses pass unchanged, hop 0 included
    for (int i = 0; i < 12; i++) begin
      u_host.send_frame(4'($urandom_range(0, 15)), 4'($urandom_range(8, 15)), 8'($urandom()), $urandom(), last_cycle);
    end
    u_host.send_frame(4'd0, 4'd8, 8'h15, 32'h1, last_cycle);

    // Cut frames are forwarded cut and never answered
    for (int length = 1; length <= 11; length++) begin
      for (int kind = 0; kind < 3; kind++) begin
        u_host.make_frame(kind == 0 ? 4'd0 : 4'($urandom_range(1, 15)), kind == 2 ? 4'd9 : 4'd1, 8'h11, $urandom(), nibbles);
        while (nibbles.size() > length) void'(nibbles.pop_back());
        u_host.send_nibbles(nibbles, last_cycle);
      end
    end

    // Overlong requests are not answered
    u_host.make_frame(4'd0, 4'd1, 8'h15, 32'h0, nibbles);
    nibbles.push_back(4'd3);
    u_host.send_nibbles(nibbles, last_cycle);
    u_host.make_frame(4'd3, 4'd2, 8'h11, 32'h0, nibbles);
    nibbles.push_back(4'd3);
    nibbles.push_back(4'd5);
    u_host.send_nibbles(nibbles, last_cycle);

    // Random traffic
    for (int i = 0; i < 300; i++) begin
      int length;
      length = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 14) : 12;
      u_host.make_frame(4'($urandom_range(1, 15)), 4'($urandom()), 8'($urandom()), $urandom(), nibbles);
      while (nibbles.size() > length) void'(nibbles.pop_back());
      while (nibbles.size() < length) nibbles.push_back(4'($urandom()));
      u_host.send_nibbles(nibbles, last_cycle);
      if ($urandom_range(0, 3) == 0) u_host.idle($urandom_range(1, 5));
    end

    // A frame that meets the node's own response, or would follow it without
    // an idle cycle, is dropped whole; one that comes later is forwarded.
    u_host.idle(5);
    for (int offset = 0; offset < 14; offset++) begin
      logic [3:0] status;
      logic [31:0] data;
      longint request_end;
      longint dropped_end;
      fork
        begin
          u_host.send_frame(4'd0, 4'd1, 8'h11, 32'h0, request_end);
          u_host.receive(request_end, 8'h11, status, data);
          check(status == 4'd0 && data == 32'h12, $sformatf("response damaged by a frame arriving %0d cycles into it", offset));
        end
        begin
          wait (ring_in_frame);
          wait (!ring_in_frame);
          wait (ring_out_frame);
          repeat (offset) @(posedge ring_clk);
          u_host.send_frame(4'd3, 4'd9, 8'h11, 32'h0, dropped_end, offset > 9);
        end
      join
      u_host.idle(20);
    end

    u_host.idle(70);
    check(u_host.pending_expectations() == 0, "forwarded nibbles missing");
    check(u_host.responses.size() == 0, $sformatf("%0d unexpected frames from the node", u_host.responses.size()));
    check(record_pops == pops_before, "a forwarded or cut frame reached the core");
    u_host.responses.delete();
    u_host.expect_read(8'h11, 0, 32'h12);
  endtask

  task automatic test_core_soft_reset();
    logic [3:0] status;
    logic [31:0] data;
    int pops_before;
    int tries;
    $display("test: core soft reset");
    u_host.expect_write(8'h11, 32'h55, 0);
    u_host.expect_write(8'h12, 32'h3F, 0);
    pulse(crc_error, 3);
    u_host.expect_write(8'h01, 32'h1, 0);
    wait_reset_status(32'h1);
    check(core_rst_n == 1'b0 && sample_rst_n == 1'b1, "core domain alone in reset");
    check(fifo_read_clear && fifo_write_clear, "both FIFO sides cleared by a core reset");
    check(irq == 1'b0, "irq low while the core is in reset");
    pops_before = record_pops;
    record_words.push_back(32'hAAAA_0001);
    u_host.expect_read(8'h11, 1, 32'h0);
    u_host.expect_write(8'h11, 32'h77, 1);
    u_host.expect_read(8'h15, 1, 32'h0);
    u_host.expect_read(8'h00, 0, 32'h4C57_0410);
    check(record_pops == pops_before, "record popped while the core is in reset");

    // The first access after the release sees the reset values
    u_host.expect_write(8'h01, 32'h0, 0);
    tries = 0;
    do begin
      u_host.read(8'h11, status, data);
      tries++;
    end while (status == 4'd1 && tries < 50);
    check(status == 4'd0 && data == 32'h12, $sformatf("first access after core reset: status %0d data %h", status, data));
    u_host.expect_read(8'h1B, 0, 0);
    u_host.expect_read(8'h12, 0, 0);
    u_host.expect_read(8'h15, 0, 32'hAAAA_0001);
    wait_reset_status(32'h0);
  endtask

  task automatic test_sample_soft_reset();
    $display("test: sample soft reset");
    u_host.expect_write(8'h11, 32'h66, 0);
    u_host.expect_write(8'h01, 32'h2, 0);
    wait_reset_status(32'h2);
    check(core_rst_n == 1'b1 && sample_rst_n == 1'b0, "sample domain alone in reset");
    check(fifo_read_clear && fifo_write_clear, "both FIFO sides cleared by a sample reset");
    u_host.expect_read(8'h11, 0, 32'h66);
    u_host.expect_write(8'h01, 32'h0, 0);
    wait_reset_status(32'h0);
    check(!fifo_read_clear && !fifo_write_clear, "FIFO released after the sample reset");
    u_host.expect_read(8'h11, 0, 32'h66);

    // With the sample clock stopped the sample domain cannot enter reset
    smp_clk_running = 0;
    u_host.expect_write(8'h01, 32'h2, 0);
    ring_cycles(20);
    u_host.expect_read(8'h02, 0, 32'h0);
    check(fifo_read_clear, "FIFO read side cleared with the sample clock stopped");
    smp_clk_running = 1;
    wait_reset_status(32'h2);
    u_host.expect_write(8'h01, 32'h0, 0);
    wait_reset_status(32'h0);
    u_host.expect_write(8'h11, 32'h12, 0);
  endtask

  // Puts the core into reset at a given delay after the request's last
  // nibble, for a given time, and checks the answer and that nothing runs late.
  task automatic abort_at(input logic [3:0] command, input logic [7:0] address, input realtime delay,
                          input realtime length, output logic [3:0] status, output logic [31:0] data);
    longint last_cycle;
    realtime release_time;
    int pops_before;
    pops_before = record_pops;
    fork
      begin
        u_host.send_frame(4'd0, command, address, 32'h0000_00C3, last_cycle);
        u_host.receive(last_cycle, address, status, data);
      end
      begin
        wait (ring_in_frame);
        wait (!ring_in_frame);
        #(delay);
        bench_mbist_busy = 1'b1;
        #(length);
        bench_mbist_busy = 1'b0;
        wait (core_rst_n);
        release_time = $realtime;
      end
    join
    ring_cycles(10);
    check(status == 4'd0 || status == 4'd1, $sformatf("status %0d for a request met by a core reset", status));
    if (record_pops != pops_before) begin
      check(last_pop_time < release_time, "record popped after the core left reset");
    end
    check(record_pops - pops_before <= 1, "request executed twice");
  endtask

  task automatic test_abort();
    logic [3:0] status;
    logic [31:0] data;
    int ok_count;
    int abort_count;
    $display("test: reset during a handshake");

    // Long record latency, reset in mid-handshake
    record_latency = 3000;
    record_words.push_back(32'h1111_1111);
    record_words.push_back(32'h2222_2222);
    abort_at(4'd1, 8'h15, 600ns, 3us, status, data);
    check(status == 4'd1, $sformatf("aborted record read: status %0d", status));
    check(record_pops > 0, "record read never started");
    record_latency = 3;
    wait_reset_status(32'h0);
    u_host.expect_read(8'h15, 0, 32'h2222_2222);

    // Reset at every phase of the handshake
    ok_count = 0;
    abort_count = 0;
    for (int step = 0; step < 70; step++) begin
      realtime delay;
      delay = step * 11.3ns;
      if (step % 2 == 0) begin
        abort_at(4'd2, 8'h11, delay, 1us, status, data);
        wait_reset_status(32'h0);
        u_host.expect_read(8'h11, 0, 32'h12);
      end else begin
        record_words.delete();
        record_words.push_back(32'h3333_0000 + step);
        record_words.push_back(32'h4444_0000 + step);
        abort_at(4'd1, 8'h15, delay, 1us, status, data);
        if (status == 4'd0) check(data == 32'h3333_0000 + step, $sformatf("record word %h", data));
        wait_reset_status(32'h0);
      end
      if (status == 4'd0) ok_count++;
      else abort_count++;
    end
    $display("  reset sweep: %0d completed, %0d aborted", ok_count, abort_count);
    check(ok_count > 0 && abort_count > 0, "reset sweep did not cover both outcomes");

    // A core reset too short for the ring side to see
    ok_count = 0;
    abort_count = 0;
    for (int step = 0; step < 30; step++) begin
      abort_at(4'd2, 8'h11, step * 7.1ns, 9ns, status, data);
      if (status == 4'd0) ok_count++;
      else abort_count++;
      ring_cycles(5);
      u_host.expect_write(8'h11, 32'h12, 0);
    end
    $display("  short resets: %0d completed, %0d aborted", ok_count, abort_count);
    record_words.delete();
  endtask

  task automatic test_bist_status();
    $display("test: BIST control path");
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.expect_read(8'h04, 0, 32'h8);
    u_host.expect_write(8'h01, 32'h1, 0);
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.expect_read(8'h04, 0, 32'h8);
    u_host.expect_write(8'h01, 32'h3, 0);
    u_host.expect_write(8'h03, 32'h0, 0);
    u_host.expect_read(8'h04, 0, 32'h8);
    stub_result = 9'h104;
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.expect_read(8'h04, 0, 32'h1);
    wait_reset_status(32'h7);
    u_host.expect_write(8'h03, 32'h1, 0);
    u_host.expect_read(8'h04, 0, 32'h9);
    u_host.expect_write(8'h01, 32'h0, 0);
    check(core_rst_n == 1'b0, "core held in reset while the memory test runs");
    wait_reset_status(32'h0, 400);
    u_host.expect_read(8'h04, 0, {19'd0, 9'h104, 1'b1, 1'b1, 1'b1, 1'b0});
    u_host.expect_write(8'h01, 32'h3, 0);
    stub_result = 9'h000;
    u_host.expect_write(8'h03, 32'h1, 0);
    wait_reset_status(32'h3, 400);
    u_host.expect_read(8'h04, 0, 32'h2);
    u_host.expect_write(8'h01, 32'h0, 0);
    wait_reset_status(32'h0);
  endtask

  task automatic test_pin_reset_in_traffic();
    longint last_cycle;
    logic [3:0] nibbles [$];
    $display("test: pin reset in mid-traffic");
    u_host.expect_write(8'h11, 32'h99, 0);
    u_host.expect_write(8'h01, 32'h3, 0);
    fork
      u_host.send_frame(4'd4, 4'd1, 8'h11, 32'h0, last_cycle);
      begin
        ring_cycles(6);
        #13ns;
        u_host.mute = 1;
        rst_n = 1'b0;
        #1us;
        rst_n = 1'b1;
      end
    join
    u_host.idle(4);
    check(ring_out_frame == 1'b0, "ring output idle after the pin reset");
    u_host.clear_expectations();
    u_host.mute = 0;

    // A frame that spans the release is ignored
    u_host.make_frame(4'd0, 4'd1, 8'h11, 32'h0, nibbles);
    rst_n = 1'b0;
    #1us;
    fork
      u_host.send_nibbles(nibbles, last_cycle);
      begin
        ring_cycles(3);
        rst_n = 1'b1;
      end
    join
    u_host.idle(80);
    check(u_host.responses.size() == 0, "answer to a frame that began in reset");
    u_host.clear_expectations();
    u_host.expect_read(8'h01, 0, 32'h0);
    u_host.expect_read(8'h11, 0, 32'h12);
    wait_reset_status(32'h0);
  endtask

  // SEQUENCE
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      force u_ring_interface.next_is_response = 1'b0;
    end
    // The synchronized resets rise once and fall again, so that registers behind
    // a closed clock gate see their edge.
    #500ns;
    rst_n = 1'b1;
    #1us;
    rst_n = 1'b0;
    #500ns;
    rst_n = 1'b1;
    u_host.mute = 0;
    ring_cycles(6);
    test_reset_values();
    test_bad_requests();
    test_access_types();
    test_counters();
    test_interrupt();
    test_records();
    test_forwarding();
    test_core_soft_reset();
    test_sample_soft_reset();
    test_abort();
    test_bist_status();
    test_pin_reset_in_traffic();
    u_host.idle(20);
    errors += u_host.errors;
    $display("response latency %0d to %0d ring cycles", u_host.latency_low, u_host.latency_high);
    if (u_host.responses.size() != 0) begin
      $display("ERROR: %0d unclaimed responses", u_host.responses.size());
      errors++;
    end
    $display("forwarded nibbles checked: %0d", u_host.forwarded_nibbles);
    if (errors == 0) begin
      $display("PASS ring_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL ring_tb: %0d errors", errors);
    end
  end

  initial begin
    #40ms;
    $fatal(1, "FAIL ring_tb: timeout");
  end

endmodule
