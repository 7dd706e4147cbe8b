// Spectrum peak search with the preamble detector of the sixteen detection streams.
module peak_search
  import lapwing_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Spectrum from the FFT engine
  input  logic        out_start,
  input  job_t        out_job,
  input  logic        out_valid,
  input  logic [8:0]  out_bin,
  input  point_t      out_low,
  input  point_t      out_high,
  input  logic        out_last,

  // Detection to the context table
  output logic        detection_valid,
  output logic        detection_first,     // the run's first detection: its count reached 4
  output logic [1:0]  detection_channel,
  output logic [1:0]  detection_sf_index,
  output logic [31:0] detection_start,

  // Demodulation result to fine sync
  output logic        result_valid,
  output logic [9:0]  result_bin,
  output logic [15:0] result_magnitude,
  output logic [15:0] result_below,
  output logic [15:0] result_above
);

  localparam int STREAMS = 16;

  // INPUT REGISTERS
  job_t        job;
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [8:0]  input_bin;
  point_t      input_low;
  point_t      input_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= '0;
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_bin <= '0;
      input_low <= '0;
      input_high <= '0;
    end else begin
      if (out_start) begin
        job <= out_job;
      end
      input_valid <= out_valid;
      input_first <= out_valid && out_bin == 9'd0;
      input_last <= out_valid && out_last;
      input_bin <= out_bin;
      input_low <= out_low;
      input_high <= out_high;
    end
  end

  // ABSOLUTE VALUES
  logic        abs_valid;
  logic        abs_first;
  logic        abs_last;
  logic [8:0]  abs_bin;
  logic [15:0] abs_low_re;
  logic [15:0] abs_low_im;
  logic [15:0] abs_high_re;
  logic [15:0] abs_high_im;

  function automatic logic [15:0] absolute(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_first <= 1'b0;
      abs_last <= 1'b0;
      abs_bin <= '0;
      abs_low_re <= '0;
      abs_low_im <= '0;
      abs_high_re <= '0;
      abs_high_im <= '0;
    end else begin
      abs_valid <= input_valid;
      abs_first <= input_first;
      abs_last <= input_last;
      abs_bin <= input_bin;
      abs_low_re <= absolute(input_low.re);
      abs_low_im <= absolute(input_low.im);
      abs_high_re <= absolute(input_high.re);
      abs_high_im <= absolute(input_high.im);
    end
  end

  // LARGER AND SMALLER COMPONENT
  logic        order_valid;
  logic        order_first;
  logic        order_last;
  logic [8:0]  order_bin;
  logic [15:0] low_larger;
  logic [15:0] low_smaller;
  logic [15:0] high_larger;
  logic [15:0] high_smaller;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_first <= 1'b0;
      order_last <= 1'b0;
      order_bin <= '0;
      low_larger <= '0;
      low_smaller <= '0;
      high_larger <= '0;
      high_smaller <= '0;
    end else begin
      order_valid <= abs_valid;
      order_first <= abs_first;
      order_last <= abs_last;
      order_bin <= abs_bin;
      low_larger <= abs_low_re > abs_low_im ? abs_low_re : abs_low_im;
      low_smaller <= abs_low_re > abs_low_im ? abs_low_im : abs_low_re;
      high_larger <= abs_high_re > abs_high_im ? abs_high_re : abs_high_im;
      high_smaller <= abs_high_re > abs_high_im ? abs_high_im : abs_high_re;
    end
  end

  // MAGNITUDES
  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [8:0]  magnitude_bin;
  logic [15:0] low_magnitude;
  logic [15:0] high_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
      magnitude_bin <= '0;
      low_magnitude <= '0;
      high_magnitude <= '0;
    end else begin
      magnitude_valid <= order_valid;
      magnitude_first <= order_first;
      magnitude_last <= order_last;
      magnitude_bin <= order_bin;
      low_magnitude <= low_larger + (low_smaller >> 1);
      high_magnitude <= high_larger + (high_smaller >> 1);
    end
  end

  // LANE MAXIMA
  // Each lane keeps its best bin with both neighbours. A neighbour across the lane
  // boundary (bin 0, N/2-1, N/2, N-1) comes from the other lane's first or last value.
  logic [15:0] lane_best [2];
  logic [8:0]  lane_bin [2];
  logic [15:0] lane_below [2];
  logic [15:0] lane_above [2];
  logic        lane_below_wraps [2];
  logic        lane_capture [2];
  logic [15:0] lane_previous [2];
  logic [15:0] lane_first [2];
  logic [15:0] lane_last [2];
  logic [15:0] lane_magnitude [2];
  logic        lanes_done;

  assign lane_magnitude[0] = low_magnitude;
  assign lane_magnitude[1] = high_magnitude;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_best[lane] <= '0;
        lane_bin[lane] <= '0;
        lane_below[lane] <= '0;
        lane_above[lane] <= '0;
        lane_below_wraps[lane] <= 1'b0;
        lane_capture[lane] <= 1'b0;
        lane_previous[lane] <= '0;
        lane_first[lane] <= '0;
        lane_last[lane] <= '0;
      end else if (magnitude_valid) begin
        lane_previous[lane] <= lane_magnitude[lane];
        if (magnitude_last) begin
          lane_last[lane] <= lane_magnitude[lane];
        end
        if (magnitude_first) begin
          lane_first[lane] <= lane_magnitude[lane];
          lane_best[lane] <= lane_magnitude[lane];
          lane_bin[lane] <= magnitude_bin;
          lane_below_wraps[lane] <= 1'b1;
          lane_capture[lane] <= 1'b1;
        end else begin
          if (lane_capture[lane]) begin
            lane_above[lane] <= lane_magnitude[lane];
          end
          if (lane_magnitude[lane] > lane_best[lane]) begin
            lane_best[lane] <= lane_magnitude[lane];
            lane_bin[lane] <= magnitude_bin;
            lane_below[lane] <= lane_previous[lane];
            lane_below_wraps[lane] <= 1'b0;
            lane_capture[lane] <= 1'b1;
          end else begin
            lane_capture[lane] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_done <= 1'b0;
    end else begin
      lanes_done <= magnitude_valid && magnitude_last;
    end
  end

  // MAGNITUDE SUM
  logic [16:0] pair_sum;
  logic        pair_valid;
  logic        pair_first;
  logic [25:0] magnitude_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      magnitude_sum <= '0;
    end else begin
      pair_sum <= {1'b0, low_magnitude} + {1'b0, high_magnitude};
      pair_valid <= magnitude_valid;
      pair_first <= magnitude_first;
      if (pair_valid) begin
        magnitude_sum <= (pair_first ? 26'd0 : magnitude_sum) + 26'(pair_sum);
      end
    end
  end

  // PEAK OF BOTH LANES
  logic        peak_valid;
  logic [9:0]  peak_bin;
  logic [15:0] peak_magnitude;
  logic [15:0] peak_below;
  logic [15:0] peak_above;
  logic [15:0] low_below;
  logic [15:0] low_above;
  logic [15:0] high_below;
  logic [15:0] high_above;
  logic        take_high;
  logic [9:0]  half_points;

  assign low_below = lane_below_wraps[0] ? lane_last[1] : lane_below[0];
  assign low_above = lane_capture[0] ? lane_first[1] : lane_above[0];
  assign high_below = lane_below_wraps[1] ? lane_last[0] : lane_below[1];
  assign high_above = lane_capture[1] ? lane_first[0] : lane_above[1];
  assign take_high = lane_best[1] > lane_best[0];
  assign half_points = 10'd64 << job.sf_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_bin <= '0;
      peak_magnitude <= '0;
      peak_below <= '0;
      peak_above <= '0;
    end else begin
      peak_valid <= lanes_done;
      if (lanes_done) begin
        peak_bin <= take_high ? ({1'b0, lane_bin[1]} | half_points) : {1'b0, lane_bin[0]};
        peak_magnitude <= take_high ? lane_best[1] : lane_best[0];
        peak_below <= take_high ? high_below : low_below;
        peak_above <= take_high ? high_above : low_above;
      end
    end
  end

  // THRESHOLD AND RESULT
  logic        passed;
  logic [27:0] scaled_peak;
  logic [10:0] points;

  assign scaled_peak = 28'(peak_magnitude) << (7 + job.sf_index);
  assign points = 11'd128 << job.sf_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bin <= '0;
      result_magnitude <= '0;
      result_below <= '0;
      result_above <= '0;
      passed <= 1'b0;
      detection_start <= '0;
    end else begin
      result_valid <= peak_valid && job.demod;
      if (peak_valid) begin
        result_bin <= peak_bin;
        result_magnitude <= peak_magnitude;
        result_below <= peak_below;
        result_above <= peak_above;
        passed <= scaled_peak > {magnitude_sum, 2'b00};
        detection_start <= job.start + 32'(points - {1'b0, peak_bin});
      end
    end
  end

  // PREAMBLE DETECTOR
  logic             check_valid;
  logic [9:0]       stream_bin [STREAMS];
  logic [2:0]       stream_count [STREAMS];
  logic [3:0]       stream;
  logic [9:0]       last_bin;
  logic [2:0]       last_count;
  logic [9:0]       distance;
  logic [9:0]       bin_mask;
  logic             near;
  logic [2:0]       next_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= peak_valid && !job.demod;
    end
  end

  assign stream = job.tag[3:0];
  assign last_bin = stream_bin[stream];
  assign last_count = stream_count[stream];
  assign bin_mask = 10'(points - 11'd1);
  assign distance = (result_bin - last_bin) & bin_mask;
  assign near = distance <= 10'd2 || distance >= bin_mask - 10'd1;

  always_comb begin
    if (!passed) begin
      next_count = 3'd0;
    end else if (last_count != 3'd0 && near) begin
      next_count = last_count == 3'd7 ? 3'd7 : last_count + 3'd1;
    end else begin
      next_count = 3'd1;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_bin[s] <= '0;
        stream_count[s] <= '0;
      end else if (check_valid && stream == 4'(s)) begin
        stream_count[s] <= next_count;
        if (passed) begin
          stream_bin[s] <= result_bin;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_valid <= 1'b0;
      detection_first <= 1'b0;
      detection_channel <= '0;
      detection_sf_index <= '0;
    end else begin
      detection_valid <= check_valid && next_count >= 3'd4;
      detection_first <= next_count == 3'd4;
      detection_channel <= job.channel;
      detection_sf_index <= job.sf_index;
    end
  end

endmodule
