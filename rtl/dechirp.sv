// Reads a job's samples from the ring, interpolates, dechirps and loads them into the FFT two points per cycle.
module dechirp
  import lapwing_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // JOBS
  input  logic        job_valid,
  input  job_t        job,
  output logic        job_ready,

  // SAMPLE RING READ PORT
  output logic        ring_read_request,
  output logic [1:0]  ring_read_channel,
  output logic [8:0]  ring_read_address,
  input  logic        ring_read_grant,
  input  logic [63:0] ring_read_data,
  input  logic        ring_read_valid,

  // FFT LOAD
  input  logic        load_ready,
  output logic        load_start,
  output job_t        load_job,
  output logic        load_valid,
  output logic [9:0]  load_index,
  output point_t      load_point_0,
  output point_t      load_point_1,
  output logic        load_last
);

  // JOB CONTROL
  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic        out_of_reset;
  logic [1:0]  job_channel;
  logic [1:0]  job_sf_index;
  logic [23:0] job_drift;
  logic        job_accept;
  logic        issue;
  logic [8:0]  pair;
  logic [8:0]  last_pair;

  // The FFT takes the job with load_start, in the cycle it is accepted here.
  assign job_ready = out_of_reset && state == IDLE && load_ready;
  assign job_accept = job_valid && job_ready;
  assign load_start = job_accept;
  assign load_job = job;

  always_comb begin
    case (job_sf_index)
      2'd0: last_pair = 9'd63;
      2'd1: last_pair = 9'd127;
      2'd2: last_pair = 9'd255;
      default: last_pair = 9'd511;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      out_of_reset <= 1'b0;
      pair <= '0;
    end else begin
      out_of_reset <= 1'b1;
      case (state)
        IDLE: begin
          if (job_accept) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          state <= RUN;
          pair <= '0;
        end
        RUN: begin
          if (issue) begin
            pair <= pair + 9'd1;
            if (pair == last_pair) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (load_valid && load_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_channel <= '0;
      job_sf_index <= '0;
      job_drift <= '0;
    end else if (job_accept) begin
      job_channel <= job.channel;
      job_sf_index <= job.sf_index;
      job_drift <= job.drift;
    end
  end

  // POSITION
  // While pair m waits to issue, fraction_ahead already holds the fraction of
  // sample 2m+2, so the adds below start from a register and their carries,
  // which say how far the taps move, are ready one pair ahead.
  logic [23:0] fraction_ahead;
  logic [24:0] step_odd;
  logic [25:0] step_pair;
  logic [25:0] sum_odd;
  logic [25:0] sum_pair;
  logic [5:0]  mu_0;
  logic [5:0]  mu_1;
  logic [1:0]  odd_advance;
  logic [1:0]  pair_advance;
  logic        position_step;

  assign step_odd = {~job_drift[23], job_drift};
  assign step_pair = {step_odd, 1'b0};
  assign sum_odd = {2'b00, fraction_ahead} + {1'b0, step_odd};
  assign sum_pair = {2'b00, fraction_ahead} + step_pair;
  assign position_step = state == PRIME || issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_ahead <= '0;
      mu_0 <= '0;
      mu_1 <= '0;
      odd_advance <= '0;
      pair_advance <= '0;
    end else if (job_accept) begin
      fraction_ahead <= job.start_frac;
    end else if (position_step) begin
      mu_0 <= fraction_ahead[23:18];
      mu_1 <= sum_odd[23:18];
      odd_advance <= sum_odd[25:24];
      pair_advance <= sum_pair[25:24];
      fraction_ahead <= sum_pair[23:0];
    end
  end

  // RING READS
  logic [8:0] fetch_address;
  logic [2:0] reads_in_flight;
  logic [2:0] window_count;
  logic       read_granted;
  logic [3:0] window_claimed;

  assign window_claimed = {1'b0, window_count} + {1'b0, reads_in_flight};
  assign ring_read_request = state == RUN && window_claimed < 4'd4;
  assign ring_read_channel = job_channel;
  assign ring_read_address = fetch_address;
  assign read_granted = ring_read_request && ring_read_grant;

  // The first tap of sample 0 is sample start - 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_address <= '0;
      reads_in_flight <= '0;
    end else begin
      if (job_accept) begin
        fetch_address <= job.start[10:2] - {8'd0, job.start[1:0] == 2'd0};
      end else if (read_granted) begin
        fetch_address <= fetch_address + 9'd1;
      end
      reads_in_flight <= reads_in_flight + {2'd0, read_granted} - {2'd0, ring_read_valid};
    end
  end

  // SAMPLE WINDOW
  // Four words in arrival order. Word 0 holds the sample at window_offset,
  // the first tap of the waiting pair, and a pair may reach into word 2.
  logic [3:0][63:0]  window;
  logic [11:0][15:0] window_samples;
  logic [1:0]        window_offset;
  logic [2:0]        offset_sum;
  logic [3:0]        tap_end;
  logic [2:0]        odd_offset;
  logic              window_ready;
  logic              pop;
  logic              push;

  assign window_samples = {window[2], window[1], window[0]};
  assign tap_end = {2'b00, window_offset} + {2'b00, odd_advance} + 4'd3;
  assign window_ready = window_count > {1'b0, tap_end[3:2]};
  assign issue = state == RUN && window_ready;
  assign offset_sum = {1'b0, window_offset} + {1'b0, pair_advance};
  assign pop = issue && offset_sum[2];
  assign push = ring_read_valid;
  assign odd_offset = {1'b0, window_offset} + {1'b0, odd_advance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_offset <= '0;
    end else if (job_accept) begin
      window_count <= '0;
      window_offset <= job.start[1:0] - 2'd1;
    end else begin
      window_count <= window_count + {2'd0, push} - {2'd0, pop};
      if (issue) begin
        window_offset <= offset_sum[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop) begin
        if (push && 3'(i) == window_count - 3'd1) begin
          window[i] <= ring_read_data;
        end else if (i < 3) begin
          window[i] <= window[i + 1];
        end
      end else if (push && 3'(i) == window_count) begin
        window[i] <= ring_read_data;
      end
    end
  end

  // TAPS AND WEIGHTS
  logic [3:0][7:0] taps_i_0;
  logic [3:0][7:0] taps_q_0;
  logic [3:0][7:0] taps_i_1;
  logic [3:0][7:0] taps_q_1;
  logic [4:0]      h_m1_negated_0;
  logic [8:0]      h_0_0;
  logic [7:0]      h_1_0;
  logic [4:0]      h_2_negated_0;
  logic [4:0]      h_m1_negated_1;
  logic [8:0]      h_0_1;
  logic [7:0]      h_1_1;
  logic [4:0]      h_2_negated_1;
  logic [4:0]      weight_m1_0;
  logic [8:0]      weight_0_0;
  logic [7:0]      weight_1_0;
  logic [4:0]      weight_2_0;
  logic [4:0]      weight_m1_1;
  logic [8:0]      weight_0_1;
  logic [7:0]      weight_1_1;
  logic [4:0]      weight_2_1;

  lagrange_table u_weights_0 (
    .mu           (mu_0),
    .h_m1_negated (h_m1_negated_0),
    .h_0          (h_0_0),
    .h_1          (h_1_0),
    .h_2_negated  (h_2_negated_0)
  );

  lagrange_table u_weights_1 (
    .mu           (mu_1),
    .h_m1_negated (h_m1_negated_1),
    .h_0          (h_0_1),
    .h_1          (h_1_1),
    .h_2_negated  (h_2_negated_1)
  );

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int k = 0; k < 4; k++) begin
        taps_i_0[k] <= window_samples[4'(window_offset) + 4'(k)][15:8];
        taps_q_0[k] <= window_samples[4'(window_offset) + 4'(k)][7:0];
        taps_i_1[k] <= window_samples[4'(odd_offset) + 4'(k)][15:8];
        taps_q_1[k] <= window_samples[4'(odd_offset) + 4'(k)][7:0];
      end
      weight_m1_0 <= h_m1_negated_0;
      weight_0_0 <= h_0_0;
      weight_1_0 <= h_1_0;
      weight_2_0 <= h_2_negated_0;
      weight_m1_1 <= h_m1_negated_1;
      weight_0_1 <= h_0_1;
      weight_1_1 <= h_1_1;
      weight_2_1 <= h_2_negated_1;
    end
  end

  // INTERPOLATION
  logic signed [8:0] y_i_0;
  logic signed [8:0] y_q_0;
  logic signed [8:0] y_i_1;
  logic signed [8:0] y_q_1;

  interpolator u_interpolator_0 (
    .clk          (clk),
    .samples_i    (taps_i_0),
    .samples_q    (taps_q_0),
    .h_m1_negated (weight_m1_0),
    .h_0          (weight_0_0),
    .h_1          (weight_1_0),
    .h_2_negated  (weight_2_0),
    .y_i          (y_i_0),
    .y_q          (y_q_0)
  );

  interpolator u_interpolator_1 (
    .clk          (clk),
    .samples_i    (taps_i_1),
    .samples_q    (taps_q_1),
    .h_m1_negated (weight_m1_1),
    .h_0          (weight_0_1),
    .h_1          (weight_1_1),
    .h_2_negated  (weight_2_1),
    .y_i          (y_i_1),
    .y_q          (y_q_1)
  );

  // REFERENCE PHASE
  logic signed [11:0] cosine_0;
  logic signed [11:0] sine_0;
  logic signed [11:0] cosine_1;
  logic signed [11:0] sine_1;

  nco u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (job_accept),
    .advance      (issue),
    .sf_index     (job.sf_index),
    .up_reference (job.up_reference),
    .freq         (job.freq),
    .cosine_0     (cosine_0),
    .sine_0       (sine_0),
    .cosine_1     (cosine_1),
    .sine_1       (sine_1)
  );

  // DEROTATION
  derotator u_derotator_0 (
    .clk    (clk),
    .y_i    (y_i_0),
    .y_q    (y_q_0),
    .cosine (cosine_0),
    .sine   (sine_0),
    .point  (load_point_0)
  );

  derotator u_derotator_1 (
    .clk    (clk),
    .y_i    (y_i_1),
    .y_q    (y_q_1),
    .cosine (cosine_1),
    .sine   (sine_1),
    .point  (load_point_1)
  );

  // PIPELINE TRACKING
  // Issue is followed by three stages: taps, interpolated sample and the
  // rounded point.
  logic [2:0] stage_valid;
  logic [2:0] stage_last;
  logic [8:0] output_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      output_pair <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_last <= {stage_last[1:0], issue && pair == last_pair};
      if (job_accept) begin
        output_pair <= '0;
      end else if (load_valid) begin
        output_pair <= output_pair + 9'd1;
      end
    end
  end

  assign load_valid = stage_valid[2];
  assign load_last = stage_last[2];
  assign load_index = {output_pair, 1'b0};

  // CHECKS
  window_space : assert property (@(posedge clk) disable iff (!rst_n) window_claimed <= 4'd4);
  reads_done : assert property (@(posedge clk) disable iff (!rst_n) !job_accept || reads_in_flight == 3'd0);

endmodule
