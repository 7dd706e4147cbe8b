// Unit bench of the FFT engine against golden vectors, with the kit's SRAM model in the four banks.
module fft_engine_tb;
  import lapwing_pkg::*;

  localparam int MAX_JOBS = 256;
  localparam int MAX_WORDS = 1 << 18;
  localparam int QUIET_LIMIT = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // The reset falls just after the start, so that registers behind a closed clock gate see its edge.
  initial #1ps rst_n = 1'b0;

  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic             load_ready;
  logic             load_start = 1'b0;
  job_t             load_job = '0;
  logic             load_valid = 1'b0;
  logic [9:0]       load_index = '0;
  point_t           load_point_0 = '0;
  point_t           load_point_1 = '0;
  logic             load_last = 1'b0;
  logic             out_start;
  job_t             out_job;
  logic             out_valid;
  logic [8:0]       out_bin;
  point_t           out_low;
  point_t           out_high;
  logic             out_last;
  logic             fft_busy;
  logic [15:0]      fft_cycles_1024;
  logic             fft_cycles_1024_valid;
  logic [3:0]       bank_mem_enable;
  logic [3:0]       bank_write_enable;
  logic [3:0]       bank_read_enable;
  logic [3:0][8:0]  bank_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;

  fft_engine u_fft_engine (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .load_ready            (load_ready),
    .load_start            (load_start),
    .load_job              (load_job),
    .load_valid            (load_valid),
    .load_index            (load_index),
    .load_point_0          (load_point_0),
    .load_point_1          (load_point_1),
    .load_last             (load_last),
    .out_start             (out_start),
    .out_job               (out_job),
    .out_valid             (out_valid),
    .out_bin               (out_bin),
    .out_low               (out_low),
    .out_high              (out_high),
    .out_last              (out_last),
    .fft_busy              (fft_busy),
    .fft_cycles_1024       (fft_cycles_1024),
    .fft_cycles_1024_valid (fft_cycles_1024_valid),
    .bank_mem_enable       (bank_mem_enable),
    .bank_write_enable     (bank_write_enable),
    .bank_read_enable      (bank_read_enable),
    .bank_address          (bank_address),
    .bank_write_data       (bank_write_data),
    .bank_read_data        (bank_read_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_512x32 u_fft_bank (
      .clk               (clk),
      .mem_enable        (bank_mem_enable[bank]),
      .write_enable      (bank_write_enable[bank]),
      .read_enable       (bank_read_enable[bank]),
      .address           (bank_address[bank]),
      .write_data        (bank_write_data[bank]),
      .read_data         (bank_read_data[bank]),
      .bist_enable       (1'b0),
      .bist_mem_enable   (1'b0),
      .bist_write_enable (1'b0),
      .bist_read_enable  (1'b0),
      .bist_address      (9'd0),
      .bist_write_data   (32'd0)
    );
  end

  // VECTORS
  logic [127:0] jobs [MAX_JOBS];
  logic [31:0]  drive [MAX_JOBS];
  logic [31:0]  points [MAX_WORDS];
  logic [63:0]  expected [MAX_WORDS];
  logic [31:0]  count [1];
  int           point_base [MAX_JOBS];
  int           pair_base [MAX_JOBS];
  int           job_count;
  string        vectors;

  function automatic job_t job_of(int index);
    return job_t'(jobs[index][$bits(job_t)-1:0]);
  endfunction

  function automatic int size_of(int index);
    return 1 << (7 + int'(job_of(index).sf_index));
  endfunction

  initial begin
    int unsigned seed;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({vectors, "/count.memh"}, count);
    job_count = int'(count[0]);
    if (job_count < 1 || job_count > MAX_JOBS) begin
      $fatal(1, "bad job count %0d", job_count);
    end
    $readmemh({vectors, "/jobs.memh"}, jobs, 0, job_count - 1);
    $readmemh({vectors, "/drive.memh"}, drive, 0, job_count - 1);
    $readmemh({vectors, "/points.memh"}, points);
    $readmemh({vectors, "/expected.memh"}, expected);
    point_base[0] = 0;
    pair_base[0] = 0;
    for (int job = 1; job < job_count; job++) begin
      point_base[job] = point_base[job - 1] + size_of(job - 1);
      pair_base[job] = pair_base[job - 1] + size_of(job - 1) / 2;
    end
  end

  // RESETS IN TRAFFIC
  // With +reset_every=M the engine is reset during the spectrum of job M, the load of job 2M, the
  // spectrum of job 3M and so on, a random number of cycles in. Jobs in flight are then lost.
  logic resetting = 1'b0;
  int   reset_count = 0;
  int   reset_every = 0;
  int   loads_started = 0;
  int   output_order [$];
  int   output_job = -1;

  task automatic pulse_reset();
    rst_n = 1'b0;
    resetting = 1'b1;
    reset_count++;
    output_order.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    resetting = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (!$value$plusargs("reset_every=%d", reset_every)) begin
      reset_every = 0;
    end
    if (reset_every > 0) begin
      for (int target = reset_every; target < job_count - 1; target += reset_every) begin
        if ((target / reset_every) % 2 == 1) begin
          wait (output_job >= target && out_valid);
        end else begin
          wait (loads_started > target);
        end
        repeat ($urandom_range(40)) @(negedge clk);
        $display("reset at cycle %0d", cycle);
        pulse_reset();
      end
    end
  end

  // LOAD DRIVER
  // Every wait ends early on a reset, and the job being loaded is then dropped.
  logic driver_done = 1'b0;
  logic first_after_reset = 1'b0;

  task automatic next_cycle(inout logic aborted);
    @(negedge clk);
    if (resetting) begin
      aborted = 1'b1;
    end
  endtask

  task automatic load_one(int job, output logic aborted);
    int size;
    int delay;
    int gap_percent;
    int longest_gap;

    size = size_of(job);
    delay = first_after_reset ? 0 : int'(drive[job][15:0]);
    first_after_reset = 1'b0;
    longest_gap = int'(drive[job][23:16]);
    gap_percent = int'(drive[job][31:24]);
    aborted = resetting;

    while (!aborted && !load_ready) begin
      next_cycle(aborted);
    end
    for (int wait_cycle = 0; wait_cycle < delay && !aborted; wait_cycle++) begin
      next_cycle(aborted);
    end
    if (aborted) begin
      return;
    end

    load_start = 1'b1;
    load_job = job_of(job);
    output_order.push_back(job);
    loads_started = job + 1;
    next_cycle(aborted);
    load_start = 1'b0;

    for (int pair = 0; pair < size / 2 && !aborted; pair++) begin
      if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        for (int gap = $urandom_range(longest_gap, 1); gap > 0 && !aborted; gap--) begin
          next_cycle(aborted);
        end
        if (aborted) begin
          break;
        end
      end
      load_valid = 1'b1;
      load_index = 10'(2 * pair);
      load_point_0 = point_t'(points[point_base[job] + 2 * pair]);
      load_point_1 = point_t'(points[point_base[job] + 2 * pair + 1]);
      load_last = pair == size / 2 - 1;
      next_cycle(aborted);
      load_valid = 1'b0;
      load_last = 1'b0;
    end
  endtask

  initial begin
    logic aborted;

    repeat (5) @(negedge clk);
    for (int job = 0; job < job_count; job++) begin
      load_one(job, aborted);
      if (aborted) begin
        wait (!resetting);
        first_after_reset = 1'b1;
      end
    end
    driver_done = 1'b1;
  end

  // RESET BEHAVIOUR
  // While reset is asserted no port may take a transfer; load_ready returns in the second cycle after it.
  // Reset falls at a clock edge of the bench, so outputs are checked from the next edge on.
  int cycles_since_reset = 0;
  int cycles_in_reset = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      cycles_since_reset = 0;
      cycles_in_reset++;
      if (cycles_in_reset > 1 && {load_ready, out_start, out_valid, fft_busy, bank_mem_enable} !== '0) begin
        report_error("active output during reset");
      end
    end else begin
      cycles_in_reset = 0;
      cycles_since_reset++;
      if (cycles_since_reset == 1 && load_ready !== 1'b0) begin
        report_error("load_ready high in the first cycle after reset");
      end
      if (cycles_since_reset == 2 && load_ready !== 1'b1) begin
        report_error("load_ready low in the second cycle after reset");
      end
    end
  end

  // OUTPUT MONITOR
  int     errors = 0;
  int     jobs_checked = 0;
  int     job_errors = 0;
  int     next_bin = 0;
  logic   announced = 1'b0;
  logic   streaming = 1'b0;
  logic   reading = 1'b0;
  longint first_read_cycle = 0;
  longint last_progress = 0;
  int     passed_by_size [4] = '{default: 0};
  int     failed_by_size [4] = '{default: 0};
  int     cycles_1024 = 0;
  longint busy_cycles = 0;
  longint overlap_cycles = 0;
  int     queued_starts = 0;
  longint last_output_cycle = -1;
  logic   load_ready_before = 1'b0;
  logic   load_start_before = 1'b0;

  task automatic report_error(string message);
    errors++;
    job_errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d job %0d: %s", cycle, output_job, message);
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      announced = 1'b0;
      streaming = 1'b0;
      reading = 1'b0;
      load_ready_before = 1'b0;
      load_start_before = 1'b0;
      last_progress = cycle;
    end else begin
      busy_cycles += longint'(fft_busy);

      // Control outputs
      if ($isunknown({load_ready, out_start, out_valid, out_last, fft_busy, fft_cycles_1024_valid,
                      bank_mem_enable, bank_write_enable, bank_read_enable})) begin
        report_error("unknown value on a control output");
      end

      // Bank pins
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_read_enable[bank] && bank_write_enable[bank]) begin
          report_error($sformatf("bank %0d read and written in one cycle", bank));
        end
        if (bank_mem_enable[bank] != (bank_read_enable[bank] || bank_write_enable[bank])) begin
          report_error($sformatf("bank %0d enable mismatch", bank));
        end
      end

      // load_ready may only fall after a load_start
      if (load_ready_before && !load_start_before && !load_ready) begin
        report_error("load_ready fell without a load_start");
      end
      load_ready_before = load_ready;
      load_start_before = load_start;

      if (|bank_read_enable && !reading) begin
        reading = 1'b1;
        first_read_cycle = cycle;
        if (cycle == last_output_cycle + 1) begin
          queued_starts++;
        end
      end
      if (|bank_read_enable && |bank_write_enable && load_valid) begin
        overlap_cycles++;
      end

      if (out_start) begin
        if (streaming || announced) begin
          report_error("out_start while a spectrum is streaming");
        end
        job_errors = 0;
        if (output_order.size() == 0) begin
          output_job = -1;
          report_error("out_start with no job loaded");
        end else begin
          output_job = output_order[0];
          if (out_job !== job_of(output_job)) begin
            report_error("out_job differs from the loaded job");
          end
        end
        announced = 1'b1;
        next_bin = 0;
      end else if (announced && !out_valid) begin
        report_error("no pair in the cycle after out_start");
        announced = 1'b0;
      end

      if (fft_cycles_1024_valid && !(out_valid && out_last)) begin
        report_error("fft_cycles_1024_valid outside the last output");
      end

      if (out_valid) begin
        last_progress = cycle;
        if (!announced && !streaming) begin
          report_error("out_valid without out_start");
        end
        announced = 1'b0;
        streaming = 1'b1;
        if (output_job >= 0) begin
          if (out_bin !== 9'(next_bin)) begin
            report_error($sformatf("out_bin %0d, expected %0d", out_bin, next_bin));
          end
          if ({out_low, out_high} !== expected[pair_base[output_job] + next_bin]) begin
            report_error($sformatf("bin %0d: got %h %h expected %h", next_bin, out_low, out_high,
                                   expected[pair_base[output_job] + next_bin]));
          end
          if (out_last !== (next_bin == size_of(output_job) / 2 - 1)) begin
            report_error($sformatf("out_last %0d at bin %0d", out_last, next_bin));
          end
        end
        next_bin++;

        if (out_last && output_job >= 0) begin
          longint transform_cycles;
          int sf_index;
          transform_cycles = cycle - first_read_cycle + 1;
          sf_index = int'(job_of(output_job).sf_index);
          if (sf_index == 3) begin
            if (!fft_cycles_1024_valid || longint'(fft_cycles_1024) != transform_cycles) begin
              report_error($sformatf("fft_cycles_1024 %0d valid %0d, measured %0d",
                                     fft_cycles_1024, fft_cycles_1024_valid, transform_cycles));
            end
            if (transform_cycles > 5300) begin
              report_error($sformatf("1024 points took %0d cycles", transform_cycles));
            end
            cycles_1024 = int'(transform_cycles);
          end
          if (job_errors == 0) begin
            passed_by_size[sf_index]++;
          end else begin
            failed_by_size[sf_index]++;
          end
          $display("job %0d: N = %0d, %0d cycles from first read to last output, %s", output_job,
                   size_of(output_job), transform_cycles, job_errors == 0 ? "bit-exact" : "MISMATCH");
          void'(output_order.pop_front());
          jobs_checked++;
        end
        if (out_last) begin
          streaming = 1'b0;
          reading = 1'b0;
          last_output_cycle = cycle;
        end
      end else if (streaming) begin
        report_error("gap in the output stream");
        streaming = 1'b0;
      end
    end
  end

  // END OF TEST
  initial begin
    int passed;
    int failed;
    int dropped;

    wait (rst_n);
    while (!(driver_done && output_order.size() == 0) && cycle - last_progress < QUIET_LIMIT) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (output_order.size() != 0) begin
      report_error($sformatf("%0d loaded jobs gave no spectrum", output_order.size()));
    end
    if (fft_busy) begin
      report_error("fft_busy still high after the last job");
    end
    passed = 0;
    failed = 0;
    for (int sf_index = 0; sf_index < 4; sf_index++) begin
      $display("N = %4d: %0d bit-exact, %0d mismatching", 128 << sf_index, passed_by_size[sf_index],
               failed_by_size[sf_index]);
      passed += passed_by_size[sf_index];
      failed += failed_by_size[sf_index];
    end

    // A reset can lose the job being transformed and the one being loaded, no more.
    dropped = job_count - jobs_checked;
    $display("%0d resets, %0d jobs lost to them", reset_count, dropped);
    if (dropped > 2 * reset_count) begin
      report_error($sformatf("%0d jobs lost to %0d resets", dropped, reset_count));
    end
    $display("1024-point transform: %0d cycles; engine busy %0d of %0d cycles", cycles_1024, busy_cycles,
             cycle);
    $display("%0d cycles loaded while a transform read its banks, %0d jobs started right after the previous output",
             overlap_cycles, queued_starts);
    $display("%0d errors", errors);
    if (errors != 0 && failed == 0) begin
      failed = 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FFT unit bench failed");
    end
    $finish;
  end

endmodule
