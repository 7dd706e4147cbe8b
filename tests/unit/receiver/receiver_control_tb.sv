// Replays the reference model's spectra into the receiver control units and checks every job and block.
module receiver_control_tb #(
  parameter int NUM_CONTEXTS = 16
);
  import lapwing_pkg::*;

  localparam int CLOCKS_PER_SAMPLE = 32;
  localparam int LOAD_DELAY = 24;
  localparam int MAX_JOBS = 4096;
  localparam int MAX_PAIRS = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // VECTORS
  job_t        expected_job [MAX_JOBS];
  int          spectrum_base [MAX_JOBS];
  logic [63:0] spectrum [MAX_PAIRS];
  int          job_queue [32][$];
  int          jobs_expected;
  int          stream_channel;
  int          total_samples;

  typedef struct {
    int          context_number;
    int          kind;
    int          channel;
    int          sf_index;
    int          level;
    logic [31:0] timestamp;
    logic [79:0] symbols;
  } block_t;

  typedef struct {
    int context_number;
    int ok;
    int blocks;
    int cr;
  } header_t;

  // Expected blocks and header results of all contexts, oldest first
  block_t  block_queue [$];
  header_t header_queue [$];
  int      blocks_expected;

  initial begin
    int file;
    int fields;
    int pairs;
    int value [9];
    int part [4];
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end

    file = $fopen({folder, "/config.hex"}, "r");
    if (file == 0) $fatal(1, "no vectors in %s", folder);
    fields = $fscanf(file, "%h %h", stream_channel, total_samples);
    $fclose(file);

    jobs_expected = 0;
    pairs = 0;
    file = $fopen({folder, "/jobs.hex"}, "r");
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                   value[4], value[5], value[6], value[7], value[8]) == 9) begin
      job_t job;
      int   half;
      job.demod = value[0][0];
      job.tag = value[1][4:0];
      job.channel = value[2][1:0];
      job.sf_index = value[3][1:0];
      job.up_reference = value[4][0];
      job.start = value[5];
      job.start_frac = value[6][23:0];
      job.freq = value[7][23:0];
      job.drift = value[8][23:0];
      expected_job[jobs_expected] = job;
      spectrum_base[jobs_expected] = pairs;
      job_queue[job.demod ? int'(job.tag) : 16 + int'(job.tag)].push_back(jobs_expected);
      half = 64 << job.sf_index;
      for (int k = 0; k < half; k++) begin
        fields = $fscanf(file, "%h %h %h %h", part[0], part[1], part[2], part[3]);
        spectrum[pairs] = {part[0][15:0], part[1][15:0], part[2][15:0], part[3][15:0]};
        pairs++;
      end
      jobs_expected++;
    end
    $fclose(file);

    blocks_expected = 0;
    file = $fopen({folder, "/blocks.hex"}, "r");
    while (1) begin
      block_t block;
      fields = $fscanf(file, "%h %h %h %h %h %h %h", block.context_number, block.kind,
                       block.channel, block.sf_index, block.level, block.timestamp, block.symbols);
      if (fields != 7) break;
      block_queue.push_back(block);
      blocks_expected++;
    end
    $fclose(file);

    file = $fopen({folder, "/headers.hex"}, "r");
    while (1) begin
      header_t header;
      fields = $fscanf(file, "%h %h %h %h", header.context_number, header.ok, header.blocks,
                       header.cr);
      if (fields != 4) break;
      header_queue.push_back(header);
    end
    $fclose(file);
    $display("vectors: %0d jobs, %0d blocks, %0d samples", jobs_expected, blocks_expected,
             total_samples);
  end

  // DEVICE UNDER TEST
  logic [3:0][31:0] ring_written;
  logic             job_valid;
  job_t             job;
  logic             job_ready;
  logic             sample_overrun;
  logic             detection_dropped;
  logic [7:0]       contexts_in_use;

  logic             out_start;
  job_t             out_job;
  logic             out_valid;
  logic [8:0]       out_bin;
  point_t           out_low;
  point_t           out_high;
  logic             out_last;

  logic             block_valid;
  logic             block_ready;
  logic [4:0]       block_context;
  logic [1:0]       block_kind;
  logic [1:0]       block_abort_status;
  logic [1:0]       block_channel;
  logic [1:0]       block_sf_index;
  logic [31:0]      block_timestamp;
  logic [7:0]       block_level;
  logic [79:0]      block_symbols;
  logic             header_valid;
  logic [4:0]       header_context;
  logic             header_ok;
  logic [6:0]       payload_blocks;
  logic [2:0]       header_cr;

  receiver_control #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_receiver (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ring_written       (ring_written),
    .channel_enable     (4'hF),
    .sf_enable          (4'hF),
    .sync_word          (8'h12),
    .job_valid          (job_valid),
    .job                (job),
    .job_ready          (job_ready),
    .out_start          (out_start),
    .out_job            (out_job),
    .out_valid          (out_valid),
    .out_bin            (out_bin),
    .out_low            (out_low),
    .out_high           (out_high),
    .out_last           (out_last),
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
    .sample_overrun     (sample_overrun),
    .detection_dropped  (detection_dropped),
    .contexts_in_use    (contexts_in_use)
  );

  // SAMPLE RING
  int clock_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_written <= '0;
      clock_count <= 0;
    end else begin
      clock_count <= clock_count + 1;
      if (clock_count % (4 * CLOCKS_PER_SAMPLE) == 0
          && ring_written[stream_channel] + 4 <= 32'(total_samples)) begin
        ring_written[stream_channel] <= ring_written[stream_channel] + 4;
      end
    end
  end

  // FFT STREAM
  int errors = 0;
  int jobs_seen = 0;
  int blocks_seen = 0;
  int busy_clocks;
  int active_job;
  int pair_index;
  int pair_count;

  typedef enum {FFT_IDLE, FFT_LOAD, FFT_STREAM, FFT_DRAIN} fft_state_t;
  fft_state_t fft_state;

  assign job_ready = fft_state == FFT_IDLE && rst_n;

  function automatic string describe(job_t value);
    return $sformatf("demod %0d tag %0d ch %0d sf %0d up %0d start %0d frac %h freq %h drift %h",
                     value.demod, value.tag, value.channel, value.sf_index + 7,
                     value.up_reference, value.start, value.start_frac, value.freq, value.drift);
  endfunction

  always_ff @(posedge clk) begin
    out_start <= 1'b0;
    out_valid <= 1'b0;
    out_last <= 1'b0;
    if (!rst_n) begin
      fft_state <= FFT_IDLE;
    end else begin
      case (fft_state)
        FFT_IDLE: begin
          if (job_valid) begin
            int key;
            key = job.demod ? int'(job.tag) : 16 + int'(job.tag);
            jobs_seen++;
            if (job_queue[key].size() == 0) begin
              $display("ERROR: unexpected job: %s", describe(job));
              errors++;
              active_job <= 0;
            end else begin
              int index;
              index = job_queue[key].pop_front();
              if (job !== expected_job[index]) begin
                $display("ERROR: job mismatch\n  got      %s\n  expected %s", describe(job),
                       describe(expected_job[index]));
                errors++;
              end
              active_job <= index;
            end
            fft_state <= FFT_LOAD;
            busy_clocks <= LOAD_DELAY + (64 << job.sf_index);
          end
        end
        FFT_LOAD: begin
          busy_clocks <= busy_clocks - 1;
          if (busy_clocks == 1) begin
            out_start <= 1'b1;
            out_job <= expected_job[active_job];
            pair_index <= 0;
            pair_count <= 64 << expected_job[active_job].sf_index;
            fft_state <= FFT_STREAM;
          end
        end
        FFT_STREAM: begin
          logic [63:0] pair;
          pair = spectrum[spectrum_base[active_job] + pair_index];
          out_valid <= 1'b1;
          out_bin <= 9'(pair_index);
          out_low <= pair[63:32];
          out_high <= pair[31:0];
          out_last <= pair_index == pair_count - 1;
          pair_index <= pair_index + 1;
          if (pair_index == pair_count - 1) begin
            fft_state <= FFT_DRAIN;
            busy_clocks <= 8;
          end
        end
        FFT_DRAIN: begin
          busy_clocks <= busy_clocks - 1;
          if (busy_clocks == 1) begin
            fft_state <= FFT_IDLE;
          end
        end
        default: fft_state <= FFT_IDLE;
      endcase
    end
  end

  // SYMBOL DECODER
  int header_delay;
  int header_for;

  assign block_ready = rst_n;

  always_ff @(posedge clk) begin
    header_valid <= 1'b0;
    if (!rst_n) begin
      header_delay <= 0;
    end else begin
      if (header_delay > 0) begin
        header_delay <= header_delay - 1;
        if (header_delay == 1) begin
          header_t header;
          int      found;
          found = -1;
          for (int k = 0; k < header_queue.size() && found < 0; k++) begin
            if (header_queue[k].context_number == header_for) found = k;
          end
          header = header_queue[found];
          header_queue.delete(found);
          header_valid <= 1'b1;
          header_context <= 5'(header_for);
          header_ok <= header.ok[0];
          payload_blocks <= 7'(header.blocks);
          header_cr <= 3'(header.cr);
        end
      end
      if (block_valid && block_ready) begin
        int found;
        blocks_seen++;
        found = -1;
        for (int k = 0; k < block_queue.size() && found < 0; k++) begin
          if (block_queue[k].context_number == int'(block_context)) found = k;
        end
        if (found < 0) begin
          $display("ERROR: unexpected block of context %0d", block_context);
          errors++;
        end else begin
          block_t expected;
          expected = block_queue[found];
          block_queue.delete(found);
          if (block_kind != 2'(expected.kind) || block_channel != 2'(expected.channel)
              || block_sf_index != 2'(expected.sf_index) || block_level != 8'(expected.level)
              || block_timestamp != expected.timestamp || block_symbols != expected.symbols) begin
            $display("ERROR: block mismatch on context %0d: kind %0d/%0d level %0d/%0d timestamp %0d/%0d symbols %h/%h",
                   block_context, block_kind, expected.kind, block_level, expected.level,
                   block_timestamp, expected.timestamp, block_symbols, expected.symbols);
            errors++;
          end
          if (block_kind == 2'd0) begin
            header_delay <= 6;
            header_for <= int'(block_context);
          end
        end
      end
    end
  end

  // EVENTS THAT MUST NOT HAPPEN
  always_ff @(posedge clk) begin
    if (rst_n && sample_overrun) begin
      $display("ERROR: sample overrun at %0t: demod %0d skipped %0d late %0d", $time,
               u_receiver.u_job_scheduler.overrun, u_receiver.u_job_scheduler.window_skipped,
               u_receiver.u_job_scheduler.detection_late);
      errors++;
    end
    if (rst_n && detection_dropped) begin
      $display("ERROR: detection dropped");
      errors++;
    end
  end

  // RUN
  initial begin
    int last_progress;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    last_progress = 0;
    while (1) begin
      @(posedge clk);
      if (ring_written[stream_channel] + 4 > 32'(total_samples) && fft_state == FFT_IDLE
          && !job_valid) begin
        last_progress++;
        if (last_progress > 20000) break;
      end else begin
        last_progress = 0;
      end
    end
    for (int key = 0; key < 32; key++) begin
      if (job_queue[key].size() != 0) begin
        $display("ERROR: %0d expected jobs of key %0d never came, next %s", job_queue[key].size(), key,
               describe(expected_job[job_queue[key][0]]));
        errors++;
      end
    end
    if (blocks_seen != blocks_expected) begin
      $display("ERROR: %0d blocks seen, %0d expected", blocks_seen, blocks_expected);
      errors++;
    end
    $display("%0d jobs, %0d blocks, %0d errors, contexts in use %0d", jobs_seen, blocks_seen,
             errors, contexts_in_use);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
