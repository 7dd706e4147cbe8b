// Demodulator contexts in flip-flops with their allocation, hand-off and timeout.
module context_table
  import receiver_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Detections from the peak search
  input  logic        detection_valid,
  input  logic        detection_first,
  input  logic [1:0]  detection_channel,
  input  logic [1:0]  detection_sf_index,
  input  logic [31:0] detection_start,
  output logic        detection_dropped,

  // Fine-sync write port
  input  logic        write_valid,
  input  logic [4:0]  write_context,
  input  logic [31:0] write_start,
  input  logic [23:0] write_start_frac,
  input  logic [23:0] write_freq,
  input  logic [15:0] write_drift,
  input  logic [2:0]  write_state,
  input  logic [3:0]  write_count,
  input  logic        write_refresh,
  input  logic [6:0]  write_blocks_left,
  input  logic        write_pending,
  input  logic        write_level_enable,
  input  logic [7:0]  write_level,
  input  logic        write_timestamp_enable,
  input  logic [11:0] write_timestamp_low,
  input  logic        write_symbol_enable,
  input  logic [2:0]  write_slot,
  input  logic [9:0]  write_symbol,

  // Context fields read by the job scheduler and fine sync
  output logic [NUM_CONTEXTS-1:0]       context_wants_job,
  output logic [NUM_CONTEXTS-1:0]       context_up_reference,
  output logic [NUM_CONTEXTS-1:0][1:0]  context_channel,
  output logic [NUM_CONTEXTS-1:0][1:0]  context_sf_index,
  output logic [NUM_CONTEXTS-1:0][31:0] context_start,
  output logic [NUM_CONTEXTS-1:0][23:0] context_start_frac,
  output logic [NUM_CONTEXTS-1:0][23:0] context_freq,
  output logic [NUM_CONTEXTS-1:0][15:0] context_drift,
  output logic [NUM_CONTEXTS-1:0][2:0]  context_state,
  output logic [NUM_CONTEXTS-1:0][3:0]  context_count,
  output logic [NUM_CONTEXTS-1:0]       context_refresh,
  output logic [NUM_CONTEXTS-1:0][1:0]  context_cr_minus_1,
  output logic [NUM_CONTEXTS-1:0][6:0]  context_blocks_left,

  // Job issue and overrun abort from the job scheduler
  input  logic        issue_valid,
  input  logic [4:0]  issue_context,
  output logic        issue_accept,
  input  logic        abort_valid,
  input  logic [4:0]  abort_context,

  // Blocks to the symbol decoder
  output logic        block_valid,
  input  logic        block_ready,
  output logic [4:0]  block_context,
  output logic [1:0]  block_kind,
  output logic [1:0]  block_abort_status,
  output logic [1:0]  block_channel,
  output logic [1:0]  block_sf_index,
  output logic [31:0] block_timestamp,
  output logic [7:0]  block_level,
  output logic [79:0] block_symbols,

  // Header result from the symbol decoder
  input  logic        header_valid,
  input  logic [4:0]  header_context,
  input  logic        header_ok,
  input  logic [6:0]  payload_blocks,
  input  logic [2:0]  header_cr,

  output logic [7:0]  contexts_in_use
);

  localparam int INDEX_BITS = $clog2(NUM_CONTEXTS);
  localparam int PRESCALER_BITS = 17;
  localparam int GROUPS = (NUM_CONTEXTS + 7) / 8;

  // CONTROL FIELDS
  context_state_t state [NUM_CONTEXTS];
  logic           in_flight [NUM_CONTEXTS];
  logic [1:0]     pending [NUM_CONTEXTS];
  logic [1:0]     channel [NUM_CONTEXTS];
  logic [1:0]     sf_index [NUM_CONTEXTS];
  logic [3:0]     count [NUM_CONTEXTS];
  logic [1:0]     cr_minus_1 [NUM_CONTEXTS];
  logic [6:0]     blocks_left [NUM_CONTEXTS];
  logic [3:0]     timeout [NUM_CONTEXTS];
  logic           refresh [NUM_CONTEXTS];  // matched by a detection since the last write
  logic           discard [NUM_CONTEXTS];  // matched by a detection after a lower-numbered context

  // DATA FIELDS ON GATED CLOCKS
  logic [31:0]    start [NUM_CONTEXTS];
  logic [23:0]    start_frac [NUM_CONTEXTS];
  logic [23:0]    freq [NUM_CONTEXTS];
  logic [15:0]    drift [NUM_CONTEXTS];
  logic [7:0]     level [NUM_CONTEXTS];
  logic [11:0]    timestamp_low [NUM_CONTEXTS];
  logic [9:0]     symbol [NUM_CONTEXTS][8];

  logic [NUM_CONTEXTS-1:0] wants_job;
  logic [NUM_CONTEXTS-1:0] active;

  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_view
    assign wants_job[i] = state[i] != CONTEXT_FREE && state[i] != CONTEXT_WAIT_HEADER
                          && !in_flight[i] && pending[i] == PENDING_NONE;
    assign active[i] = state[i] != CONTEXT_FREE;
    assign context_wants_job[i] = wants_job[i];
    assign context_up_reference[i] = state[i] == CONTEXT_SFD0 || state[i] == CONTEXT_SFD1;
    assign context_channel[i] = channel[i];
    assign context_sf_index[i] = sf_index[i];
    assign context_start[i] = start[i];
    assign context_start_frac[i] = start_frac[i];
    assign context_freq[i] = freq[i];
    assign context_drift[i] = drift[i];
    assign context_state[i] = state[i];
    assign context_count[i] = count[i];
    assign context_refresh[i] = refresh[i];
    assign context_cr_minus_1[i] = cr_minus_1[i];
    assign context_blocks_left[i] = blocks_left[i];
  end

  // TIMEOUT PRESCALER
  logic [PRESCALER_BITS-1:0] prescaler;
  logic                      tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= '0;
      tick <= 1'b0;
    end else begin
      prescaler <= prescaler + 1'b1;
      tick <= &prescaler;
    end
  end

  // DETECTION SCAN
  // A detection is compared with one context per clock. Only this scan takes
  // contexts, so a context seen free stays free until the scan ends. The first matching
  // context is marked; every later match tracks the same packet and is discarded. Only the
  // first detection of a run is counted when it finds no context.
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_RUN,
    SCAN_ACT
  } scan_state_t;

  scan_state_t           scan_state;
  logic [1:0]            scan_channel;
  logic [1:0]            scan_sf_index;
  logic [31:0]           scan_start;
  logic                  scan_first;
  logic [INDEX_BITS-1:0] scan_index;
  logic                  scan_last;
  logic                  probe_valid;
  logic [INDEX_BITS-1:0] probe_index;
  context_state_t        probe_state;
  logic [1:0]            probe_channel;
  logic [1:0]            probe_sf_index;
  logic [9:0]            probe_start;
  logic                  act_ready;
  logic                  match_found;
  logic [INDEX_BITS-1:0] match_index;
  logic                  free_found;
  logic [INDEX_BITS-1:0] free_index;
  logic [9:0]            alignment;
  logic [9:0]            alignment_mask;
  logic                  probe_matches;
  logic                  allocate_now;
  logic                  absorb_now;

  assign alignment_mask = 10'((11'd128 << scan_sf_index) - 11'd1);
  assign alignment = (scan_start[9:0] - probe_start) & alignment_mask;
  assign probe_matches = probe_channel == scan_channel && probe_sf_index == scan_sf_index
                         && (probe_state == CONTEXT_PREAMBLE || probe_state == CONTEXT_SYNC)
                         && (alignment <= 10'd2 || alignment >= alignment_mask - 10'd1);
  assign scan_last = scan_index == INDEX_BITS'(NUM_CONTEXTS - 1);

  logic [2:0] scan_view_state;
  logic [1:0] scan_view_channel;
  logic [1:0] scan_view_sf_index;
  logic [9:0] scan_view_start;

  always_comb begin
    scan_view_state = '0;
    scan_view_channel = '0;
    scan_view_sf_index = '0;
    scan_view_start = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (scan_index == INDEX_BITS'(i)) begin
        scan_view_state = scan_view_state | state[i];
        scan_view_channel = scan_view_channel | channel[i];
        scan_view_sf_index = scan_view_sf_index | sf_index[i];
        scan_view_start = scan_view_start | start[i][9:0];
      end
    end
  end

  // The fine-sync port owns the shared data bus, so an allocation waits for a free clock.
  assign act_ready = scan_state == SCAN_ACT && !probe_valid;
  assign allocate_now = act_ready && !match_found && free_found && !write_valid;
  assign absorb_now = act_ready && match_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_channel <= '0;
      scan_sf_index <= '0;
      scan_start <= '0;
      scan_first <= 1'b0;
      scan_index <= '0;
      probe_valid <= 1'b0;
      probe_index <= '0;
      probe_state <= CONTEXT_FREE;
      probe_channel <= '0;
      probe_sf_index <= '0;
      probe_start <= '0;
      match_found <= 1'b0;
      match_index <= '0;
      free_found <= 1'b0;
      free_index <= '0;
      detection_dropped <= 1'b0;
    end else begin
      detection_dropped <= 1'b0;
      probe_valid <= scan_state == SCAN_RUN;
      probe_index <= scan_index;
      probe_state <= context_state_t'(scan_view_state);
      probe_channel <= scan_view_channel;
      probe_sf_index <= scan_view_sf_index;
      probe_start <= scan_view_start;

      if (probe_valid) begin
        if (probe_matches && !match_found) begin
          match_found <= 1'b1;
          match_index <= probe_index;
        end
        if (probe_state == CONTEXT_FREE && !free_found) begin
          free_found <= 1'b1;
          free_index <= probe_index;
        end
      end

      case (scan_state)
        SCAN_IDLE: begin
          if (detection_valid) begin
            scan_state <= SCAN_RUN;
            scan_channel <= detection_channel;
            scan_sf_index <= detection_sf_index;
            scan_start <= detection_start;
            scan_first <= detection_first;
            scan_index <= '0;
            match_found <= 1'b0;
            free_found <= 1'b0;
          end
        end
        SCAN_RUN: begin
          if (scan_last) begin
            scan_state <= SCAN_ACT;
          end else begin
            scan_index <= scan_index + 1'b1;
          end
        end
        SCAN_ACT: begin
          if (act_ready && (match_found || !free_found || allocate_now)) begin
            detection_dropped <= !match_found && !free_found && scan_first;
            scan_state <= SCAN_IDLE;
          end
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  // CONTEXT UPDATES
  logic [NUM_CONTEXTS-1:0] write_hit;
  logic [NUM_CONTEXTS-1:0] allocate_hit;
  logic [NUM_CONTEXTS-1:0] header_hit;
  logic [NUM_CONTEXTS-1:0] handoff_hit;
  logic [NUM_CONTEXTS-1:0] abort_hit;
  logic [NUM_CONTEXTS-1:0] expire;
  logic [NUM_CONTEXTS-1:0] issue_hit;
  logic [NUM_CONTEXTS-1:0] absorb_hit;
  logic [NUM_CONTEXTS-1:0] match_hit;
  logic [NUM_CONTEXTS-1:0] discard_hit;
  logic [NUM_CONTEXTS-1:0] discard_now;
  logic                    handoff;
  logic [INDEX_BITS-1:0]   selected;

  assign issue_accept = |issue_hit;

  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_context
    assign write_hit[i] = write_valid && write_context == 5'(i);
    assign allocate_hit[i] = allocate_now && free_index == INDEX_BITS'(i);
    assign header_hit[i] = header_valid && header_context == 5'(i);
    assign handoff_hit[i] = handoff && selected == INDEX_BITS'(i);
    assign abort_hit[i] = abort_valid && abort_context == 5'(i) && wants_job[i];
    assign expire[i] = tick && timeout[i] == 4'd15 && wants_job[i];
    assign discard_hit[i] = probe_valid && probe_matches && match_found
                            && probe_index == INDEX_BITS'(i);
    assign discard_now[i] = discard[i] && wants_job[i];
    assign issue_hit[i] = issue_valid && issue_context == 5'(i) && wants_job[i]
                          && !expire[i] && !abort_hit[i] && !discard_now[i];
    assign match_hit[i] = absorb_now && match_index == INDEX_BITS'(i);
    assign absorb_hit[i] = match_hit[i] && !in_flight[i];

    // A match marks the context even while its job is in flight. A write clears the mark only
    // when fine sync had seen it, since a match can fall between the decision and the write.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        refresh[i] <= 1'b0;
      end else if (match_hit[i]) begin
        refresh[i] <= 1'b1;
      end else if (allocate_hit[i] || (write_hit[i] && write_refresh)) begin
        refresh[i] <= 1'b0;
      end
    end

    // A discarded context is freed when it next waits for a job, so a job in flight ends first
    // and its write is dropped. Only PREAMBLE and SYNC contexts match, and their writes close no
    // block, so nothing is lost.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discard[i] <= 1'b0;
      end else if (discard_hit[i]) begin
        discard[i] <= 1'b1;
      end else if (allocate_hit[i] || discard_now[i]) begin
        discard[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[i] <= CONTEXT_FREE;
        in_flight[i] <= 1'b0;
        pending[i] <= PENDING_NONE;
        channel[i] <= '0;
        sf_index[i] <= '0;
        count[i] <= '0;
        cr_minus_1[i] <= '0;
        blocks_left[i] <= '0;
        timeout[i] <= '0;
      end else if (allocate_hit[i]) begin
        state[i] <= CONTEXT_PREAMBLE;
        in_flight[i] <= 1'b0;
        pending[i] <= PENDING_NONE;
        channel[i] <= scan_channel;
        sf_index[i] <= scan_sf_index;
        count[i] <= '0;
        cr_minus_1[i] <= '0;
        blocks_left[i] <= '0;
        timeout[i] <= '0;
      end else if (write_hit[i] && discard[i]) begin
        state[i] <= CONTEXT_FREE;
        in_flight[i] <= 1'b0;
        pending[i] <= PENDING_NONE;
        timeout[i] <= '0;
      end else if (write_hit[i]) begin
        state[i] <= context_state_t'(write_state);
        in_flight[i] <= 1'b0;
        pending[i] <= write_pending ? PENDING_BLOCK : PENDING_NONE;
        count[i] <= write_count;
        blocks_left[i] <= write_blocks_left;
        timeout[i] <= '0;
      end else if (header_hit[i]) begin
        timeout[i] <= '0;
        if (header_ok && payload_blocks != 7'd0) begin
          state[i] <= CONTEXT_PAYLOAD;
          count[i] <= '0;
          blocks_left[i] <= payload_blocks;
          cr_minus_1[i] <= 2'(header_cr - 3'd1);
        end else begin
          state[i] <= CONTEXT_FREE;
        end
      end else if (handoff_hit[i]) begin
        pending[i] <= PENDING_NONE;
        timeout[i] <= '0;
        if (pending[i] != PENDING_BLOCK
            || (state[i] == CONTEXT_PAYLOAD && blocks_left[i] == 7'd0)) begin
          state[i] <= CONTEXT_FREE;
        end
      end else if (discard_now[i]) begin
        timeout[i] <= '0;
        state[i] <= CONTEXT_FREE;
      end else if (abort_hit[i] || expire[i]) begin
        timeout[i] <= '0;
        if (state[i] == CONTEXT_PAYLOAD) begin
          pending[i] <= abort_hit[i] ? PENDING_ABORTED : PENDING_TIMEOUT;
        end else begin
          state[i] <= CONTEXT_FREE;
        end
      end else begin
        if (issue_hit[i]) begin
          in_flight[i] <= 1'b1;
        end
        if (absorb_hit[i]) begin
          timeout[i] <= '0;
        end else if (tick && wants_job[i] && !issue_hit[i]) begin
          timeout[i] <= timeout[i] + 4'd1;
        end
      end
    end
  end

  // GATED DATA REGISTERS
  logic [31:0] bus_start;
  logic [23:0] bus_start_frac;
  logic [23:0] bus_freq;
  logic [15:0] bus_drift;

  assign bus_start = write_valid ? write_start : scan_start;
  assign bus_start_frac = write_valid ? write_start_frac : '0;
  assign bus_freq = write_valid ? write_freq : '0;
  assign bus_drift = write_valid ? write_drift : '0;

  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_data
    logic        timing_clk;
    logic        level_clk;
    logic        timestamp_clk;
    logic [31:0] start_value;
    logic [23:0] start_frac_value;
    logic [23:0] freq_value;
    logic [15:0] drift_value;
    logic [7:0]  level_value;
    logic [11:0] timestamp_value;

    clock_gate u_timing_gate (
      .clk         (clk),
      .enable      (write_hit[i] || allocate_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (timing_clk)
    );

    clock_gate u_level_gate (
      .clk         (clk),
      .enable      (write_hit[i] && write_level_enable),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    clock_gate u_timestamp_gate (
      .clk         (clk),
      .enable      (write_hit[i] && write_timestamp_enable),
      .test_enable (scan_en),
      .gated_clk   (timestamp_clk)
    );

    always_ff @(posedge timing_clk) begin
      start_value <= bus_start;
      start_frac_value <= bus_start_frac;
      freq_value <= bus_freq;
      drift_value <= bus_drift;
    end

    always_ff @(posedge level_clk) begin
      level_value <= write_level;
    end

    always_ff @(posedge timestamp_clk) begin
      timestamp_value <= write_timestamp_low;
    end

    assign start[i] = start_value;
    assign start_frac[i] = start_frac_value;
    assign freq[i] = freq_value;
    assign drift[i] = drift_value;
    assign level[i] = level_value;
    assign timestamp_low[i] = timestamp_value;

    for (genvar j = 0; j < 8; j++) begin : g_slot
      logic       slot_clk;
      logic [9:0] symbol_value;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_hit[i] && write_symbol_enable && write_slot == 3'(j)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        symbol_value <= write_symbol;
      end

      assign symbol[i][j] = symbol_value;
    end
  end

  // BLOCK HAND-OFF
  typedef enum logic [1:0] {
    HANDOFF_SCAN,
    HANDOFF_BASE,
    HANDOFF_STAMP,
    HANDOFF_OFFER
  } handoff_state_t;

  handoff_state_t        handoff_state;
  logic [INDEX_BITS-1:0] hand_index;
  logic [31:0]           stamp_base;
  logic [11:0]           stamp_offset;
  logic [1:0]            selected_pending;
  logic [10:0]           selected_points;

  // Fields of the selected context
  logic [2:0]  selected_state;
  logic [1:0]  selected_channel;
  logic [1:0]  selected_sf_index;
  logic [31:0] selected_start;
  logic [11:0] selected_timestamp_low;
  logic [7:0]  selected_level;
  logic [79:0] selected_symbols;
  logic        hand_pending;

  always_comb begin
    selected_pending = '0;
    selected_state = '0;
    selected_channel = '0;
    selected_sf_index = '0;
    selected_start = '0;
    selected_timestamp_low = '0;
    selected_level = '0;
    selected_symbols = '0;
    hand_pending = 1'b0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (selected == INDEX_BITS'(i)) begin
        selected_pending = selected_pending | pending[i];
        selected_state = selected_state | state[i];
        selected_channel = selected_channel | channel[i];
        selected_sf_index = selected_sf_index | sf_index[i];
        selected_start = selected_start | start[i];
        selected_timestamp_low = selected_timestamp_low | timestamp_low[i];
        selected_level = selected_level | level[i];
        for (int j = 0; j < 8; j++) begin
          selected_symbols[10*j +: 10] = selected_symbols[10*j +: 10] | symbol[i][j];
        end
      end
      if (hand_index == INDEX_BITS'(i)) begin
        hand_pending = hand_pending | (pending[i] != PENDING_NONE);
      end
    end
  end

  assign handoff = handoff_state == HANDOFF_OFFER && block_ready;
  assign selected_points = 11'd128 << selected_sf_index;
  assign stamp_offset = selected_timestamp_low - stamp_base[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_state <= HANDOFF_SCAN;
      hand_index <= '0;
      selected <= '0;
      stamp_base <= '0;
      block_timestamp <= '0;
    end else begin
      case (handoff_state)
        HANDOFF_SCAN: begin
          hand_index <= hand_index == INDEX_BITS'(NUM_CONTEXTS - 1) ? '0 : hand_index + 1'b1;
          if (hand_pending) begin
            selected <= hand_index;
            handoff_state <= HANDOFF_BASE;
          end
        end
        HANDOFF_BASE: begin
          stamp_base <= selected_start - {18'd0, selected_points, 3'd0};
          handoff_state <= HANDOFF_STAMP;
        end
        HANDOFF_STAMP: begin
          block_timestamp <= stamp_base + {{20{stamp_offset[11]}}, stamp_offset};
          handoff_state <= HANDOFF_OFFER;
        end
        HANDOFF_OFFER: begin
          if (block_ready) begin
            handoff_state <= HANDOFF_SCAN;
          end
        end
        default: begin
          handoff_state <= HANDOFF_SCAN;
        end
      endcase
    end
  end

  assign block_valid = handoff_state == HANDOFF_OFFER;
  assign block_context = 5'(selected);
  assign block_kind = selected_pending != PENDING_BLOCK ? 2'd2
                    : selected_state == CONTEXT_WAIT_HEADER ? 2'd0 : 2'd1;
  assign block_abort_status = selected_pending;
  assign block_channel = selected_channel;
  assign block_sf_index = selected_sf_index;
  assign block_level = selected_level;
  assign block_symbols = selected_symbols;

  // CONTEXTS IN USE
  logic [3:0] group_sum [GROUPS];
  logic [3:0] group_count [GROUPS];
  logic [7:0] total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int k = 8 * g; k < 8 * g + 8; k++) begin
        if (k < NUM_CONTEXTS) begin
          group_sum[g] = group_sum[g] + 4'(active[k]);
        end
      end
    end
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 8'(group_count[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= '0;
      end
      contexts_in_use <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= group_sum[g];
      end
      contexts_in_use <= total;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!write_valid || in_flight[write_context[INDEX_BITS-1:0]])
        else $error("fine-sync write to context %0d without a job in flight", write_context);
      assert (!header_valid || state[header_context[INDEX_BITS-1:0]] == CONTEXT_WAIT_HEADER)
        else $error("header result for context %0d that waits for none", header_context);
      assert (!detection_valid || scan_state == SCAN_IDLE)
        else $error("detection while the previous one is still being placed");
    end
  end

endmodule
