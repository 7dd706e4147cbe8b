module tb_packet_buffer;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  // The reset falls just after the start, so that registers behind a closed clock gate see its edge.
  initial #1ps rst_n = 1'b0;

  logic        reserve_request = 1'b0;
  logic [1:0]  reserve_blocks = '0;
  logic        reserve_done;
  logic        reserve_ok;
  logic [3:0]  reserve_handle;
  logic        word_write = 1'b0;
  logic        word_close = 1'b0;
  logic [3:0]  word_handle = '0;
  logic [6:0]  word_index = '0;
  logic [31:0] word_data = '0;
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
  packet_buffer u_packet_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  // SCOREBOARD
  typedef struct {
    logic [3:0]  handle;
    int          words;
    int          blocks;
    logic [31:0] data [$];
    int          order [$];   // word indices still to write, word 0 last
  } record_t;

  record_t open_records [$];
  record_t closed_records [$];
  int      errors = 0;
  int      checks = 0;
  int      reads_held = 0;
  int      scattered_chains = 0;
  int      dropped = 0;
  int      seed;

  function automatic void expect_equal(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $display("ERROR %0t %s: got %0h, expected %0h", $time, what, seen, wanted);
    end
  endfunction

  always @(negedge clk) begin
    if (u_packet_buffer.read_state == u_packet_buffer.READ_ISSUE && word_write) begin
      reads_held++;
    end
  end

  // SRAM blocks touched by each record, from the port itself
  logic [15:0] blocks_written [16];

  // DECODER SIDE
  task automatic reserve(input int length, output bit ok);
    record_t record;
    int words;
    int blocks;
    int free_before;
    words = 2 + (length + 3) / 4;
    blocks = (words + 31) / 32;
    @(negedge clk);
    free_before = int'(buffer_free);
    reserve_request = 1'b1;
    reserve_blocks = 2'(blocks);
    @(negedge clk);
    reserve_request = 1'b0;
    while (!reserve_done) begin
      @(negedge clk);
    end
    ok = reserve_ok;
    expect_equal("reserve_ok", reserve_ok, free_before >= blocks);
    if (!ok) begin
      dropped++;
      return;
    end
    foreach (open_records[r]) begin
      expect_equal("handle in use", reserve_handle == open_records[r].handle, 0);
    end
    foreach (closed_records[r]) begin
      expect_equal("handle in use", reserve_handle == closed_records[r].handle, 0);
    end
    record.handle = reserve_handle;
    record.words = words;
    record.blocks = blocks;
    record.data.push_back({8'(length), 24'($urandom)});
    for (int w = 1; w < words; w++) begin
      record.data.push_back($urandom);
      record.order.push_back(w);
    end
    record.order.shuffle();
    record.order.push_back(0);
    blocks_written[reserve_handle] = '0;
    open_records.push_back(record);
  endtask

  // Write the next word of one open record; word 0 closes it
  task automatic write_next(input int which);
    int index;
    index = open_records[which].order.pop_front();
    word_write = 1'b1;
    word_close = index == 0;
    word_handle = open_records[which].handle;
    word_index = 7'(index);
    word_data = open_records[which].data[index];
    @(negedge clk);
    word_write = 1'b0;
    word_close = 1'b0;
    word_data = $urandom;
    expect_equal("write takes the port", mem_enable && write_enable, 1);
    expect_equal("write address", address[4:0], index % 32);
    blocks_written[open_records[which].handle][address[8:5]] = 1'b1;
    if (index == 0) begin
      int used;
      used = 0;
      for (int b = 0; b < 16; b++) begin
        used += int'(blocks_written[open_records[which].handle][b]);
      end
      expect_equal("blocks written", used, open_records[which].blocks);
      closed_records.push_back(open_records[which]);
      open_records.delete(which);
    end
  endtask

  // HOST SIDE
  logic host_enable = 1'b0;
  logic host_busy = 1'b0;
  int   gap_limit = 4;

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

  task automatic read_record();
    record_t record;
    logic [31:0] word;
    // The writer files a closed record in the same time step as the count rises
    repeat (2) begin
      if (closed_records.size() == 0) begin
        @(negedge clk);
      end
    end
    if (closed_records.size() == 0) begin
      $fatal(1, "record_count %0d above the closed records", record_count);
    end
    record = closed_records[0];
    for (int w = 0; w < record.words; w++) begin
      repeat ($urandom_range(gap_limit)) @(negedge clk);
      // The blocks are released when the last read is issued
      if (w == record.words - 1) begin
        void'(closed_records.pop_front());
      end
      read_word(word);
      expect_equal($sformatf("record %0h word %0d", record.handle, w), word, record.data[w]);
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (host_enable && record_count != 5'd0) begin
        host_busy = 1'b1;
        read_record();
        host_busy = 1'b0;
      end
    end
  end

  task automatic settle();
    host_enable = 1'b0;
    while (host_busy) begin
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
  endtask

  task automatic check_counts(string where);
    int blocks;
    blocks = 0;
    foreach (open_records[r]) begin
      blocks += open_records[r].blocks;
    end
    foreach (closed_records[r]) begin
      blocks += closed_records[r].blocks;
    end
    expect_equal({where, " buffer_free"}, buffer_free, 16 - blocks);
    expect_equal({where, " record_count"}, record_count, closed_records.size());
  endtask

  // SEQUENCE
  initial begin
    bit ok;
    int permutation [$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_counts("reset");

    // Empty buffer answers zero
    begin
      logic [31:0] word;
      read_word(word);
      expect_equal("empty read", word, 0);
    end

    // Sixteen one-block records fill the buffer, closed in a scrambled order
    for (int r = 0; r < 16; r++) begin
      reserve(120 - r, ok);
      expect_equal("fill reservation", ok, 1);
    end
    reserve(0, ok);
    expect_equal("reservation when full", ok, 0);
    check_counts("full");
    // Records in blocks 0 and 1 (words 0-31 and 32-63) close first, then blocks 9 and 5
    for (int r = 2; r < 16; r++) begin
      if (r != 9 && r != 5) begin
        permutation.push_back(r);
      end
    end
    permutation.shuffle();
    permutation.push_front(5);
    permutation.push_front(9);
    permutation.push_front(1);
    permutation.push_front(0);
    foreach (permutation[p]) begin
      int which;
      int words;
      which = -1;
      foreach (open_records[r]) begin
        if (open_records[r].handle == 4'(permutation[p])) begin
          which = r;
        end
      end
      words = open_records[which].words;
      repeat (words) begin
        write_next(which);
      end
    end
    check_counts("all closed");

    // Free words 0-63, then a short record and a long one that no longer fits
    read_record();
    read_record();
    repeat (6) @(negedge clk);
    check_counts("two read");
    reserve(20, ok);
    expect_equal("short after two read", ok, 1);
    reserve(200, ok);
    expect_equal("long with one block free", ok, 0);
    for (int r = 0; r < 3; r++) begin
      read_record();
    end
    repeat (6) @(negedge clk);
    reserve(255, ok);
    expect_equal("long over scattered blocks", ok, 1);
    reserve(60, ok);
    expect_equal("short after long", ok, 1);
    while (open_records.size() != 0) begin
      write_next($urandom_range(open_records.size() - 1));
    end
    for (int b = 0; b < 16; b++) begin
      logic [15:0] used;
      used = blocks_written[b];
      for (int k = 0; k + 1 < 16; k++) begin
        if (used[k] && !used[k + 1] && (used >> (k + 1)) != 0) begin
          scattered_chains++;
          break;
        end
      end
    end
    check_counts("fragmented");
    host_enable = 1'b1;
    while (closed_records.size() != 0) begin
      @(negedge clk);
    end
    settle();
    check_counts("drained");

    // Random traffic with the host reading beside the writes
    host_enable = 1'b1;
    for (int step = 0; step < 6000; step++) begin
      int action;
      action = $urandom_range(99);
      if (action < 12 && open_records.size() < 8) begin
        int length;
        length = $urandom_range(3) == 0 ? $urandom_range(255) : $urandom_range(120);
        reserve(length, ok);
      end else if (action < 85 && open_records.size() != 0) begin
        int which;
        which = $urandom_range(open_records.size() - 1);
        @(negedge clk);
        repeat ($urandom_range(1, 6)) begin
          if (which < open_records.size() && open_records[which].order.size() != 0) begin
            write_next(which);
          end
        end
      end else begin
        repeat ($urandom_range(8)) @(negedge clk);
      end
      if (step % 1000 == 999) begin
        gap_limit = gap_limit == 0 ? 6 : 0;
      end
    end
    while (open_records.size() != 0) begin
      @(negedge clk);
      write_next(0);
    end
    host_enable = 1'b1;
    while (closed_records.size() != 0) begin
      @(negedge clk);
    end
    settle();
    check_counts("end");
    begin
      logic [31:0] word;
      read_word(word);
      expect_equal("empty read at end", word, 0);
    end

    if (reads_held == 0 || scattered_chains == 0 || dropped == 0) begin
      $fatal(1, "coverage missed: %0d reads held, %0d scattered chains, %0d drops", reads_held,
             scattered_chains, dropped);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL packet buffer: %0d of %0d checks failed", errors, checks);
    end
    $display("PASS packet buffer: %0d checks, %0d reads held by writes, %0d scattered chains, %0d drops",
             checks, reads_held, scattered_chains, dropped);
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "timeout");
  end

endmodule
