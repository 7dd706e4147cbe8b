// Core register bank behind the ring handshake, with event counters and the interrupt level.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_request,           // ring_clk level
  input  logic        core_write,             // held with core_request
  input  logic [7:0]  core_address,           // held with core_request
  input  logic [31:0] core_write_data,        // held with core_request
  output logic        core_acknowledge,
  output logic        core_aborted,           // held with core_acknowledge
  output logic [31:0] core_read_data,         // held with core_acknowledge
  input  logic        sample_overrun,
  input  logic        detection_dropped,
  input  logic        record_dropped,
  input  logic        crc_error,
  input  logic        header_error,
  input  logic        packet_ok,
  input  logic [7:0]  contexts_in_use,
  input  logic        fft_busy,
  input  logic [15:0] fft_cycles_1024,
  input  logic        fft_cycles_1024_valid,
  input  logic [4:0]  record_count,
  input  logic [4:0]  buffer_free,
  output logic        record_read,
  input  logic [31:0] record_read_data,
  input  logic        record_read_valid,
  output logic [3:0]  channel_enable,
  output logic [3:0]  sf_enable,
  output logic [7:0]  sync_word,
  output logic        irq
);

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_CHANNEL_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_SYNC_WORD = 8'h11;
  localparam logic [7:0] ADDRESS_IRQ_MASK = 8'h12;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h13;
  localparam logic [7:0] ADDRESS_RECORD_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_RECORD_DATA = 8'h15;
  localparam logic [7:0] ADDRESS_BUFFER_FREE = 8'h16;
  localparam logic [7:0] ADDRESS_SAMPLE_OVERRUNS = 8'h18;
  localparam logic [7:0] ADDRESS_DETECTIONS_DROPPED = 8'h19;
  localparam logic [7:0] ADDRESS_RECORDS_DROPPED = 8'h1A;
  localparam logic [7:0] ADDRESS_CRC_ERRORS = 8'h1B;
  localparam logic [7:0] ADDRESS_HEADER_ERRORS = 8'h1C;
  localparam logic [7:0] ADDRESS_CONTEXTS = 8'h1D;
  localparam logic [7:0] ADDRESS_FFT_BUSY_CYCLES = 8'h1E;
  localparam logic [7:0] ADDRESS_CYCLE_COUNT = 8'h1F;
  localparam logic [7:0] ADDRESS_FFT_CYCLES_1024 = 8'h20;
  localparam logic [7:0] ADDRESS_PACKETS_OK = 8'h21;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_RECORD,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t access_state;

  // HANDSHAKE
  logic       request_sync;
  logic [1:0] settle_count;
  logic       settled;
  logic       armed;                  // request seen low since reset or the last access
  logic       access_start;
  logic       stale_request;
  logic       write_strobe;
  logic       record_pop;
  logic [31:0] register_read_data;

  // The synchronizer leaves reset showing a request, so nothing is decided
  // until its stages hold real samples. A request that is then high without
  // having been low is left over from before the reset: it is acknowledged as
  // aborted and never executed.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_request),
    .sync_out (request_sync)
  );

  assign settled = (settle_count == 2'd2);
  assign access_start = (access_state == ACCESS_IDLE) && settled && request_sync && armed;
  assign stale_request = (access_state == ACCESS_IDLE) && settled && request_sync && !armed;
  assign write_strobe = access_start && core_write;
  assign record_pop = access_start && !core_write && (core_address == ADDRESS_RECORD_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      settle_count <= '0;
      armed <= 1'b0;
      core_acknowledge <= 1'b0;
      record_read <= 1'b0;
    end else begin
      record_read <= record_pop;
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (settled && !request_sync) begin
            armed <= 1'b1;
          end
          if (stale_request) begin
            core_acknowledge <= 1'b1;
            access_state <= ACCESS_ACKNOWLEDGE;
          end else if (access_start) begin
            armed <= 1'b0;
            if (record_pop) begin
              access_state <= ACCESS_RECORD;
            end else begin
              core_acknowledge <= 1'b1;
              access_state <= ACCESS_ACKNOWLEDGE;
            end
          end
        end

        ACCESS_RECORD: begin
          if (record_read_valid) begin
            core_acknowledge <= 1'b1;
            access_state <= ACCESS_ACKNOWLEDGE;
          end
        end

        ACCESS_ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_acknowledge <= 1'b0;
            armed <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data and the abort flag have no reset: they must stay valid for the
  // ring side when a core reset arrives just after the acknowledge.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_start || stale_request || (access_state == ACCESS_RECORD)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (stale_request) begin
      core_aborted <= 1'b1;
    end else if (access_start) begin
      core_aborted <= 1'b0;
    end
    if (access_start) begin
      core_read_data <= register_read_data;
    end else if ((access_state == ACCESS_RECORD) && record_read_valid) begin
      core_read_data <= record_read_data;
    end
  end

  // WRITE DECODE
  logic clear_sample_overruns;
  logic clear_detections_dropped;
  logic clear_records_dropped;
  logic clear_crc_errors;
  logic clear_header_errors;
  logic clear_high_water;
  logic clear_fft_busy;
  logic clear_packets_ok;
  logic [5:0] irq_clear;

  assign clear_sample_overruns = write_strobe && (core_address == ADDRESS_SAMPLE_OVERRUNS);
  assign clear_detections_dropped = write_strobe && (core_address == ADDRESS_DETECTIONS_DROPPED);
  assign clear_records_dropped = write_strobe && (core_address == ADDRESS_RECORDS_DROPPED);
  assign clear_crc_errors = write_strobe && (core_address == ADDRESS_CRC_ERRORS);
  assign clear_header_errors = write_strobe && (core_address == ADDRESS_HEADER_ERRORS);
  assign clear_high_water = write_strobe && (core_address == ADDRESS_CONTEXTS);
  assign clear_fft_busy = write_strobe && (core_address == ADDRESS_FFT_BUSY_CYCLES);
  assign clear_packets_ok = write_strobe && (core_address == ADDRESS_PACKETS_OK);
  assign irq_clear = (write_strobe && (core_address == ADDRESS_IRQ_STATUS)) ? core_write_data[5:0] : 6'd0;

  // CONFIGURATION
  logic [5:0] irq_mask;
  logic       write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 4'hF;
      sf_enable <= 4'hF;
      sync_word <= 8'h12;
      irq_mask <= '0;
    end else if (write_strobe) begin
      case (core_address)
        ADDRESS_CHANNEL_ENABLE: begin
          channel_enable <= core_write_data[3:0];
          sf_enable <= core_write_data[11:8];
        end
        ADDRESS_SYNC_WORD: begin
          sync_word <= core_write_data[7:0];
        end
        ADDRESS_IRQ_MASK: begin
          irq_mask <= core_write_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // EVENT COUNTERS
  logic [31:0] sample_overruns;
  logic [31:0] detections_dropped;
  logic [31:0] records_dropped;
  logic [31:0] crc_errors;
  logic [31:0] header_errors;
  logic [31:0] packets_ok;
  logic [31:0] fft_busy_cycles;
  logic [31:0] cycle_count;

  register_counter u_sample_overruns (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_sample_overruns),
    .increment (sample_overrun),
    .count     (sample_overruns)
  );

  register_counter u_detections_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_detections_dropped),
    .increment (detection_dropped),
    .count     (detections_dropped)
  );

  register_counter u_records_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_records_dropped),
    .increment (record_dropped),
    .count     (records_dropped)
  );

  register_counter u_crc_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_crc_errors),
    .increment (crc_error),
    .count     (crc_errors)
  );

  register_counter u_header_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_header_errors),
    .increment (header_error),
    .count     (header_errors)
  );

  register_counter u_packets_ok (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_packets_ok),
    .increment (packet_ok),
    .count     (packets_ok)
  );

  register_counter u_fft_busy_cycles (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_fft_busy),
    .increment (fft_busy),
    .count     (fft_busy_cycles)
  );

  register_counter #(
    .GATED (1'b0)
  ) u_cycle_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_fft_busy),
    .increment (1'b1),
    .count     (cycle_count)
  );

  // LEVELS AND CAPTURES
  logic [7:0]  contexts_high_water;
  logic [15:0] fft_cycles_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contexts_high_water <= '0;
    end else if (clear_high_water) begin
      contexts_high_water <= '0;
    end else if (contexts_in_use > contexts_high_water) begin
      contexts_high_water <= contexts_in_use;
    end
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fft_cycles_1024_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_cycles_last <= '0;
    end else if (fft_cycles_1024_valid) begin
      fft_cycles_last <= fft_cycles_1024;
    end
  end

  // INTERRUPT
  logic [4:0] record_count_previous;
  logic       record_ready;
  logic [5:0] irq_events;
  logic [5:0] irq_status;

  assign record_ready = (record_count > record_count_previous);
  assign irq_events = {header_error, crc_error, record_dropped, detection_dropped, sample_overrun, record_ready};

  // An event in the cycle of a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count_previous <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      record_count_previous <= record_count;
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_mask);
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (core_address)
      ADDRESS_CHANNEL_ENABLE: register_read_data = {20'd0, sf_enable, 4'd0, channel_enable};
      ADDRESS_SYNC_WORD: register_read_data = {24'd0, sync_word};
      ADDRESS_IRQ_MASK: register_read_data = {26'd0, irq_mask};
      ADDRESS_IRQ_STATUS: register_read_data = {26'd0, irq_status};
      ADDRESS_RECORD_COUNT: register_read_data = {27'd0, record_count};
      ADDRESS_BUFFER_FREE: register_read_data = {27'd0, buffer_free};
      ADDRESS_SAMPLE_OVERRUNS: register_read_data = sample_overruns;
      ADDRESS_DETECTIONS_DROPPED: register_read_data = detections_dropped;
      ADDRESS_RECORDS_DROPPED: register_read_data = records_dropped;
      ADDRESS_CRC_ERRORS: register_read_data = crc_errors;
      ADDRESS_HEADER_ERRORS: register_read_data = header_errors;
      ADDRESS_CONTEXTS: register_read_data = {16'd0, contexts_high_water, contexts_in_use};
      ADDRESS_FFT_BUSY_CYCLES: register_read_data = fft_busy_cycles;
      ADDRESS_CYCLE_COUNT: register_read_data = cycle_count;
      ADDRESS_FFT_CYCLES_1024: register_read_data = {16'd0, fft_cycles_last};
      ADDRESS_PACKETS_OK: register_read_data = packets_ok;
      default: register_read_data = '0;
    endcase
  end

endmodule
