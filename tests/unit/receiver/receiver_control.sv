// The four receiver control units wired as in the core, for the unit bench.
module receiver_control
  import lapwing_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][31:0] ring_written,
  input  logic [3:0]       channel_enable,
  input  logic [3:0]       sf_enable,
  input  logic [7:0]       sync_word,

  output logic             job_valid,
  output job_t             job,
  input  logic             job_ready,

  input  logic             out_start,
  input  job_t             out_job,
  input  logic             out_valid,
  input  logic [8:0]       out_bin,
  input  point_t           out_low,
  input  point_t           out_high,
  input  logic             out_last,

  output logic             block_valid,
  input  logic             block_ready,
  output logic [4:0]       block_context,
  output logic [1:0]       block_kind,
  output logic [1:0]       block_abort_status,
  output logic [1:0]       block_channel,
  output logic [1:0]       block_sf_index,
  output logic [31:0]      block_timestamp,
  output logic [7:0]       block_level,
  output logic [79:0]      block_symbols,
  input  logic             header_valid,
  input  logic [4:0]       header_context,
  input  logic             header_ok,
  input  logic [6:0]       payload_blocks,
  input  logic [2:0]       header_cr,

  output logic             sample_overrun,
  output logic             detection_dropped,
  output logic [7:0]       contexts_in_use
);

  // CONTEXT FIELDS
  logic [NUM_CONTEXTS-1:0]       context_wants_job;
  logic [NUM_CONTEXTS-1:0]       context_up_reference;
  logic [NUM_CONTEXTS-1:0][1:0]  context_channel;
  logic [NUM_CONTEXTS-1:0][1:0]  context_sf_index;
  logic [NUM_CONTEXTS-1:0][31:0] context_start;
  logic [NUM_CONTEXTS-1:0][23:0] context_start_frac;
  logic [NUM_CONTEXTS-1:0][23:0] context_freq;
  logic [NUM_CONTEXTS-1:0][15:0] context_drift;
  logic [NUM_CONTEXTS-1:0][2:0]  context_state;
  logic [NUM_CONTEXTS-1:0][3:0]  context_count;
  logic [NUM_CONTEXTS-1:0]       context_refresh;
  logic [NUM_CONTEXTS-1:0][1:0]  context_cr_minus_1;
  logic [NUM_CONTEXTS-1:0][6:0]  context_blocks_left;

  logic        issue_valid;
  logic [4:0]  issue_context;
  logic        issue_accept;
  logic        abort_valid;
  logic [4:0]  abort_context;

  logic        detection_valid;
  logic        detection_first;
  logic [1:0]  detection_channel;
  logic [1:0]  detection_sf_index;
  logic [31:0] detection_start;

  logic        result_valid;
  logic [9:0]  result_bin;
  logic [15:0] result_magnitude;
  logic [15:0] result_below;
  logic [15:0] result_above;

  logic        write_valid;
  logic [4:0]  write_context;
  logic [31:0] write_start;
  logic [23:0] write_start_frac;
  logic [23:0] write_freq;
  logic [15:0] write_drift;
  logic [2:0]  write_state;
  logic [3:0]  write_count;
  logic        write_refresh;
  logic [6:0]  write_blocks_left;
  logic        write_pending;
  logic        write_level_enable;
  logic [7:0]  write_level;
  logic        write_timestamp_enable;
  logic [11:0] write_timestamp_low;
  logic        write_symbol_enable;
  logic [2:0]  write_slot;
  logic [9:0]  write_symbol;

  job_scheduler #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_job_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ring_written         (ring_written),
    .channel_enable       (channel_enable),
    .sf_enable            (sf_enable),
    .context_wants_job    (context_wants_job),
    .context_up_reference (context_up_reference),
    .context_channel      (context_channel),
    .context_sf_index     (context_sf_index),
    .context_start        (context_start),
    .context_start_frac   (context_start_frac),
    .context_freq         (context_freq),
    .context_drift        (context_drift),
    .issue_valid          (issue_valid),
    .issue_context        (issue_context),
    .issue_accept         (issue_accept),
    .abort_valid          (abort_valid),
    .abort_context        (abort_context),
    .job_valid            (job_valid),
    .job                  (job),
    .job_ready            (job_ready),
    .sample_overrun       (sample_overrun)
  );

  peak_search u_peak_search (
    .clk                (clk),
    .rst_n              (rst_n),
    .out_start          (out_start),
    .out_job            (out_job),
    .out_valid          (out_valid),
    .out_bin            (out_bin),
    .out_low            (out_low),
    .out_high           (out_high),
    .out_last           (out_last),
    .detection_valid    (detection_valid),
    .detection_first    (detection_first),
    .detection_channel  (detection_channel),
    .detection_sf_index (detection_sf_index),
    .detection_start    (detection_start),
    .result_valid       (result_valid),
    .result_bin         (result_bin),
    .result_magnitude   (result_magnitude),
    .result_below       (result_below),
    .result_above       (result_above)
  );

  fine_sync #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_fine_sync (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sync_word              (sync_word),
    .out_start              (out_start),
    .out_job                (out_job),
    .out_last               (out_last),
    .result_valid           (result_valid),
    .result_bin             (result_bin),
    .result_magnitude       (result_magnitude),
    .result_below           (result_below),
    .result_above           (result_above),
    .context_state          (context_state),
    .context_count          (context_count),
    .context_refresh        (context_refresh),
    .context_cr_minus_1     (context_cr_minus_1),
    .context_blocks_left    (context_blocks_left),
    .write_valid            (write_valid),
    .write_context          (write_context),
    .write_start            (write_start),
    .write_start_frac       (write_start_frac),
    .write_freq             (write_freq),
    .write_drift            (write_drift),
    .write_state            (write_state),
    .write_count            (write_count),
    .write_refresh          (write_refresh),
    .write_blocks_left      (write_blocks_left),
    .write_pending          (write_pending),
    .write_level_enable     (write_level_enable),
    .write_level            (write_level),
    .write_timestamp_enable (write_timestamp_enable),
    .write_timestamp_low    (write_timestamp_low),
    .write_symbol_enable    (write_symbol_enable),
    .write_slot             (write_slot),
    .write_symbol           (write_symbol)
  );

  context_table #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_context_table (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .detection_valid        (detection_valid),
    .detection_first        (detection_first),
    .detection_channel      (detection_channel),
    .detection_sf_index     (detection_sf_index),
    .detection_start        (detection_start),
    .detection_dropped      (detection_dropped),
    .write_valid            (write_valid),
    .write_context          (write_context),
    .write_start            (write_start),
    .write_start_frac       (write_start_frac),
    .write_freq             (write_freq),
    .write_drift            (write_drift),
    .write_state            (write_state),
    .write_count            (write_count),
    .write_refresh          (write_refresh),
    .write_blocks_left      (write_blocks_left),
    .write_pending          (write_pending),
    .write_level_enable     (write_level_enable),
    .write_level            (write_level),
    .write_timestamp_enable (write_timestamp_enable),
    .write_timestamp_low    (write_timestamp_low),
    .write_symbol_enable    (write_symbol_enable),
    .write_slot             (write_slot),
    .write_symbol           (write_symbol),
    .context_wants_job      (context_wants_job),
    .context_up_reference   (context_up_reference),
    .context_channel        (context_channel),
    .context_sf_index       (context_sf_index),
    .context_start          (context_start),
    .context_start_frac     (context_start_frac),
    .context_freq           (context_freq),
    .context_drift          (context_drift),
    .context_state          (context_state),
    .context_count          (context_count),
    .context_refresh        (context_refresh),
    .context_cr_minus_1     (context_cr_minus_1),
    .context_blocks_left    (context_blocks_left),
    .issue_valid            (issue_valid),
    .issue_context          (issue_context),
    .issue_accept           (issue_accept),
    .abort_valid            (abort_valid),
    .abort_context          (abort_context),
    .block_valid            (block_valid),
    .block_ready            (block_ready),
    .block_context          (block_context),
    .block_kind             (block_kind),
    .block_abort_status     (block_abort_status),
    .block_channel          (block_channel),
    .block_sf_index         (block_sf_index),
    .block_timestamp        (block_timestamp),
    .block_level            (block_level),
    .block_symbols          (block_symbols),
    .header_valid           (header_valid),
    .header_context         (header_context),
    .header_ok              (header_ok),
    .payload_blocks         (payload_blocks),
    .header_cr              (header_cr),
    .contexts_in_use        (contexts_in_use)
  );

endmodule
