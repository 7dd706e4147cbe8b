// Dechirp with the sample ring and its memories against the bit-exact model's points.
module tb_dechirp;
  import lapwing_pkg::*;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_JOBS = 256;
  localparam int MAX_POINTS = 1 << 20;
  localparam int RING_GUARD = 2040;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = ~clk;

  // VECTORS
  logic [15:0]  samples [4][MAX_SAMPLES];
  logic [15:0]  stream [MAX_SAMPLES];
  logic [114:0] job_words [MAX_JOBS];
  job_t         jobs [MAX_JOBS];
  logic [63:0]  spans [MAX_JOBS];
  logic [31:0]  expected [MAX_POINTS];
  logic [31:0]  sizes [3];
  int           job_count;
  int           stream_length;
  int           point_count;

  // DUT SIGNALS
  logic             fifo_valid;
  logic [17:0]      fifo_data;
  logic             fifo_pop;
  logic [3:0][31:0] ring_written;
  logic [3:0][31:0] sample_count_next;
  logic             ring_read_request;
  logic [1:0]       ring_read_channel;
  logic [8:0]       ring_read_address;
  logic             ring_read_grant;
  logic [63:0]      ring_read_data;
  logic             ring_read_valid;
  logic [3:0]       ram_mem_enable;
  logic [3:0]       ram_write_enable;
  logic [3:0]       ram_read_enable;
  logic [3:0][8:0]  ram_address;
  logic [3:0][63:0] ram_write_data;
  logic [3:0][63:0] ram_read_data;
  logic             job_valid;
  job_t             job;
  logic             job_ready;
  logic             load_ready;
  logic             load_start;
  job_t             load_job;
  logic             load_valid;
  logic [9:0]       load_index;
  point_t           load_point_0;
  point_t           load_point_1;
  logic             load_last;

  sample_ring u_sample_ring (
    .clk               (clk),
    .rst_n             (rst_n),
    .channel_enable    (4'hF),
    .read_valid        (fifo_valid),
    .read_data         (fifo_data),
    .read_pop          (fifo_pop),
    .ring_written      (ring_written),
    .sample_count_next (sample_count_next),
    .ring_read_request (ring_read_request),
    .ring_read_channel (ring_read_channel),
    .ring_read_address (ring_read_address),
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
  end

  dechirp u_dechirp (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_valid         (job_valid),
    .job               (job),
    .job_ready         (job_ready),
    .ring_read_request (ring_read_request),
    .ring_read_channel (ring_read_channel),
    .ring_read_address (ring_read_address),
    .ring_read_grant   (ring_read_grant),
    .ring_read_data    (ring_read_data),
    .ring_read_valid   (ring_read_valid),
    .load_ready        (load_ready),
    .load_start        (load_start),
    .load_job          (load_job),
    .load_valid        (load_valid),
    .load_index        (load_index),
    .load_point_0      (load_point_0),
    .load_point_1      (load_point_1),
    .load_last         (load_last)
  );

  // BOOKKEEPING
  int  pushed [4];
  bit  completed [MAX_JOBS];
  int  next_job;
  int  output_job;
  int  output_base;
  int  expected_index;
  bit  started;
  int  errors;
  int  stalls;
  int  accept_cycle [MAX_JOBS];
  int  cycle;
  real push_probability;

  function automatic int push_limit(int channel);
    int limit = stream_length;
    for (int j = 0; j < job_count; j++) begin
      if (!completed[j] && jobs[j].channel == 2'(channel)) begin
        int low;
        low = int'(spans[j][63:32]);
        if (low + RING_GUARD < limit) begin
          limit = low + RING_GUARD;
        end
        break;
      end
    end
    return limit;
  endfunction

  // SAMPLE PUSH
  always @(posedge clk) begin
    fifo_valid <= 1'b0;
    if (rst_n && $urandom_range(999) < int'(push_probability * 1000.0)) begin
      int channel;
      int c;
      channel = $urandom_range(3);
      for (int attempt = 0; attempt < 4; attempt++) begin
        c = (channel + attempt) % 4;
        if (pushed[c] < push_limit(c)) begin
          fifo_valid <= 1'b1;
          fifo_data <= {2'(c), samples[c][pushed[c]]};
          pushed[c] <= pushed[c] + 1;
          break;
        end
      end
    end
  end

  // JOB ISSUE
  always @(posedge clk) begin
    cycle <= cycle + 1;
    load_ready <= $urandom_range(9) != 0;
    if (job_valid && job_ready) begin
      accept_cycle[next_job] = cycle;
      next_job = next_job + 1;
      job_valid <= 1'b0;
    end else if (!job_valid && next_job < job_count && rst_n) begin
      job_t candidate;
      int high;
      candidate = jobs[next_job];
      high = int'(spans[next_job][31:0]);
      if (int'(ring_written[candidate.channel]) > high && $urandom_range(3) == 0) begin
        job_valid <= 1'b1;
        job <= candidate;
      end
    end
  end

  // READ PORT PROTOCOL
  logic [1:0] granted_history;

  always @(posedge clk) begin
    granted_history <= {granted_history[0], ring_read_request && ring_read_grant};
    if (ring_read_request && !ring_read_grant) begin
      stalls++;
    end
    if (rst_n && ring_read_valid !== granted_history[1]) begin
      $display("ERROR: ring_read_valid %b, granted two cycles earlier %b", ring_read_valid, granted_history[1]);
      errors++;
    end
    if (job_ready && !load_ready) begin
      $display("ERROR: job_ready while load_ready is low");
      errors++;
    end
  end

  // LOAD CHECK
  always @(posedge clk) begin
    if (!rst_n) begin
      started = 1'b0;
    end else if (load_start) begin
      if (started) begin
        $display("ERROR: load_start inside job %0d", output_job);
        errors++;
      end
      if (load_job !== jobs[output_job]) begin
        $display("ERROR: job %0d load_job differs", output_job);
        errors++;
      end
      started = 1'b1;
      expected_index = 0;
    end
    if (rst_n && load_valid) begin
      job_t current;
      int points;
      current = jobs[output_job];
      points = 1 << (7 + current.sf_index);
      if (!started) begin
        $display("ERROR: load_valid without load_start");
        errors++;
      end
      if (int'(load_index) != expected_index) begin
        $display("ERROR: job %0d load_index %0d expected %0d", output_job, load_index, expected_index);
        errors++;
      end
      if (load_point_0 !== expected[output_base + int'(load_index)]
          || load_point_1 !== expected[output_base + int'(load_index) + 1]) begin
        if (errors < 20) begin
          $display("ERROR: job %0d n %0d got %h %h expected %h %h", output_job, load_index,
                   load_point_0, load_point_1, expected[output_base + int'(load_index)],
                   expected[output_base + int'(load_index) + 1]);
        end
        errors++;
      end
      if (load_last != (expected_index == points - 2)) begin
        $display("ERROR: job %0d load_last %b at n %0d", output_job, load_last, load_index);
        errors++;
      end
      expected_index += 2;
      if (load_last) begin
        $display("job %2d  sf %0d  %s  drift %7d  cycles %5d  pairs %4d", output_job, 7 + current.sf_index,
                 current.up_reference ? "up  " : "down", $signed(current.drift), cycle - accept_cycle[output_job],
                 points / 2);
        completed[output_job] = 1'b1;
        output_base += points;
        output_job++;
        started = 1'b0;
      end
    end
  end

  // SEQUENCE
  initial begin
    string directory;
    int    corrupt_at;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    push_probability = 0.8;
    void'($value$plusargs("push=%f", push_probability));
    $readmemh({directory, "/sizes.hex"}, sizes);
    job_count = int'(sizes[0]);
    stream_length = int'(sizes[1]);
    point_count = int'(sizes[2]);
    if (job_count == 0 || job_count > MAX_JOBS || stream_length > MAX_SAMPLES || point_count > MAX_POINTS) begin
      $fatal(1, "vector sizes out of range");
    end
    for (int c = 0; c < 4; c++) begin
      $readmemh($sformatf("%s/samples_%0d.hex", directory, c), stream, 0, stream_length - 1);
      for (int i = 0; i < stream_length; i++) begin
        samples[c][i] = stream[i];
      end
    end
    $readmemh({directory, "/jobs.hex"}, job_words, 0, job_count - 1);
    for (int j = 0; j < job_count; j++) begin
      jobs[j] = job_words[j];
    end
    $readmemh({directory, "/spans.hex"}, spans, 0, job_count - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, point_count - 1);
    if ($value$plusargs("corrupt=%d", corrupt_at)) begin
      expected[corrupt_at][0] = !expected[corrupt_at][0];
    end

    job_valid = 1'b0;
    fifo_valid = 1'b0;
    load_ready = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    fork
      begin
        wait (output_job == job_count);
      end
      begin
        repeat (2000000) @(posedge clk);
        $display("ERROR: timeout with %0d of %0d jobs done", output_job, job_count);
        errors++;
      end
    join_any
    repeat (10) @(posedge clk);

    $display("ring read stalls: %0d", stalls);
    if (stalls == 0) begin
      $display("ERROR: no ring write ever stalled a read");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d jobs, %0d points", job_count, point_count);
    $finish;
  end

endmodule
