module tb_symbol_decoder #(
  parameter int CONTEXTS = 16
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        block_valid = 1'b0;
  logic        block_ready;
  logic [4:0]  block_context = '0;
  logic [1:0]  block_kind = '0;
  logic [1:0]  block_abort_status = '0;
  logic [1:0]  block_channel = '0;
  logic [1:0]  block_sf_index = '0;
  logic [31:0] block_timestamp = '0;
  logic [7:0]  block_level = '0;
  logic [79:0] block_symbols = '0;

  logic        header_valid;
  logic [4:0]  header_context;
  logic        header_ok;
  logic [6:0]  payload_blocks;
  logic [2:0]  header_cr;

  logic        reserve_request;
  logic [1:0]  reserve_blocks;
  logic        reserve_done;
  logic        reserve_ok;
  logic [3:0]  reserve_handle;
  logic        word_write;
  logic        word_close;
  logic [3:0]  word_handle;
  logic [6:0]  word_index;
  logic [31:0] word_data;

  logic        crc_error;
  logic        header_error;
  logic        record_dropped;
  logic        packet_ok;

  logic        record_read = 1'b0;
  logic [31:0] record_read_data;
  logic        record_read_valid;
  logic [4:0]  record_count;
  logic [4:0]  buffer_free;

  logic        mem_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  always #4 clk = ~clk;

  // DESIGN
  symbol_decoder #(
    .NUM_CONTEXTS (CONTEXTS)
  ) u_symbol_decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .block_valid        (block_valid),
    .block_ready        (block_ready),
    .block_context      (block_context),
    .block_kind         (block_kind),
    .block_abort_status (block_abort_status),
    .block_channel      (block_channel),
    .block_sf_index     (block_sf_index),
    .block_timestamp    (block_timestamp),
    .block_level        (block_level),
    .block_symbols      (block_symbols),
    .header_valid       (header_valid),
    .header_context     (header_context),
    .header_ok          (header_ok),
    .payload_blocks     (payload_blocks),
    .header_cr          (header_cr),
    .reserve_request    (reserve_request),
    .reserve_blocks     (reserve_blocks),
    .reserve_done       (reserve_done),
    .reserve_ok         (reserve_ok),
    .reserve_handle     (reserve_handle),
    .word_write         (word_write),
    .word_close         (word_close),
    .word_handle        (word_handle),
    .word_index         (word_index),
    .word_data          (word_data),
    .crc_error          (crc_error),
    .header_error       (header_error),
    .record_dropped     (record_dropped),
    .packet_ok          (packet_ok)
  );

  packet_buffer u_packet_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .reserve_request   (reserve_request),
    .reserve_blocks    (reserve_blocks),
    .reserve_done      (reserve_done),
    .reserve_ok        (reserve_ok),
    .reserve_handle    (reserve_handle),
    .word_write        (word_write),
    .word_close        (word_close),
    .word_handle       (word_handle),
    .word_index        (word_index),
    .word_data         (word_data),
    .record_read       (record_read),
    .record_read_data  (record_read_data),
    .record_read_valid (record_read_valid),
    .record_count      (record_count),
    .buffer_free       (buffer_free),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (read_data)
  );

  sram_512x32 u_packet_ram (
    .clk               (clk),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (read_data),
    .bist_enable       (1'b0),
    .bist_mem_enable   (1'b0),
    .bist_write_enable (1'b0),
    .bist_read_enable  (1'b0),
    .bist_address      (9'd0),
    .bist_write_data   (32'd0)
  );

  // OBSERVED EVENTS
  int crc_errors;
  int header_errors;
  int records_dropped;
  int packets_ok;
  int headers_seen;
  int errors;
  int checks;
  int seed;
  int gap_limit;

  logic [4:0] last_header_context;
  logic       last_header_ok;
  logic [6:0] last_payload_blocks;
  logic [2:0] last_header_cr;

  initial begin
    crc_errors = 0;
    header_errors = 0;
    records_dropped = 0;
    packets_ok = 0;
    headers_seen = 0;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      crc_errors += int'(crc_error);
      header_errors += int'(header_error);
      records_dropped += int'(record_dropped);
      packets_ok += int'(packet_ok);
      if (header_valid) begin
        headers_seen++;
        last_header_context = header_context;
        last_header_ok = header_ok;
        last_payload_blocks = payload_blocks;
        last_header_cr = header_cr;
      end
    end
  end

  function automatic void expect_equal(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $display("ERROR %0t %s: got %0h, expected %0h", $time, what, seen, wanted);
    end
  endfunction

  // HOST READ PORT
  logic reader_busy = 1'b0;

  task automatic read_word(output logic [31:0] word);
    int waited;
    @(negedge clk);
    record_read = 1'b1;
    @(negedge clk);
    record_read = 1'b0;
    waited = 0;
    while (!record_read_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        $fatal(1, "no record_read_valid");
      end
    end
    word = record_read_data;
  endtask

  task automatic random_gap();
    int cycles;
    cycles = gap_limit == 0 ? 0 : $urandom_range(gap_limit);
    repeat (cycles) @(negedge clk);
  endtask

  // Background host: whole records, as soon as one is closed
  logic        background_enable = 1'b0;
  logic [31:0] collected [$];

  initial begin
    forever begin
      @(negedge clk);
      if (background_enable && record_count != 5'd0) begin
        logic [31:0] word;
        int words;
        reader_busy = 1'b1;
        random_gap();
        read_word(word);
        collected.push_back(word);
        words = 2 + ((int'(word[31:24]) + 3) >> 2);
        for (int w = 1; w < words; w++) begin
          random_gap();
          read_word(word);
          collected.push_back(word);
        end
        reader_busy = 1'b0;
      end
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge clk);
      quiet = (block_ready && !word_write && !reserve_request) ? quiet + 1 : 0;
    end
  endtask

  // Longest time from a block's transfer to the next ready, per block kind
  int busy_cycles = 0;
  int longest [4] = '{0, 0, 0, 0};
  logic [1:0] busy_kind;

  always @(negedge clk) begin
    if (block_valid && block_ready) begin
      busy_cycles = 0;
      busy_kind = block_kind;
    end else if (!block_ready) begin
      busy_cycles++;
      if (busy_cycles > longest[busy_kind]) begin
        longest[busy_kind] = busy_cycles;
      end
    end
  end

  // Cycles in which a host read waits for the port
  int reads_held = 0;

  always @(negedge clk) begin
    if (u_packet_buffer.read_state == u_packet_buffer.READ_ISSUE && word_write) begin
      reads_held++;
    end
  end

  // CASE FILE
  logic  finished = 1'b0;
  string case_path;
  int    file;
  string line;
  int    fields;
  int    count;

  task automatic send_block(string text);
    int context_value, kind, status, channel, sf_index, level;
    logic [31:0] timestamp;
    logic [9:0] symbols [8];
    int header_count;
    int waited;
    fields = $sscanf(text, "B %d %d %d %d %d %h %h %h %h %h %h %h %h %h %h", context_value, kind, status,
                     channel, sf_index, timestamp, level, symbols[0], symbols[1], symbols[2], symbols[3],
                     symbols[4], symbols[5], symbols[6], symbols[7]);
    if (fields != 15) begin
      $fatal(1, "bad block line: %s", text);
    end
    random_gap();
    @(negedge clk);
    block_valid = 1'b1;
    block_context = 5'(context_value);
    block_kind = 2'(kind);
    block_abort_status = 2'(status);
    block_channel = 2'(channel);
    block_sf_index = 2'(sf_index);
    block_timestamp = timestamp;
    block_level = 8'(level);
    for (int j = 0; j < 8; j++) begin
      block_symbols[10*j +: 10] = symbols[j];
    end
    header_count = headers_seen;
    while (!block_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    block_valid = 1'b0;
    block_symbols = {8{10'h3FF}};

    // A header block is answered before the next block is sent
    if (kind == 0) begin
      int expect_context, expect_ok, expect_blocks, expect_cr;
      void'($fgets(line, file));
      fields = $sscanf(line, "H %d %d %d %d", expect_context, expect_ok, expect_blocks, expect_cr);
      if (fields != 4) begin
        $fatal(1, "header block without expectation: %s", line);
      end
      waited = 0;
      while (headers_seen == header_count) begin
        @(negedge clk);
        waited++;
        if (waited > 500) begin
          $fatal(1, "no header result");
        end
      end
      expect_equal("header_context", last_header_context, expect_context);
      expect_equal("header_ok", last_header_ok, expect_ok);
      expect_equal("payload_blocks", last_payload_blocks, expect_blocks);
      expect_equal("header_cr", last_header_cr, expect_cr);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_path)) begin
      $fatal(1, "no +cases= given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap=%d", gap_limit)) begin
      gap_limit = 3;
    end
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end

    repeat (5) begin
      @(negedge clk);
      expect_equal("block_ready in reset", block_ready, 0);
    end
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    expect_equal("buffer_free after reset", buffer_free, 16);
    expect_equal("record_count after reset", record_count, 0);

    while (!finished && $fgets(line, file) != 0) begin
      case (line.substr(0, 0))
        "B": send_block(line);

        "R": begin
          void'($sscanf(line, "R %d", count));
          wait_idle();
          for (int w = 0; w < count; w++) begin
            logic [31:0] word;
            logic [31:0] wanted;
            read_word(word);
            void'($fgets(line, file));
            void'($sscanf(line, "D %h", wanted));
            expect_equal($sformatf("record word %0d", w), word, wanted);
            random_gap();
          end
        end

        "S": begin
          int free_blocks, records, crc, header, dropped, ok;
          void'($sscanf(line, "S %d %d %d %d %d %d", free_blocks, records, crc, header, dropped, ok));
          wait_idle();
          expect_equal("buffer_free", buffer_free, free_blocks);
          expect_equal("record_count", record_count, records);
          expect_equal("crc_error count", crc_errors, crc);
          expect_equal("header_error count", header_errors, header);
          expect_equal("record_dropped count", records_dropped, dropped);
          expect_equal("packet_ok count", packets_ok, ok);
        end

        // Reset while the last block may still be decoding, then offer the next block at once
        "X": begin
          int delay;
          void'($sscanf(line, "X %d", delay));
          repeat (delay) @(negedge clk);
          rst_n = 1'b0;
          repeat (3) begin
            @(negedge clk);
            expect_equal("block_ready in reset", block_ready, 0);
            expect_equal("header_valid in reset", header_valid, 0);
            expect_equal("record_read_valid in reset", record_read_valid, 0);
          end
          crc_errors = 0;
          header_errors = 0;
          records_dropped = 0;
          packets_ok = 0;
          rst_n = 1'b1;
          expect_equal("buffer_free after reset", buffer_free, 16);
          expect_equal("record_count after reset", record_count, 0);
        end

        "A": begin
          int enable;
          void'($sscanf(line, "A %d", enable));
          if (enable != 0) begin
            background_enable = 1'b1;
          end else begin
            background_enable = 1'b0;
            while (reader_busy) begin
              @(negedge clk);
            end
            repeat (4) @(negedge clk);
          end
        end

        "Q": begin
          int waited;
          void'($sscanf(line, "Q %d", count));
          waited = 0;
          while (collected.size() < count) begin
            @(negedge clk);
            waited++;
            if (waited > 200000) begin
              $fatal(1, "background reads missing: %0d of %0d", collected.size(), count);
            end
          end
          for (int w = 0; w < count; w++) begin
            logic [31:0] wanted;
            void'($fgets(line, file));
            void'($sscanf(line, "D %h", wanted));
            expect_equal($sformatf("background word %0d", w), collected.pop_front(), wanted);
          end
        end

        "E": begin
          repeat (10) @(negedge clk);
          if (checks < 10) begin
            $fatal(1, "only %0d checks ran", checks);
          end
          if (errors != 0) begin
            $fatal(1, "FAIL %s: %0d of %0d checks failed", case_path, errors, checks);
          end
          $display("PASS %s: %0d checks, %0d headers, %0d records ok, %0d CRC errors, %0d header errors, %0d dropped, %0d reads held by writes",
                   case_path, checks, headers_seen, packets_ok, crc_errors, header_errors, records_dropped,
                   reads_held);
          $display("  longest busy time: header %0d, payload %0d, abort %0d cycles", longest[0], longest[1],
                   longest[2]);
          finished = 1'b1;
          $finish;
        end

        default: begin
          $fatal(1, "unknown line: %s", line);
        end
      endcase
    end
    if (!finished) begin
      $fatal(1, "case file ended without E");
    end
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
