// Sample capture, FIFO and ring under random byte traffic, channel enables and resets of either side.
module tb_sample_path;

  // CLOCKS
  realtime smp_period = 62.5;
  realtime clk_period = 8.474;
  logic    smp_clk = 1'b0;
  logic    clk = 1'b0;

  initial begin
    void'($value$plusargs("smp_period=%f", smp_period));
    #($urandom_range(1000) * 0.01);
    forever #(smp_period / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    #($urandom_range(1000) * 0.013);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // DUT
  logic             smp_rst_n = 1'b0;
  logic             write_clear = 1'b0;
  logic             rst_n = 1'b0;
  logic             read_clear = 1'b0;
  logic [7:0]       smp_data = '0;
  logic             smp_valid = 1'b0;
  logic [1:0]       smp_chan = '0;
  logic             smp_first = 1'b0;
  logic [3:0]       channel_enable = 4'hF;
  logic             write_valid;
  logic [17:0]      write_data;
  logic             fifo_valid;
  logic [17:0]      fifo_data;
  logic             fifo_pop;
  logic             overflow;
  logic [3:0][31:0] ring_written;
  logic [3:0][31:0] sample_count_next;
  logic             ring_read_grant;
  logic [63:0]      ring_read_data;
  logic             ring_read_valid;
  logic [3:0]       ram_mem_enable;
  logic [3:0]       ram_write_enable;
  logic [3:0]       ram_read_enable;
  logic [3:0][8:0]  ram_address;
  logic [3:0][63:0] ram_write_data;
  logic [3:0][63:0] ram_read_data;
  logic             snapshot = 1'b0;
  logic [63:0]      memory_copy [4][512];

  sample_capture u_sample_capture (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_chan    (smp_chan),
    .smp_first   (smp_first),
    .write_valid (write_valid),
    .write_data  (write_data)
  );

  sample_fifo u_sample_fifo (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .write_clear (write_clear),
    .write_valid (write_valid),
    .write_data  (write_data),
    .clk         (clk),
    .rst_n       (rst_n),
    .read_clear  (read_clear),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_pop    (fifo_pop),
    .overflow    (overflow)
  );

  sample_ring u_sample_ring (
    .clk               (clk),
    .rst_n             (rst_n),
    .channel_enable    (channel_enable),
    .read_valid        (fifo_valid),
    .read_data         (fifo_data),
    .read_pop          (fifo_pop),
    .ring_written      (ring_written),
    .sample_count_next (sample_count_next),
    .ring_read_request (1'b0),
    .ring_read_channel (2'd0),
    .ring_read_address (9'd0),
    .ring_read_grant   (ring_read_grant),
    .ring_read_data    (ring_read_data),
    .ring_read_valid   (ring_read_valid),
    .ram_mem_enable    (ram_mem_enable),
    .ram_write_enable  (ram_write_enable),
    .ram_read_enable   (ram_read_enable),
    .ram_address       (ram_address),
    .ram_write_data    (ram_write_data),
    .ram_read_data     (ram_read_data)
  );

  for (genvar c = 0; c < 4; c++) begin : g_ram
    sram_512x64 u_sample_ram (
      .clk               (clk),
      .mem_enable        (ram_mem_enable[c]),
      .write_enable      (ram_write_enable[c]),
      .read_enable       (ram_read_enable[c]),
      .address           (ram_address[c]),
      .write_data        (ram_write_data[c]),
      .read_data         (ram_read_data[c]),
      .bist_enable       (1'b0),
      .bist_mem_enable   (1'b0),
      .bist_write_enable (1'b0),
      .bist_read_enable  (1'b0),
      .bist_address      (9'd0),
      .bist_write_data   (64'd0)
    );

    always @(posedge clk) begin
      if (snapshot) begin
        for (int a = 0; a < 512; a++) begin
          memory_copy[c][a] = u_sample_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
        end
      end
    end
  end

  // RESET EVENTS
  // A sample whose Q byte lies inside an event's window may be lost; any
  // other sample of an enabled channel must reach the ring in order.
  typedef struct {
    realtime assert_time;
    realtime release_time;
    bit      clock_side;
  } reset_event_t;

  reset_event_t events[$];
  realtime      flight_time;
  realtime      enable_changed [4][$];
  int           errors;

  bit overflow_mode;

  function automatic bit lossable(realtime q_time);
    if (overflow_mode) begin
      return 1'b1;
    end
    foreach (events[i]) begin
      realtime release_time = events[i].release_time;
      if (q_time + flight_time < events[i].assert_time) begin
        continue;
      end
      if (!events[i].clock_side && q_time <= release_time) begin
        return 1'b1;
      end
      if (events[i].clock_side && q_time + smp_period <= release_time + 2.0 * clk_period) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit enable_uncertain(int channel, realtime q_time);
    foreach (enable_changed[channel][i]) begin
      if (enable_changed[channel][i] >= q_time && enable_changed[channel][i] <= q_time + flight_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // EXPECTED SAMPLES
  typedef struct {
    logic [15:0] value;
    realtime     q_time;
    bit          enabled;
    bit          forced;
  } expected_t;

  expected_t expected [4][$];
  int        sent;
  int        delivered;
  int        skipped;
  int        partial_lost;
  int        disabled_dropped;
  int        forced_sent;
  int        forced_delivered;
  int        corrupt_at = -1;

  // BYTE DRIVER
  // The driver keeps its own copy of the pending I bytes, cleared by the
  // sample domain reset like the capture unit's. Every Q byte of a channel
  // carries the next sequence number, so that no two samples close together
  // are equal and a lost one cannot be mistaken for its neighbour.
  bit          model_pending [4];
  logic [7:0]  model_i [4];
  logic [7:0]  sequence_number [4];
  bit          traffic_on = 1'b1;
  int          forced_pair = -1;
  int          byte_percent = 80;
  bit          forced_q;

  always @(posedge smp_clk) begin
    if (smp_rst_n !== 1'b1) begin
      model_pending = '{default: 1'b0};
    end else if (smp_valid) begin
      if (smp_first) begin
        model_pending[smp_chan] = 1'b1;
        model_i[smp_chan] = smp_data;
      end else begin
        if (model_pending[smp_chan]) begin
          expected_t entry;
          entry.value = {model_i[smp_chan], smp_data};
          entry.q_time = $realtime;
          entry.enabled = channel_enable[smp_chan];
          entry.forced = forced_q;
          if (sent == corrupt_at) begin
            entry.value[0] = !entry.value[0];
          end
          expected[smp_chan].push_back(entry);
          forced_sent += int'(forced_q && entry.enabled);
          sent++;
        end
        model_pending[smp_chan] = 1'b0;
      end
    end

    #1;
    smp_valid <= 1'b0;
    forced_q = 1'b0;
    if (forced_pair >= 0) begin
      smp_valid <= 1'b1;
      smp_chan <= 2'(forced_pair);
      if (model_pending[forced_pair] && smp_first && smp_chan == 2'(forced_pair) && smp_valid) begin
        smp_first <= 1'b0;
        smp_data <= sequence_number[forced_pair];
        sequence_number[forced_pair]++;
        forced_pair = -1;
        forced_q = 1'b1;
      end else begin
        smp_first <= 1'b1;
        smp_data <= 8'($urandom);
      end
    end else if (traffic_on && $urandom_range(99) < byte_percent) begin
      int channel;
      int choice;
      channel = $urandom_range(3);
      choice = $urandom_range(99);
      smp_valid <= 1'b1;
      smp_chan <= 2'(channel);
      if (choice < 45 && model_pending[channel]) begin
        smp_first <= 1'b0;
        smp_data <= sequence_number[channel];
        sequence_number[channel]++;
      end else if (choice < 48) begin
        smp_first <= 1'b0;
        smp_data <= sequence_number[channel];
        sequence_number[channel]++;
      end else begin
        smp_first <= 1'b1;
        smp_data <= 8'($urandom);
      end
    end
  end

  // RING MONITOR
  int          words_written [4];
  logic [63:0] shadow [4][512];
  bit          shadow_valid [4][512];
  int          overflow_pulses;

  function automatic void match_sample(int channel, logic [15:0] value);
    while (expected[channel].size() > 0) begin
      expected_t entry;
      entry = expected[channel].pop_front();
      if (!entry.enabled && !enable_uncertain(channel, entry.q_time)) begin
        disabled_dropped++;
        continue;
      end
      if (entry.value == value) begin
        delivered++;
        forced_delivered += int'(entry.forced);
        return;
      end
      if (lossable(entry.q_time) || enable_uncertain(channel, entry.q_time)) begin
        if (verbose && entry.forced) begin
          $display("%t forced sample %h of %t skipped", $realtime, entry.value, entry.q_time);
        end
        skipped++;
        continue;
      end
      if (errors < 20) begin
        $display("ERROR: %t channel %0d sample %h sent at %t lost, ring has %h", $realtime, channel,
                 entry.value, entry.q_time, value);
      end
      errors++;
    end
    $display("ERROR: %t channel %0d sample %h in the ring was never sent", $realtime, channel, value);
    errors++;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (overflow) begin
        overflow_pulses++;
      end
      for (int c = 0; c < 4; c++) begin
        if (ring_written[c] !== 32'(words_written[c] * 4)) begin
          $display("ERROR: %t channel %0d ring_written %0d, %0d words written", $realtime, c,
                   ring_written[c], words_written[c]);
          errors++;
        end
        if (ram_read_enable[c] || (ram_mem_enable[c] && !ram_write_enable[c])) begin
          $display("ERROR: %t channel %0d memory read without a request", $realtime, c);
          errors++;
        end
        if (ram_mem_enable[c] && ram_write_enable[c]) begin
          if (int'(ram_address[c]) != words_written[c] % 512) begin
            $display("ERROR: %t channel %0d word address %0d, expected %0d", $realtime, c, ram_address[c],
                     words_written[c] % 512);
            errors++;
          end
          if (verbose) begin
            $display("%t channel %0d word %h", $realtime, c, ram_write_data[c]);
          end
          for (int k = 0; k < 4; k++) begin
            match_sample(c, ram_write_data[c][16 * k +: 16]);
          end
          shadow[c][ram_address[c]] = ram_write_data[c];
          shadow_valid[c][ram_address[c]] = 1'b1;
          words_written[c]++;
        end
      end
    end
  end

  // CORE RESET
  // Samples already in a partly packed word are lost with it.
  task automatic core_reset_begin();
    for (int c = 0; c < 4; c++) begin
      int lost;
      lost = 0;
      while (expected[c].size() > 0 && expected[c][0].q_time + flight_time < $realtime) begin
        if (expected[c][0].enabled && !enable_uncertain(c, expected[c][0].q_time)
            && !lossable(expected[c][0].q_time)) begin
          lost++;
          if (verbose) begin
            $display("%t core reset drops channel %0d sample %h sent at %t, count %0d", $realtime, c,
                     expected[c][0].value, expected[c][0].q_time, sample_count_next[c]);
          end
        end
        void'(expected[c].pop_front());
      end
      if (lost > int'(sample_count_next[c][1:0])) begin
        $display("ERROR: %t channel %0d lost %0d samples at a core reset", $realtime, c, lost);
        errors++;
      end
      partial_lost += lost;
      words_written[c] = 0;
    end
  endtask

  // RESET SEQUENCES
  // Releases follow the clock edge, as from a reset synchronizer. Soft
  // resets also assert on an edge; the pin reset asserts at any time.
  int reset_counts [7];
  int length_spread_ns = 2000;
  bit verbose = $test$plusargs("verbose");
  int minimum_length_ns = 800;

  task automatic smp_edge_then(realtime delay);
    @(posedge smp_clk);
    #(delay);
  endtask

  task automatic clk_edge_then(realtime delay);
    @(posedge clk);
    #(delay);
  endtask

  task automatic log_event(realtime assert_time, bit clock_side);
    reset_event_t entry;
    entry.assert_time = assert_time;
    entry.release_time = 1.0e12;
    entry.clock_side = clock_side;
    events.push_back(entry);
  endtask

  task automatic close_event(bit clock_side);
    for (int i = events.size() - 1; i >= 0; i--) begin
      if (events[i].clock_side == clock_side && events[i].release_time > 1.0e11) begin
        events[i].release_time = $realtime;
        return;
      end
    end
  endtask

  task automatic force_pair_after_release();
    for (int c = 0; c < 4; c++) begin
      if (channel_enable[c]) begin
        forced_pair = c;
        return;
      end
    end
  endtask

  task automatic reset_event(int kind, realtime length);
    reset_counts[kind]++;
    if (verbose) begin
      $display("%t reset kind %0d length %.1f", $realtime, kind, length);
    end
    case (kind)
      0: begin
        // sample soft reset: sample domain and both FIFO sides
        smp_edge_then(0.5);
        log_event($realtime, 1'b0);
        smp_rst_n = 1'b0;
        #($urandom_range(40));
        log_event($realtime, 1'b1);
        read_clear = 1'b1;
        #(length);
        clk_edge_then(0.5);
        read_clear = 1'b0;
        close_event(1'b1);
        #($urandom_range(200));
        smp_edge_then(0.5);
        smp_rst_n = 1'b1;
        close_event(1'b0);
        force_pair_after_release();
      end
      1: begin
        // core soft reset
        clk_edge_then(0.5);
        log_event($realtime, 1'b1);
        core_reset_begin();
        rst_n = 1'b0;
        #(length);
        clk_edge_then(0.5);
        rst_n = 1'b1;
        close_event(1'b1);
        force_pair_after_release();
      end
      2: begin
        // pin reset in every domain at once
        #($urandom_range(100) * 0.1);
        log_event($realtime, 1'b0);
        log_event($realtime, 1'b1);
        core_reset_begin();
        smp_rst_n = 1'b0;
        rst_n = 1'b0;
        #(length + 200.0);
        if ($urandom_range(1)) begin
          clk_edge_then(0.5);
          rst_n = 1'b1;
          close_event(1'b1);
          smp_edge_then(0.5);
          smp_rst_n = 1'b1;
          close_event(1'b0);
        end else begin
          smp_edge_then(0.5);
          smp_rst_n = 1'b1;
          close_event(1'b0);
          clk_edge_then(0.5);
          rst_n = 1'b1;
          close_event(1'b1);
        end
        force_pair_after_release();
      end
      3: begin
        smp_edge_then(0.5);
        log_event($realtime, 1'b0);
        write_clear = 1'b1;
        #(length);
        smp_edge_then(0.5);
        write_clear = 1'b0;
        close_event(1'b0);
        force_pair_after_release();
      end
      4: begin
        clk_edge_then(0.5);
        log_event($realtime, 1'b1);
        read_clear = 1'b1;
        #(length);
        clk_edge_then(0.5);
        read_clear = 1'b0;
        close_event(1'b1);
        force_pair_after_release();
      end
      5: begin
        // sample domain alone, asynchronous
        #($urandom_range(100) * 0.1);
        log_event($realtime, 1'b0);
        smp_rst_n = 1'b0;
        #(length);
        smp_edge_then(0.5);
        smp_rst_n = 1'b1;
        close_event(1'b0);
        force_pair_after_release();
      end
      default: begin
        // both soft resets overlapping
        smp_edge_then(0.5);
        log_event($realtime, 1'b0);
        smp_rst_n = 1'b0;
        read_clear = 1'b1;
        log_event($realtime, 1'b1);
        #($urandom_range(300));
        clk_edge_then(0.5);
        core_reset_begin();
        rst_n = 1'b0;
        #(length);
        clk_edge_then(0.5);
        rst_n = 1'b1;
        read_clear = 1'b0;
        #($urandom_range(300));
        clk_edge_then(0.5);
        close_event(1'b1);
        smp_edge_then(0.5);
        smp_rst_n = 1'b1;
        close_event(1'b0);
        force_pair_after_release();
      end
    endcase
  endtask

  // SEQUENCE
  initial begin
    realtime run_time = 3.0e6;
    bit      no_resets;
    void'($value$plusargs("run_ns=%f", run_time));
    void'($value$plusargs("min_reset_ns=%d", minimum_length_ns));
    void'($value$plusargs("reset_spread_ns=%d", length_spread_ns));
    overflow_mode = $test$plusargs("overflow");
    no_resets = overflow_mode || $test$plusargs("no_resets");
    if (overflow_mode) begin
      byte_percent = 100;
    end
    flight_time = 2.0 * smp_period + 10.0 * clk_period;
    void'($value$plusargs("corrupt=%d", corrupt_at));
    $display("smp_clk %.3f ns, clk %.3f ns, %s, resets %0d ns plus up to %0d ns", smp_period, clk_period,
             overflow_mode ? "overflow" : no_resets ? "no resets" : "random resets", minimum_length_ns,
             length_spread_ns);

    // Power-up reset from a random state
    #(1000.0);
    smp_edge_then(0.5);
    smp_rst_n = 1'b1;
    clk_edge_then(0.5);
    rst_n = 1'b1;

    fork
      begin
        while ($realtime < run_time - 2.0e5 && !no_resets) begin
          #($urandom_range(2000, 20000));
          reset_event($urandom_range(6), real'(minimum_length_ns) + real'($urandom_range(length_spread_ns)));
        end
      end
      begin
        while ($realtime < run_time - 2.0e5 && !overflow_mode) begin
          int channel;
          #($urandom_range(10000, 60000));
          @(posedge clk);
          channel = $urandom_range(3);
          channel_enable[channel] <= 1'b0;
          enable_changed[channel].push_back($realtime);
          #($urandom_range(2000, 20000));
          @(posedge clk);
          channel_enable[channel] <= 1'b1;
          enable_changed[channel].push_back($realtime);
        end
        @(posedge clk);
        channel_enable <= 4'hF;
        for (int c = 0; c < 4; c++) begin
          enable_changed[c].push_back($realtime);
        end
      end
    join

    // Quiet traffic, then drain
    #(1.0e5);
    traffic_on = 1'b0;
    #(2.0e4);
    snapshot = 1'b1;
    @(posedge clk);
    #1;
    snapshot = 1'b0;

    for (int c = 0; c < 4; c++) begin
      int waiting;
      waiting = 0;
      foreach (expected[c][i]) begin
        if (expected[c][i].enabled && !lossable(expected[c][i].q_time)) begin
          waiting++;
        end
      end
      if (!overflow_mode && waiting != int'(sample_count_next[c] - ring_written[c])) begin
        $display("ERROR: channel %0d has %0d samples waiting, the ring holds %0d in its packing register",
                 c, waiting, sample_count_next[c] - ring_written[c]);
        errors++;
      end
      for (int a = 0; a < 512; a++) begin
        if (shadow_valid[c][a]
            && memory_copy[c][a] !== shadow[c][a]) begin
          $display("ERROR: channel %0d memory word %0d differs", c, a);
          errors++;
        end
      end
    end

    $display("sent %0d, delivered %0d, skipped in reset or enable windows %0d, lost in partial words %0d",
             sent, delivered, skipped, partial_lost);
    $display("dropped while disabled %0d, overflow pulses %0d", disabled_dropped, overflow_pulses);
    $display("pairs sent in the first cycles after a reset %0d, delivered %0d", forced_sent, forced_delivered);
    $display("resets: sample soft %0d, core soft %0d, pin %0d, write clear %0d, read clear %0d, sample alone %0d, both soft %0d",
             reset_counts[0], reset_counts[1], reset_counts[2], reset_counts[3], reset_counts[4],
             reset_counts[5], reset_counts[6]);
    if (overflow_mode) begin
      if (overflow_pulses == 0 || skipped == 0) begin
        $display("ERROR: no overflow seen");
        errors++;
      end
    end else if (overflow_pulses != 0) begin
      $display("ERROR: overflow flagged without a full FIFO");
      errors++;
    end
    if (delivered < sent / 2) begin
      $display("ERROR: only %0d of %0d samples delivered", delivered, sent);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
