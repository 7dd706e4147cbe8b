// Demodulator core: sample path, FFT receiver, decoder, packet buffer, register ring and BIST.
module lapwing_core
  import lapwing_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic [7:0] smp_data,
  input  logic       smp_valid,
  input  logic [1:0] smp_chan,
  input  logic       smp_first,
  input  logic       ring_clk,
  input  logic [3:0] ring_in,
  input  logic       ring_in_frame,
  output logic [3:0] ring_out,
  output logic       ring_out_frame,
  output logic       irq,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // CLOCKS
  logic smp_clk_muxed;
  logic ring_clk_muxed;

  clock_mux u_smp_clock_mux (
    .functional_clk (smp_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (smp_clk_muxed)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (ring_clk_muxed)
  );

  // RESETS
  logic core_rst_n;
  logic sample_rst_n;
  logic fifo_read_clear;
  logic fifo_write_clear;
  logic ring_rst_n;
  logic mbist_rst_n;
  logic core_in_reset;
  logic sample_in_reset;
  logic core_soft_reset;
  logic sample_soft_reset;
  logic mbist_busy;

  reset_control u_reset_control (
    .clk               (clk),
    .smp_clk           (smp_clk_muxed),
    .ring_clk          (ring_clk_muxed),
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

  // MEMORY PORTS
  logic [3:0]       ring_mem_enable;
  logic [3:0]       ring_write_enable;
  logic [3:0]       ring_read_enable;
  logic [3:0][8:0]  ring_address;
  logic [3:0][63:0] ring_write_data;
  logic [3:0][63:0] ring_read_data;

  logic [3:0]       bank_mem_enable;
  logic [3:0]       bank_write_enable;
  logic [3:0]       bank_read_enable;
  logic [3:0][8:0]  bank_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;

  logic        packet_mem_enable;
  logic        packet_write_enable;
  logic        packet_read_enable;
  logic [8:0]  packet_address;
  logic [31:0] packet_write_data;
  logic [31:0] packet_read_data;

  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [8:0]  bist_address;
  logic [63:0] bist_write_data;

  // SAMPLE PATH
  logic        capture_valid;
  logic [17:0] capture_data;
  logic        fifo_read_valid;
  logic [17:0] fifo_read_data;
  logic        fifo_read_pop;
  logic        fifo_overflow;
  logic [3:0]  channel_enable;
  logic [3:0]  sf_enable;
  logic [7:0]  sync_word;

  logic [3:0][31:0] ring_written;
  logic [3:0][31:0] sample_count_next;
  logic             ring_read_request;
  logic [1:0]       ring_read_channel;
  logic [8:0]       ring_read_address;
  logic             ring_read_grant;
  logic [63:0]      ring_read_data_out;
  logic             ring_read_valid;

  sample_capture u_sample_capture (
    .smp_clk     (smp_clk_muxed),
    .smp_rst_n   (sample_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_chan    (smp_chan),
    .smp_first   (smp_first),
    .write_valid (capture_valid),
    .write_data  (capture_data)
  );

  sample_fifo u_sample_fifo (
    .smp_clk     (smp_clk_muxed),
    .smp_rst_n   (sample_rst_n),
    .write_clear (fifo_write_clear),
    .write_valid (capture_valid),
    .write_data  (capture_data),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .read_clear  (fifo_read_clear),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_pop    (fifo_read_pop),
    .overflow    (fifo_overflow)
  );

  sample_ring u_sample_ring (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .channel_enable    (channel_enable),
    .read_valid        (fifo_read_valid),
    .read_data         (fifo_read_data),
    .read_pop          (fifo_read_pop),
    .ring_written      (ring_written),
    .sample_count_next (sample_count_next),
    .ring_read_request (ring_read_request),
    .ring_read_channel (ring_read_channel),
    .ring_read_address (ring_read_address),
    .ring_read_grant   (ring_read_grant),
    .ring_read_data    (ring_read_data_out),
    .ring_read_valid   (ring_read_valid),
    .ram_mem_enable    (ring_mem_enable),
    .ram_write_enable  (ring_write_enable),
    .ram_read_enable   (ring_read_enable),
    .ram_address       (ring_address),
    .ram_write_data    (ring_write_data),
    .ram_read_data     (ring_read_data)
  );

  // JOBS, DECHIRP AND FFT
  logic   job_valid;
  job_t   job;
  logic   job_ready;
  logic   load_ready;
  logic   load_start;
  job_t   load_job;
  logic   load_valid;
  logic [9:0] load_index;
  point_t load_point_0;
  point_t load_point_1;
  logic   load_last;
  logic   fft_out_start;
  job_t   fft_out_job;
  logic   fft_out_valid;
  logic [8:0] fft_out_bin;
  point_t fft_out_low;
  point_t fft_out_high;
  logic   fft_out_last;
  logic   fft_busy;
  logic [15:0] fft_cycles_1024;
  logic   fft_cycles_1024_valid;

  dechirp u_dechirp (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .job_valid         (job_valid),
    .job               (job),
    .job_ready         (job_ready),
    .ring_read_request (ring_read_request),
    .ring_read_channel (ring_read_channel),
    .ring_read_address (ring_read_address),
    .ring_read_grant   (ring_read_grant),
    .ring_read_data    (ring_read_data_out),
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

  fft_engine u_fft_engine (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .load_ready            (load_ready),
    .load_start            (load_start),
    .load_job              (load_job),
    .load_valid            (load_valid),
    .load_index            (load_index),
    .load_point_0          (load_point_0),
    .load_point_1          (load_point_1),
    .load_last             (load_last),
    .out_start             (fft_out_start),
    .out_job               (fft_out_job),
    .out_valid             (fft_out_valid),
    .out_bin               (fft_out_bin),
    .out_low               (fft_out_low),
    .out_high              (fft_out_high),
    .out_last              (fft_out_last),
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

  // RECEIVER
  logic        sample_overrun;
  logic        detection_dropped;
  logic [7:0]  contexts_in_use;
  logic        block_valid;
  logic        block_ready;
  logic [4:0]  block_context;
  logic [1:0]  block_kind;
  logic [1:0]  block_abort_status;
  logic [1:0]  block_channel;
  logic [1:0]  block_sf_index;
  logic [31:0] block_timestamp;
  logic [7:0]  block_level;
  logic [79:0] block_symbols;
  logic        header_valid;
  logic [4:0]  header_context;
  logic        header_ok;
  logic [6:0]  payload_blocks;
  logic [2:0]  header_cr;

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
    .rst_n                (core_rst_n),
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
    .rst_n              (core_rst_n),
    .out_start          (fft_out_start),
    .out_job            (fft_out_job),
    .out_valid          (fft_out_valid),
    .out_bin            (fft_out_bin),
    .out_low            (fft_out_low),
    .out_high           (fft_out_high),
    .out_last           (fft_out_last),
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
    .rst_n                  (core_rst_n),
    .sync_word              (sync_word),
    .out_start              (fft_out_start),
    .out_job                (fft_out_job),
    .out_last               (fft_out_last),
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
    .rst_n                  (core_rst_n),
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

  // DECODER AND PACKET BUFFER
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
  logic        record_read;
  logic [31:0] record_read_data;
  logic        record_read_valid;
  logic [4:0]  record_count;
  logic [4:0]  buffer_free;

  symbol_decoder #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_symbol_decoder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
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
    .mem_enable        (packet_mem_enable),
    .write_enable      (packet_write_enable),
    .read_enable       (packet_read_enable),
    .address           (packet_address),
    .write_data        (packet_write_data),
    .read_data         (packet_read_data)
  );

  // REGISTERS AND RING
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic        core_aborted;
  logic [31:0] core_read_data;
  logic        core_irq;
  logic        bist_request;
  logic        bist_acknowledge;
  logic [8:0]  bist_fail_mask;

  register_file u_register_file (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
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

  ring_interface #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_ring_interface (
    .ring_clk          (ring_clk_muxed),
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

  // BIST
  mbist u_mbist (
    .clk                  (clk),
    .rst_n                (mbist_rst_n),
    .scan_en              (scan_en),
    .start_request        (bist_request),
    .start_acknowledge    (bist_acknowledge),
    .fail_mask            (bist_fail_mask),
    .busy                 (mbist_busy),
    .bist_enable          (bist_enable),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write_enable    (bist_write_enable),
    .bist_read_enable     (bist_read_enable),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .sample_ram_read_data (ring_read_data),
    .fft_bank_read_data   (bank_read_data),
    .packet_ram_read_data (packet_read_data)
  );

  // SCAN
  // The chains are stitched in the layout flow, which connects these ports.
  assign scan_out = '0;

  // SAMPLE MEMORIES
  sram_512x64 u_sample_ram_0 (
    .clk               (clk),
    .mem_enable        (ring_mem_enable[0]),
    .write_enable      (ring_write_enable[0]),
    .read_enable       (ring_read_enable[0]),
    .address           (ring_address[0]),
    .write_data        (ring_write_data[0]),
    .read_data         (ring_read_data[0]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sample_ram_1 (
    .clk               (clk),
    .mem_enable        (ring_mem_enable[1]),
    .write_enable      (ring_write_enable[1]),
    .read_enable       (ring_read_enable[1]),
    .address           (ring_address[1]),
    .write_data        (ring_write_data[1]),
    .read_data         (ring_read_data[1]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sample_ram_2 (
    .clk               (clk),
    .mem_enable        (ring_mem_enable[2]),
    .write_enable      (ring_write_enable[2]),
    .read_enable       (ring_read_enable[2]),
    .address           (ring_address[2]),
    .write_data        (ring_write_data[2]),
    .read_data         (ring_read_data[2]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sample_ram_3 (
    .clk               (clk),
    .mem_enable        (ring_mem_enable[3]),
    .write_enable      (ring_write_enable[3]),
    .read_enable       (ring_read_enable[3]),
    .address           (ring_address[3]),
    .write_data        (ring_write_data[3]),
    .read_data         (ring_read_data[3]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  // FFT BANKS
  sram_512x32 u_fft_bank_0 (
    .clk               (clk),
    .mem_enable        (bank_mem_enable[0]),
    .write_enable      (bank_write_enable[0]),
    .read_enable       (bank_read_enable[0]),
    .address           (bank_address[0]),
    .write_data        (bank_write_data[0]),
    .read_data         (bank_read_data[0]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  sram_512x32 u_fft_bank_1 (
    .clk               (clk),
    .mem_enable        (bank_mem_enable[1]),
    .write_enable      (bank_write_enable[1]),
    .read_enable       (bank_read_enable[1]),
    .address           (bank_address[1]),
    .write_data        (bank_write_data[1]),
    .read_data         (bank_read_data[1]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  sram_512x32 u_fft_bank_2 (
    .clk               (clk),
    .mem_enable        (bank_mem_enable[2]),
    .write_enable      (bank_write_enable[2]),
    .read_enable       (bank_read_enable[2]),
    .address           (bank_address[2]),
    .write_data        (bank_write_data[2]),
    .read_data         (bank_read_data[2]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  sram_512x32 u_fft_bank_3 (
    .clk               (clk),
    .mem_enable        (bank_mem_enable[3]),
    .write_enable      (bank_write_enable[3]),
    .read_enable       (bank_read_enable[3]),
    .address           (bank_address[3]),
    .write_data        (bank_write_data[3]),
    .read_data         (bank_read_data[3]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  // PACKET MEMORY
  sram_512x32 u_packet_ram (
    .clk               (clk),
    .mem_enable        (packet_mem_enable),
    .write_enable      (packet_write_enable),
    .read_enable       (packet_read_enable),
    .address           (packet_address),
    .write_data        (packet_write_data),
    .read_data         (packet_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

endmodule
