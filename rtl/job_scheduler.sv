// Chooses the next FFT job: detection windows first, then demodulation symbols.
module job_scheduler
  import lapwing_pkg::*;
  import receiver_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0][31:0]              ring_written,
  input  logic [3:0]                    channel_enable,
  input  logic [3:0]                    sf_enable,

  // Context fields
  input  logic [NUM_CONTEXTS-1:0]       context_wants_job,
  input  logic [NUM_CONTEXTS-1:0]       context_up_reference,
  input  logic [NUM_CONTEXTS-1:0][1:0]  context_channel,
  input  logic [NUM_CONTEXTS-1:0][1:0]  context_sf_index,
  input  logic [NUM_CONTEXTS-1:0][31:0] context_start,
  input  logic [NUM_CONTEXTS-1:0][23:0] context_start_frac,
  input  logic [NUM_CONTEXTS-1:0][23:0] context_freq,
  input  logic [NUM_CONTEXTS-1:0][15:0] context_drift,

  // Issue and abort to the context table
  output logic                          issue_valid,
  output logic [4:0]                    issue_context,
  input  logic                          issue_accept,
  output logic                          abort_valid,
  output logic [4:0]                    abort_context,

  // Jobs to dechirp
  output logic                          job_valid,
  output job_t                          job,
  input  logic                          job_ready,

  output logic                          sample_overrun
);

  localparam int INDEX_BITS = $clog2(NUM_CONTEXTS);
  localparam int STREAMS = 16;

  logic slot_free;

  assign slot_free = !job_valid || job_ready;

  // DEMODULATION SCAN
  // One context per clock is checked, so a context is seen again after NUM_CONTEXTS
  // clocks and can never be in two stages of this pipeline.
  logic [INDEX_BITS-1:0] scan_index;
  logic [INDEX_BITS-1:0] fetch_context;
  logic                  fetch_wants;
  logic [1:0]            fetch_channel;
  logic [1:0]            fetch_sf_index;
  logic [15:0]           fetch_start;
  logic [INDEX_BITS-1:0] check_context;
  logic                  check_wants;
  logic [1:0]            check_sf_index;
  logic [15:0]           check_distance;
  logic [10:0]           check_need;
  logic                  check_behind;
  logic [INDEX_BITS-1:0] ready_context;
  logic                  ready;
  logic                  overrun;
  job_t                  ready_job;

  logic                  scan_wants;
  logic [1:0]            scan_channel;
  logic [1:0]            scan_sf_index;
  logic [15:0]           scan_start;

  always_comb begin
    scan_wants = 1'b0;
    scan_channel = '0;
    scan_sf_index = '0;
    scan_start = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (scan_index == INDEX_BITS'(i)) begin
        scan_wants = scan_wants | context_wants_job[i];
        scan_channel = scan_channel | context_channel[i];
        scan_sf_index = scan_sf_index | context_sf_index[i];
        scan_start = scan_start | context_start[i][15:0];
      end
    end
  end

  assign check_need = (11'd128 << check_sf_index) + 11'(READY_MARGIN);
  assign check_behind = !check_distance[15] && check_distance > 16'(RING_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
      fetch_context <= '0;
      fetch_wants <= 1'b0;
      fetch_channel <= '0;
      fetch_sf_index <= '0;
      fetch_start <= '0;
      check_context <= '0;
      check_wants <= 1'b0;
      check_sf_index <= '0;
      check_distance <= '0;
      ready_context <= '0;
      ready <= 1'b0;
      overrun <= 1'b0;
    end else begin
      scan_index <= scan_index == INDEX_BITS'(NUM_CONTEXTS - 1) ? '0 : scan_index + 1'b1;

      fetch_context <= scan_index;
      fetch_wants <= scan_wants;
      fetch_channel <= scan_channel;
      fetch_sf_index <= scan_sf_index;
      fetch_start <= scan_start;

      check_context <= fetch_context;
      check_wants <= fetch_wants;
      check_sf_index <= fetch_sf_index;
      check_distance <= ring_written[fetch_channel][15:0] - fetch_start;

      ready_context <= check_context;
      ready <= check_wants && !check_distance[15] && check_distance >= 16'(check_need)
               && !check_behind;
      overrun <= check_wants && check_behind;
    end
  end

  // The context select is a register, so only the field multiplexers lie before the job register.
  always_comb begin
    ready_job = '0;
    ready_job.demod = 1'b1;
    ready_job.tag = 5'(ready_context);
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (ready_context == INDEX_BITS'(i)) begin
        ready_job.channel = ready_job.channel | context_channel[i];
        ready_job.sf_index = ready_job.sf_index | context_sf_index[i];
        ready_job.up_reference = ready_job.up_reference | context_up_reference[i];
        ready_job.start = ready_job.start | context_start[i];
        ready_job.start_frac = ready_job.start_frac | context_start_frac[i];
        ready_job.freq = ready_job.freq | context_freq[i];
        ready_job.drift = ready_job.drift | {{8{context_drift[i][15]}}, context_drift[i]};
      end
    end
  end

  assign issue_valid = ready && slot_free && !detection_take;
  assign issue_context = 5'(ready_context);
  assign abort_valid = overrun;
  assign abort_context = 5'(ready_context);

  // DETECTION WINDOWS
  // A window of stream {channel, SF} is complete when the ring holds four samples past
  // its end, that is when ring_written = k x N + 4 with k >= 2.
  logic [3:0][9:0]     previous_word;
  logic [STREAMS-1:0]  window_done;
  logic [STREAMS-1:0]  pending;
  logic [STREAMS-1:0]  pending_clear;
  logic                window_skipped;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic new_word;

    assign new_word = ring_written[c][11:2] != previous_word[c];

    for (genvar s = 0; s < 4; s++) begin : g_sf
      localparam int SF = 7 + s;

      assign window_done[4*c + s] = new_word && channel_enable[c] && sf_enable[s]
                                    && ring_written[c][SF-1:0] == SF'(4)
                                    && ring_written[c][31:SF+1] != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      pending <= '0;
      window_skipped <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        previous_word[c] <= ring_written[c][11:2];
      end
      pending <= (pending & ~pending_clear) | window_done;
      window_skipped <= |(pending & ~pending_clear & window_done);
    end
  end

  // DETECTION PICK
  logic       pick_valid;
  logic [3:0] pick_stream;
  logic       window_valid;
  logic [3:0] window_stream;
  logic [31:0] window_start;
  logic [15:0] window_written;
  logic [3:0] lowest;
  logic       any_pending;
  logic [31:0] pick_written;
  logic [31:0] pick_end;
  logic [10:0] pick_points;

  // The shortest windows go first, because an SF7 window must leave before the next one
  // completes 128 samples later, while an SF10 window may wait for eight of them. Windows of
  // every stream complete together at multiples of 1,024 samples.
  always_comb begin
    lowest = '0;
    for (int s = 3; s >= 0; s--) begin
      for (int c = 3; c >= 0; c--) begin
        if (pending[4*c + s]) begin
          lowest = 4'(4*c + s);
        end
      end
    end
  end

  assign any_pending = |pending;
  assign pick_written = ring_written[pick_stream[3:2]];
  assign pick_points = 11'd128 << pick_stream[1:0];
  assign pick_end = (pick_written - 32'd4) & ~32'(pick_points - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_stream <= '0;
      window_valid <= 1'b0;
      window_stream <= '0;
      window_start <= '0;
      window_written <= '0;
    end else begin
      pick_valid <= any_pending;
      pick_stream <= lowest;
      window_valid <= pick_valid;
      window_stream <= pick_stream;
      window_start <= pick_end - 32'(pick_points);
      window_written <= pick_written[15:0];
    end
  end

  // DETECTION COMMIT
  logic        detection_take;
  logic        detection_late;
  logic [15:0] window_distance;

  assign window_distance = window_written - window_start[15:0];
  logic        detection_drop;

  // Detection windows go ahead of demodulation jobs. At 500 kHz an SF7 window is lost
  // 30,208 core cycles after it completes, while a demodulation job can wait 225,616, and
  // detection takes at most about 30% of the engine, so demodulation is never starved.
  assign detection_late = window_distance > 16'(RING_LIMIT);
  assign detection_take = window_valid && pending[window_stream] && !detection_late && slot_free;
  assign detection_drop = window_valid && pending[window_stream] && detection_late;

  always_comb begin
    pending_clear = '0;
    if (detection_take || detection_drop) begin
      pending_clear[window_stream] = 1'b1;
    end
  end

  // JOB REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job <= '0;
      sample_overrun <= 1'b0;
    end else begin
      sample_overrun <= overrun || window_skipped || detection_drop;
      if (issue_valid && issue_accept) begin
        job_valid <= 1'b1;
        job <= ready_job;
      end else if (detection_take) begin
        job_valid <= 1'b1;
        job.demod <= 1'b0;
        job.tag <= {1'b0, window_stream};
        job.channel <= window_stream[3:2];
        job.sf_index <= window_stream[1:0];
        job.up_reference <= 1'b0;
        job.start <= window_start;
        job.start_frac <= '0;
        job.freq <= '0;
        job.drift <= '0;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

endmodule
