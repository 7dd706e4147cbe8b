// Fine timing, frequency and drift update of a context after each demodulation job.
module fine_sync
  import lapwing_pkg::*;
  import receiver_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sync_word,

  // Job of each transform and its end
  input  logic        out_start,
  input  job_t        out_job,
  input  logic        out_last,

  // Peak of a demodulation job
  input  logic        result_valid,
  input  logic [9:0]  result_bin,
  input  logic [15:0] result_magnitude,
  input  logic [15:0] result_below,
  input  logic [15:0] result_above,

  // Control fields of every context
  input  logic [NUM_CONTEXTS-1:0][2:0] context_state,
  input  logic [NUM_CONTEXTS-1:0][3:0] context_count,
  input  logic [NUM_CONTEXTS-1:0]      context_refresh,
  input  logic [NUM_CONTEXTS-1:0][1:0] context_cr_minus_1,
  input  logic [NUM_CONTEXTS-1:0][6:0] context_blocks_left,

  // Fine-sync write port of the context table
  output logic        write_valid,
  output logic [4:0]  write_context,
  output logic [31:0] write_start,
  output logic [23:0] write_start_frac,
  output logic [23:0] write_freq,
  output logic [15:0] write_drift,
  output logic [2:0]  write_state,
  output logic [3:0]  write_count,
  output logic        write_refresh,
  output logic [6:0]  write_blocks_left,
  output logic        write_pending,
  output logic        write_level_enable,
  output logic [7:0]  write_level,
  output logic        write_timestamp_enable,
  output logic [11:0] write_timestamp_low,
  output logic        write_symbol_enable,
  output logic [2:0]  write_slot,
  output logic [9:0]  write_symbol
);

  // Correction kinds
  localparam logic [2:0] CORRECT_NONE = 3'd0;
  localparam logic [2:0] CORRECT_UPCHIRP = 3'd1;
  localparam logic [2:0] CORRECT_SFD0 = 3'd2;
  localparam logic [2:0] CORRECT_SFD1 = 3'd3;
  localparam logic [2:0] CORRECT_TRACK = 3'd4;

  localparam int LATENCY_LIMIT = 24;

  // JOB
  // The job stays valid until the next transform starts, long after its write.
  job_t job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= '0;
    end else if (out_start) begin
      job <= out_job;
    end
  end

  // DECISION
  // Every test uses integer bins only, so the next state is known before the fraction.
  logic [4:0]         tag;
  logic [1:0]         sf_index;
  logic [10:0]        points;
  logic [9:0]         bin_mask;
  context_state_t     state;
  logic [3:0]         count;
  logic               refresh;
  logic [1:0]         cr_minus_1;
  logic [6:0]         blocks_left;
  logic signed [10:0] peak_signed;
  logic signed [10:0] sync_offset_0;
  logic signed [10:0] sync_offset_1;
  logic [9:0]         sync_symbol_0;
  logic [9:0]         sync_symbol_1;
  logic               peak_near;
  logic               sync_near_0;
  logic               sync_near_1;
  logic               sync_edge_0;
  logic               sync_edge_1;
  logic               within_quarter;

  context_state_t     next_state;
  logic [3:0]         next_count;
  logic [3:0]         preamble_count;
  logic [6:0]         next_blocks_left;
  logic               next_pending;
  logic [2:0]         correction_kind;
  logic signed [10:0] residual_bins;
  logic               store_symbol;
  logic [3:0]         block_end;

  function automatic logic signed [10:0] wrap_signed(input logic [9:0] value, input logic [1:0] sf);
    logic [10:0] size;
    size = 11'd128 << sf;
    return {1'b0, value} >= (size >> 1) ? $signed({1'b0, value} - size) : $signed({1'b0, value});
  endfunction

  function automatic logic magnitude_within(input logic signed [10:0] value, input logic [10:0] limit);
    logic [10:0] magnitude;
    magnitude = value[10] ? 11'(-value) : 11'(value);
    return magnitude <= limit;
  endfunction

  assign tag = job.tag;
  assign sf_index = job.sf_index;
  assign points = 11'd128 << sf_index;
  assign bin_mask = 10'(points - 11'd1);
  // Context fields of the job's tag; tags at or above NUM_CONTEXTS read zero
  logic [2:0] selected_state;

  assign state = context_state_t'(selected_state);

  always_comb begin
    selected_state = '0;
    count = '0;
    refresh = 1'b0;
    cr_minus_1 = '0;
    blocks_left = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (tag == 5'(i)) begin
        selected_state = selected_state | context_state[i];
        count = count | context_count[i];
        refresh = refresh | context_refresh[i];
        cr_minus_1 = cr_minus_1 | context_cr_minus_1[i];
        blocks_left = blocks_left | context_blocks_left[i];
      end
    end
  end
  assign sync_symbol_0 = {3'd0, sync_word[7:4], 3'd0};
  assign sync_symbol_1 = {3'd0, sync_word[3:0], 3'd0};
  assign peak_signed = wrap_signed(result_bin, sf_index);
  assign sync_offset_0 = wrap_signed((result_bin - sync_symbol_0) & bin_mask, sf_index);
  assign sync_offset_1 = wrap_signed((result_bin - sync_symbol_1) & bin_mask, sf_index);
  assign peak_near = magnitude_within(peak_signed, 11'd2);
  assign sync_near_0 = magnitude_within(sync_offset_0, 11'd2);
  assign sync_near_1 = magnitude_within(sync_offset_1, 11'd2);

  // A sync symbol's chirp wraps at chip N - s. Until the start of frame the context samples off the
  // packet's chips by the fraction of the frequency offset, and near a half bin the part after the
  // wrap turns by half a cycle. Where both parts are long the peak moves by a bin and its fraction
  // is biased, so the residual is taken only where the wrap lies within N/8 of either end.
  assign sync_edge_0 = {1'b0, sync_symbol_0} <= (points >> 3) || {1'b0, sync_symbol_0} >= points - (points >> 3);
  assign sync_edge_1 = {1'b0, sync_symbol_1} <= (points >> 3) || {1'b0, sync_symbol_1} >= points - (points >> 3);
  assign within_quarter = magnitude_within(peak_signed, points >> 2);
  // A detection that matched the context since its last write restarts the preamble count.
  assign preamble_count = refresh ? 4'd0 : count;
  assign block_end = state == CONTEXT_HEADER ? 4'd7 : 4'd4 + 4'(cr_minus_1);

  always_comb begin
    next_state = state;
    next_count = count;
    next_blocks_left = blocks_left;
    next_pending = 1'b0;
    correction_kind = CORRECT_NONE;
    residual_bins = '0;
    store_symbol = 1'b0;
    case (state)
      CONTEXT_PREAMBLE: begin
        if (peak_near) begin
          correction_kind = CORRECT_UPCHIRP;
          residual_bins = peak_signed;
          next_count = preamble_count + 4'd1;
          if (preamble_count + 4'd1 >= 4'(PREAMBLE_LIMIT)) begin
            next_state = CONTEXT_FREE;
          end
        end else if (sync_near_0) begin
          if (sync_edge_0) begin
            correction_kind = CORRECT_UPCHIRP;
            residual_bins = sync_offset_0;
          end
          next_state = CONTEXT_SYNC;
          next_count = '0;
        end else begin
          next_state = CONTEXT_FREE;
        end
      end
      CONTEXT_SYNC: begin
        if (sync_near_1) begin
          if (sync_edge_1) begin
            correction_kind = CORRECT_UPCHIRP;
            residual_bins = sync_offset_1;
          end
          next_state = CONTEXT_SFD0;
        end else begin
          next_state = CONTEXT_FREE;
        end
      end
      CONTEXT_SFD0: begin
        if (within_quarter) begin
          correction_kind = CORRECT_SFD0;
          residual_bins = peak_signed;
          next_state = CONTEXT_SFD1;
        end else begin
          next_state = CONTEXT_FREE;
        end
      end
      CONTEXT_SFD1: begin
        if (peak_near) begin
          correction_kind = CORRECT_SFD1;
          residual_bins = peak_signed;
          next_state = CONTEXT_HEADER;
          next_count = '0;
        end else begin
          next_state = CONTEXT_FREE;
        end
      end
      CONTEXT_HEADER, CONTEXT_PAYLOAD: begin
        correction_kind = CORRECT_TRACK;
        store_symbol = 1'b1;
        if (count == block_end) begin
          next_pending = 1'b1;
          next_count = '0;
          if (state == CONTEXT_HEADER) begin
            next_state = CONTEXT_WAIT_HEADER;
          end else begin
            next_blocks_left = blocks_left - 7'd1;
          end
        end else begin
          next_count = count + 4'd1;
        end
      end
      default: begin
        next_state = CONTEXT_FREE;
      end
    endcase
  end

  // FIRST STAGE
  logic               decided;
  logic [9:0]         peak;
  logic [7:0]         level;
  context_state_t     decided_state;
  logic [3:0]         decided_count;
  logic               decided_refresh;
  logic [6:0]         decided_blocks_left;
  logic               decided_pending;
  logic [2:0]         decided_kind;
  logic signed [10:0] decided_residual;
  logic               decided_store;
  logic [2:0]         decided_slot;
  logic               decided_level;
  logic [16:0]        difference;
  logic               difference_negative;
  logic [17:0]        denominator;
  logic signed [36:0] advance;
  logic [15:0]        level_shifted;

  assign level_shifted = result_magnitude >> 4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      peak <= '0;
      level <= '0;
      decided_state <= CONTEXT_FREE;
      decided_count <= '0;
      decided_refresh <= 1'b0;
      decided_blocks_left <= '0;
      decided_pending <= 1'b0;
      decided_kind <= CORRECT_NONE;
      decided_residual <= '0;
      decided_store <= 1'b0;
      decided_slot <= '0;
      decided_level <= 1'b0;
      difference <= '0;
      difference_negative <= 1'b0;
      denominator <= '0;
      advance <= '0;
    end else begin
      decided <= result_valid;
      if (result_valid) begin
        peak <= result_bin;
        level <= level_shifted > 16'd255 ? 8'd255 : level_shifted[7:0];
        decided_state <= next_state;
        decided_count <= next_count;
        decided_refresh <= refresh;
        decided_blocks_left <= next_blocks_left;
        decided_pending <= next_pending;
        decided_kind <= correction_kind;
        decided_residual <= residual_bins;
        decided_store <= store_symbol;
        decided_slot <= count[2:0];
        decided_level <= state == CONTEXT_SYNC && next_state == CONTEXT_SFD0;
        difference_negative <= result_above < result_below;
        difference <= result_above < result_below ? 17'(result_below - result_above)
                                                  : 17'(result_above - result_below);
        denominator <= 18'(result_below) + 18'(result_magnitude) + 18'(result_above);
        advance <= (37'(points) << 24) + (37'($signed(job.drift)) <<< (7 + sf_index));
      end
    end
  end

  // FRACTION
  logic        fraction_done;
  logic [8:0]  quotient;
  logic [55:0] base_position;

  iterative_divider #(
    .WIDTH         (18),
    .QUOTIENT_BITS (9)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (decided),
    .numerator   ({1'b0, difference}),
    .denominator (denominator),
    .done        (fraction_done),
    .quotient    (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_position <= '0;
    end else if (decided) begin
      base_position <= {job.start, job.start_frac} + 56'($signed(advance));
    end
  end

  // CORRECTION
  logic               corrected;
  logic signed [35:0] correction;
  logic signed [23:0] frequency_step;
  logic signed [16:0] drift_step;
  logic signed [9:0]  fraction_value;
  logic signed [20:0] residual_value;

  assign fraction_value = denominator == '0 ? 10'sd0
                        : difference_negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign residual_value = (21'(decided_residual) <<< 9) + 21'(fraction_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= 1'b0;
      correction <= '0;
      frequency_step <= '0;
      drift_step <= '0;
    end else begin
      corrected <= fraction_done;
      if (fraction_done) begin
        correction <= '0;
        frequency_step <= '0;
        drift_step <= '0;
        case (decided_kind)
          CORRECT_UPCHIRP: begin
            correction <= -(36'(residual_value) <<< 15);
          end
          CORRECT_SFD0: begin
            correction <= 36'(residual_value) <<< 14;
            frequency_step <= 24'(residual_value) <<< (7 - job.sf_index);
          end
          CORRECT_SFD1: begin
            correction <= 36'(residual_value) <<< 13;
            frequency_step <= 24'(residual_value) <<< (6 - job.sf_index);
          end
          CORRECT_TRACK: begin
            correction <= -(36'(fraction_value) <<< 14);
            drift_step <= 17'(fraction_value) <<< (4 - job.sf_index);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // WRITE
  logic [55:0]        position;
  logic signed [17:0] drift_next;

  assign position = base_position + 56'(correction);
  assign drift_next = 18'($signed(job.drift[15:0])) - 18'(drift_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_context <= '0;
      write_start <= '0;
      write_start_frac <= '0;
      write_freq <= '0;
      write_drift <= '0;
      write_state <= '0;
      write_count <= '0;
      write_refresh <= 1'b0;
      write_blocks_left <= '0;
      write_pending <= 1'b0;
      write_level_enable <= 1'b0;
      write_level <= '0;
      write_timestamp_enable <= 1'b0;
      write_timestamp_low <= '0;
      write_symbol_enable <= 1'b0;
      write_slot <= '0;
      write_symbol <= '0;
    end else begin
      write_valid <= corrected;
      write_level_enable <= corrected && decided_level;
      write_timestamp_enable <= corrected && decided_kind == CORRECT_SFD1;
      write_symbol_enable <= corrected && decided_store;
      if (corrected) begin
        write_context <= job.tag;
        write_start <= position[55:24];
        write_start_frac <= position[23:0];
        write_freq <= job.freq + 24'(frequency_step);
        if (drift_next > 18'sd32767) begin
          write_drift <= 16'sh7fff;
        end else if (drift_next < -18'sd32768) begin
          write_drift <= 16'sh8000;
        end else begin
          write_drift <= drift_next[15:0];
        end
        write_state <= decided_state;
        write_count <= decided_count;
        write_refresh <= decided_refresh;
        write_blocks_left <= decided_blocks_left;
        write_pending <= decided_pending;
        write_level <= level;
        write_timestamp_low <= position[35:24];
        write_slot <= decided_slot;
        write_symbol <= peak;
      end
    end
  end

  // LATENCY CHECK
  // The context must hold its update within 24 clocks of the last butterfly.
  logic       measuring;
  logic [5:0] clocks_since_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      clocks_since_last <= '0;
    end else begin
      if (out_last && job.demod) begin
        measuring <= 1'b1;
        clocks_since_last <= '0;
      end else if (write_valid) begin
        measuring <= 1'b0;
      end else if (measuring) begin
        clocks_since_last <= clocks_since_last + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!measuring || clocks_since_last < 6'(LATENCY_LIMIT - 1))
        else $error("fine-sync write later than %0d clocks after the last butterfly", LATENCY_LIMIT);
    end
  end

endmodule
