// Register file against a cycle model, with random events, accesses and resets.
module register_file_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // The reset falls just after the start, so that registers behind a closed clock gate see its edge.
  initial #1ps rst_n = 1'b0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forever #4.237ns clk = ~clk;
  end

  // DEVICE
  logic        core_request = 1'b0;
  logic        core_write = 1'b0;
  logic [7:0]  core_address = '0;
  logic [31:0] core_write_data = '0;
  logic        core_acknowledge;
  logic        core_aborted;
  logic [31:0] core_read_data;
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
  logic        irq;

  register_file u_dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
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
    .irq                   (irq)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  // STIMULUS
  int event_percent = 10;
  bit stimulus_on = 0;

  always @(posedge clk) begin
    #1ns;
    if (stimulus_on) begin
      sample_overrun = ($urandom_range(0, 99) < event_percent);
      detection_dropped = ($urandom_range(0, 99) < event_percent);
      record_dropped = ($urandom_range(0, 99) < event_percent);
      crc_error = ($urandom_range(0, 99) < event_percent);
      header_error = ($urandom_range(0, 99) < event_percent);
      packet_ok = ($urandom_range(0, 99) < event_percent);
      fft_busy = ($urandom_range(0, 99) < 60);
      fft_cycles_1024_valid = ($urandom_range(0, 99) < 2);
      fft_cycles_1024 = $urandom();
      if ($urandom_range(0, 99) < 5) contexts_in_use = $urandom_range(0, 24);
      if ($urandom_range(0, 99) < 3) record_count = $urandom_range(0, 16);
      if ($urandom_range(0, 99) < 3) buffer_free = $urandom_range(0, 16);
    end else begin
      {sample_overrun, detection_dropped, record_dropped, crc_error, header_error, packet_ok} = '0;
      fft_busy = 1'b0;
      fft_cycles_1024_valid = 1'b0;
    end
  end

  // PACKET BUFFER STAND-IN
  int record_latency = 2;
  int record_countdown = -1;
  int record_pops = 0;
  logic [31:0] record_next = 32'h5000_0000;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_countdown = -1;
      record_read_valid <= 1'b0;
    end else begin
      record_read_valid <= 1'b0;
      if (record_countdown == 0) begin
        record_read_valid <= 1'b1;
        record_read_data <= record_next;
        record_next++;
      end
      if (record_countdown >= 0) record_countdown--;
      if (record_read) begin
        record_pops++;
        record_countdown = record_latency;
      end
    end
  end

  // CYCLE MODEL
  // Updated at every edge from the values the device sees at that edge; the
  // access strobes are taken from the device so that reads can be compared.
  logic [3:0]  model_channel_enable;
  logic [3:0]  model_sf_enable;
  logic [7:0]  model_sync_word;
  logic [5:0]  model_irq_mask;
  logic [5:0]  model_irq_status;
  logic [4:0]  model_previous_count;
  logic        model_irq;
  logic [31:0] model_counter [8];
  logic [7:0]  model_high_water;
  logic [15:0] model_fft_cycles;
  logic [31:0] model_read_data;
  int          writes_done = 0;

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      8'h10: return {20'd0, model_sf_enable, 4'd0, model_channel_enable};
      8'h11: return {24'd0, model_sync_word};
      8'h12: return {26'd0, model_irq_mask};
      8'h13: return {26'd0, model_irq_status};
      8'h14: return {27'd0, record_count};
      8'h16: return {27'd0, buffer_free};
      8'h18: return model_counter[0];
      8'h19: return model_counter[1];
      8'h1A: return model_counter[2];
      8'h1B: return model_counter[3];
      8'h1C: return model_counter[4];
      8'h1D: return {16'd0, model_high_water, contexts_in_use};
      8'h1E: return model_counter[6];
      8'h1F: return model_counter[7];
      8'h20: return {16'd0, model_fft_cycles};
      8'h21: return model_counter[5];
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_channel_enable = 4'hF;
      model_sf_enable = 4'hF;
      model_sync_word = 8'h12;
      model_irq_mask = '0;
      model_irq_status = '0;
      model_previous_count = '0;
      model_irq = 1'b0;
      foreach (model_counter[i]) model_counter[i] = '0;
      model_high_water = '0;
      model_fft_cycles = '0;
    end else begin
      logic [5:0] events;
      logic [5:0] clear_bits;
      logic       write;
      logic [7:0] address;
      logic [31:0] data;
      logic [7:0] increments;
      logic [7:0] clears;
      write = u_dut.write_strobe;
      address = core_address;
      data = core_write_data;
      if (u_dut.access_start) begin
        model_read_data = model_read(address);
      end
      if (write) writes_done++;
      events = {header_error, crc_error, record_dropped, detection_dropped, sample_overrun, record_count > model_previous_count};
      clear_bits = (write && address == 8'h13) ? data[5:0] : 6'd0;
      model_irq = |(model_irq_status & model_irq_mask);
      model_irq_status = (model_irq_status & ~clear_bits) | events;
      model_previous_count = record_count;
      increments = {1'b1, fft_busy, packet_ok, header_error, crc_error, record_dropped, detection_dropped, sample_overrun};
      clears = {write && address == 8'h1E, write && address == 8'h1E, write && address == 8'h21, write && address == 8'h1C,
                write && address == 8'h1B, write && address == 8'h1A, write && address == 8'h19, write && address == 8'h18};
      for (int i = 0; i < 8; i++) begin
        if (clears[i]) model_counter[i] = 32'(increments[i]);
        else if (increments[i]) model_counter[i]++;
      end
      if (write && address == 8'h1D) model_high_water = '0;
      else if (contexts_in_use > model_high_water) model_high_water = contexts_in_use;
      if (fft_cycles_1024_valid) model_fft_cycles = fft_cycles_1024;
      if (write && address == 8'h10) begin
        model_channel_enable = data[3:0];
        model_sf_enable = data[11:8];
      end
      if (write && address == 8'h11) model_sync_word = data[7:0];
      if (write && address == 8'h12) model_irq_mask = data[5:0];
    end
  end

  // Outputs follow the model one edge later
  always @(negedge clk) begin
    if (rst_n) begin
      check(irq == model_irq, $sformatf("irq %b, model %b", irq, model_irq));
      check(channel_enable == model_channel_enable && sf_enable == model_sf_enable && sync_word == model_sync_word,
            "configuration outputs differ from the model");
    end
  end

  // RING SIDE OF THE HANDSHAKE
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic aborted, output bit answered);
    int waited;
    #($urandom_range(0, 20000) * 1ps);
    core_write = write;
    core_address = address;
    core_write_data = data;
    #($urandom_range(30, 100) * 1ns);
    core_request = 1'b1;
    waited = 0;
    while (!core_acknowledge && waited < 2000) begin
      #($urandom_range(1, 50) * 1ns);
      waited++;
    end
    answered = core_acknowledge;
    read_data = core_read_data;
    aborted = core_aborted;
    #($urandom_range(1, 60) * 1ns);
    core_request = 1'b0;
    waited = 0;
    while (core_acknowledge && waited < 2000) begin
      #($urandom_range(1, 50) * 1ns);
      waited++;
    end
    check(!core_acknowledge, "acknowledge stays high after the request fell");
  endtask

  task automatic checked_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic aborted;
    bit answered;
    access(write, address, data, read_data, aborted, answered);
    check(answered && !aborted, $sformatf("access to %h not answered", address));
    if (!write && address != 8'h15) begin
      check(read_data == model_read_data, $sformatf("read %h gave %h, model %h", address, read_data, model_read_data));
    end
  endtask

  // TESTS
  logic [7:0] addresses [] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h18, 8'h19, 8'h1A, 8'h1B,
                               8'h1C, 8'h1D, 8'h1E, 8'h1F, 8'h20, 8'h21};

  task automatic test_random_traffic(input int count);
    $display("test: random traffic");
    stimulus_on = 1;
    for (int i = 0; i < count; i++) begin
      logic [7:0] address;
      address = addresses[$urandom_range(0, addresses.size() - 1)];
      checked_access($urandom_range(0, 2) == 0, address, $urandom());
    end
    stimulus_on = 0;
  endtask

  task automatic test_records();
    logic [31:0] read_data;
    logic aborted;
    bit answered;
    logic [31:0] expected;
    int pops;
    $display("test: record pops");
    for (int latency = 0; latency < 12; latency++) begin
      record_latency = latency;
      expected = record_next;
      pops = record_pops;
      access(1'b0, 8'h15, 32'h0, read_data, aborted, answered);
      check(answered && read_data == expected, $sformatf("record word %h, expected %h at latency %0d", read_data, expected, latency));
      check(record_pops == pops + 1, "one pop per read");
    end
    pops = record_pops;
    access(1'b1, 8'h15, 32'h0, read_data, aborted, answered);
    check(record_pops == pops, "a write to RECORD_DATA popped a word");
    record_latency = 2;
  endtask

  // A request that is high when the core leaves reset is answered as
  // aborted and never executed, whatever the phase of the release.
  task automatic test_stale_requests();
    logic [31:0] read_data;
    logic aborted;
    bit answered;
    int executed;
    int refused;
    realtime release_time;
    realtime request_time;
    $display("test: requests across a reset");
    executed = 0;
    refused = 0;
    for (int step = 0; step < 40; step++) begin
      int pops;
      int writes;
      logic [7:0] expected_sync;
      pops = record_pops;
      writes = writes_done;
      checked_access(1'b1, 8'h11, 32'h12);
      expected_sync = 8'h12;
      fork
        begin
          #($urandom_range(0, 30) * 1ns);
          rst_n = 1'b0;
          #($urandom_range(5, 60) * 1ns);
          rst_n = 1'b1;
          release_time = $realtime;
        end
        begin
          core_write = (step % 2 == 0);
          core_address = (step % 2 == 0) ? 8'h11 : 8'h15;
          core_write_data = 32'h77;
          #($urandom_range(0, 130) * 1ns);
          core_request = 1'b1;
          request_time = $realtime;
        end
      join
      writes = writes_done;
      pops = record_pops;
      begin
        int waited;
        waited = 0;
        while (!core_acknowledge && waited < 200) begin
          @(posedge clk);
          waited++;
        end
      end
      answered = core_acknowledge;
      aborted = core_aborted;
      check(answered, "request across a reset left unanswered");
      if (request_time <= release_time) begin
        check(aborted, "request raised before the release was executed");
      end else if (request_time > release_time + 30ns) begin
        check(!aborted, "request raised after the release was aborted");
      end
      if (aborted) begin
        refused++;
        check(writes_done == writes && record_pops == pops, "aborted request executed");
        check(sync_word == 8'h12, "aborted write reached SYNC_WORD");
      end else begin
        executed++;
      end
      #($urandom_range(1, 60) * 1ns);
      core_request = 1'b0;
      wait (!core_acknowledge);
      repeat (3) @(posedge clk);
      checked_access(1'b0, 8'h11, 32'h0);
    end
    $display("  %0d executed, %0d aborted", executed, refused);
    check(refused > 0, "no request was met by the reset");
  endtask

  // First access right after the reset ends
  task automatic test_access_after_reset();
    $display("test: access right after reset");
    for (int step = 0; step < 10; step++) begin
      rst_n = 1'b0;
      #50ns;
      core_write = 1'b0;
      core_address = 8'h10;
      rst_n = 1'b1;
      #(step * 2ns);
      checked_access(1'b0, 8'h10, 32'h0);
      check(model_read_data == 32'hF0F, "CHANNEL_ENABLE reset value");
    end
  endtask

  // SEQUENCE
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      force u_dut.u_crc_errors.increment = 1'b0;
    end
    #100ns;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    test_random_traffic(1500);
    test_records();
    test_stale_requests();
    test_access_after_reset();
    event_percent = 60;
    test_random_traffic(500);
    if (errors == 0) begin
      $display("PASS register_file_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL register_file_tb: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL register_file_tb: timeout");
  end

endmodule
