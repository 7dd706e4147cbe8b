// Radix-2 decimation-in-time FFT of 128 to 1,024 points over four external 512x32 banks.
module fft_engine
  import lapwing_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LOAD FROM DECHIRP
  output logic             load_ready,
  input  logic             load_start,
  input  job_t             load_job,
  input  logic             load_valid,
  input  logic [9:0]       load_index,
  input  point_t           load_point_0,
  input  point_t           load_point_1,
  input  logic             load_last,

  // SPECTRUM TO PEAK SEARCH
  output logic             out_start,
  output job_t             out_job,
  output logic             out_valid,
  output logic [8:0]       out_bin,
  output point_t           out_low,
  output point_t           out_high,
  output logic             out_last,

  // STATUS
  output logic             fft_busy,
  output logic [15:0]      fft_cycles_1024,
  output logic             fft_cycles_1024_valid,

  // BANKS
  output logic [3:0]       bank_mem_enable,
  output logic [3:0]       bank_write_enable,
  output logic [3:0]       bank_read_enable,
  output logic [3:0][8:0]  bank_address,
  output logic [3:0][31:0] bank_write_data,
  input  logic [3:0][31:0] bank_read_data
);

  // Cycles between the last read of a stage and the first read of the next one.
  // Equal to the latency from a bank read to the write of its results.
  localparam int DRAIN_CYCLES = 6;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  function automatic logic bank_side(input logic [9:0] index);
    bank_side = ^index;
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bit_reverse[i] = value[9 - i];
    end
  endfunction

  // LOAD INPUT REGISTERS
  logic       load_valid_q;
  logic       load_last_q;
  logic [9:0] load_index_q;
  point_t     load_point_0_q;
  point_t     load_point_1_q;
  logic       load_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
      load_last_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      load_last_q <= load_valid && load_last;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index_q <= '0;
      load_point_0_q <= '0;
      load_point_1_q <= '0;
    end else if (load_valid) begin
      load_index_q <= load_index;
      load_point_0_q <= load_point_0;
      load_point_1_q <= load_point_1;
    end
  end

  // JOB QUEUE
  // One descriptor register serves the job being loaded and the job whose spectrum is announced.
  // A load is therefore accepted in a last stage only once out_start has gone out, and after that
  // the running job needs nothing but its size.
  state_t     state;
  logic       loading;
  logic       queued;
  logic       load_pair;
  job_t       job;
  logic [1:0] active_sf_index;
  logic       spectrum_started;
  logic       read_pair;
  logic       start_job;
  logic       out_of_reset;

  // A free pair stays free until a load claims it, so load_ready never falls without a load_start.
  // It stays low during reset and in the first cycle after it.
  assign load_ready = out_of_reset && !loading && !queued && (state == IDLE || spectrum_started);

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (load_start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= '0;
    end else if (load_start) begin
      job <= load_job;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
      loading <= 1'b0;
      queued <= 1'b0;
      load_pair <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;

      if (load_start) begin
        loading <= 1'b1;
        load_pair <= state == IDLE ? 1'b0 : !read_pair;
      end else if (load_last_q) begin
        loading <= 1'b0;
      end

      if (load_last_q) begin
        queued <= 1'b1;
      end else if (start_job) begin
        queued <= 1'b0;
      end
    end
  end

  // BUTTERFLY SEQUENCER
  logic [3:0] stage;
  logic       last_stage;
  logic [8:0] butterfly_index;
  logic [8:0] twiddle_index;
  logic [9:0] span_mirror;
  logic [8:0] twiddle_step;
  logic [9:0] half_span;
  logic [8:0] span_mask;
  logic [2:0] drain_count;
  logic [8:0] half_last;
  logic [3:0] final_stage;
  logic       issue;
  logic       drain_done;
  logic       next_stage;

  assign half_last = 9'h1ff >> (2'd3 - active_sf_index);
  assign final_stage = 4'd6 + 4'(active_sf_index);
  assign issue = state == RUN;

  // Twiddles step by 512 / half_span, the mirror image of the one-hot half_span (512 wraps to 0).
  assign span_mirror = bit_reverse(half_span);
  assign twiddle_step = span_mirror[8:0];
  assign drain_done = state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1);
  assign start_job = queued && (state == IDLE || (drain_done && last_stage));
  assign next_stage = drain_done && !last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      active_sf_index <= '0;
      read_pair <= 1'b0;
      stage <= '0;
      last_stage <= 1'b0;
      half_span <= 10'd1;
      span_mask <= '0;
      butterfly_index <= '0;
      twiddle_index <= '0;
      drain_count <= '0;
    end else if (start_job) begin
      state <= RUN;
      active_sf_index <= job.sf_index;
      read_pair <= load_pair;
      stage <= '0;
      last_stage <= 1'b0;
      half_span <= 10'd1;
      span_mask <= '0;
      butterfly_index <= '0;
      twiddle_index <= '0;
    end else if (next_stage) begin
      state <= RUN;
      read_pair <= !read_pair;
      stage <= stage + 4'd1;
      last_stage <= stage + 4'd1 == final_stage;
      half_span <= half_span << 1;
      span_mask <= {span_mask[7:0], 1'b1};
      butterfly_index <= '0;
      twiddle_index <= '0;
    end else if (drain_done) begin
      state <= IDLE;
    end else if (issue) begin
      butterfly_index <= butterfly_index + 9'd1;
      twiddle_index <= twiddle_index + twiddle_step;
      if (butterfly_index == half_last) begin
        state <= DRAIN;
        drain_count <= '0;
      end
    end else if (state == DRAIN) begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // READ ADDRESSES
  logic [9:0] index_a;
  logic [9:0] index_b;
  logic       side_a;
  logic       side_b;

  assign index_a = {butterfly_index & ~span_mask, 1'b0} | {1'b0, butterfly_index & span_mask};
  assign index_b = index_a | half_span;
  assign side_a = bank_side(index_a);
  assign side_b = bank_side(index_b);

  // PIPELINE CONTROL
  logic [5:0] valid_pipe;
  logic [4:0] first_pipe;
  logic [2:0] side_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      side_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], issue};
      first_pipe <= {first_pipe[3:0], issue && butterfly_index == '0};
      side_pipe <= {side_pipe[1:0], side_a};
    end
  end

  // READ REGISTERS
  // Bank read data arrives late in the cycle, so it goes straight into flops without an enable.
  logic [3:0][31:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= bank_read_data;
    end
  end

  // OPERANDS
  // Point B goes from the read registers straight into the multiplier; point A waits for the product.
  point_t point_b;
  point_t point_a;
  point_t point_a_delay;
  point_t twiddle;

  assign point_b = read_data_q[{read_pair, !side_pipe[2]}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_a <= '0;
      point_a_delay <= '0;
    end else begin
      point_a <= read_data_q[{read_pair, side_pipe[2]}];
      point_a_delay <= point_a;
    end
  end

  twiddle_rom u_twiddle_rom (
    .clk     (clk),
    .rst_n   (rst_n),
    .index   (twiddle_index),
    .twiddle (twiddle)
  );

  // COMPLEX MULTIPLY
  logic signed [16:0] product_re;
  logic signed [16:0] product_im;

  complex_multiplier u_complex_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .point      (point_b),
    .twiddle    (twiddle),
    .product_re (product_re),
    .product_im (product_im)
  );

  // BUTTERFLY
  point_t upper;
  point_t lower;

  butterfly u_butterfly (
    .clk        (clk),
    .rst_n      (rst_n),
    .point_a    (point_a_delay),
    .product_re (product_re),
    .product_im (product_im),
    .upper      (upper),
    .lower      (lower)
  );

  // WRITE-BACK ADDRESSES
  // Results leave the pipeline in issue order, so a second counter regenerates their indices.
  logic [8:0] result_index;
  logic [9:0] result_index_a;
  logic [9:0] result_index_b;
  logic       result_side_a;
  logic       result_side_b;
  logic       write_valid;
  logic       output_valid;
  logic       final_output;

  assign result_index_a = {result_index & ~span_mask, 1'b0} | {1'b0, result_index & span_mask};
  assign result_index_b = result_index_a | half_span;
  assign result_side_a = bank_side(result_index_a);
  assign result_side_b = bank_side(result_index_b);
  assign write_valid = valid_pipe[5] && !last_stage;
  assign output_valid = valid_pipe[5] && last_stage;
  assign final_output = output_valid && result_index == half_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
    end else if (start_job || next_stage) begin
      result_index <= '0;
    end else if (valid_pipe[5]) begin
      result_index <= result_index + 9'd1;
    end
  end

  // LOAD ADDRESSES
  logic [9:0] load_point_index_0;
  logic [9:0] load_point_index_1;
  logic       load_side_0;
  logic       load_side_1;

  assign load_point_index_0 = bit_reverse(load_index_q) >> (2'd3 - job.sf_index);
  assign load_point_index_1 = bit_reverse(load_index_q | 10'd1) >> (2'd3 - job.sf_index);
  assign load_side_0 = bank_side(load_point_index_0);
  assign load_side_1 = bank_side(load_point_index_1);

  // BANK PORTS
  // Each pair has one gate for its addresses and one for its write data. The two points of a
  // butterfly result or of a load always go to the two sides of one pair.
  logic [1:0] address_clk;
  logic [1:0] write_data_clk;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_written;

    assign pair_written = (write_valid && read_pair != 1'(pair)) || (load_valid_q && load_pair == 1'(pair));

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      ((issue && read_pair == 1'(pair)) || pair_written),
      .test_enable (scan_en),
      .gated_clk   (address_clk[pair])
    );

    clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (pair_written),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk[pair])
    );
  end

  logic [3:0] read_a_hit;
  logic [3:0] read_b_hit;
  logic [3:0] write_a_hit;
  logic [3:0] write_b_hit;
  logic [3:0] load_0_hit;
  logic [3:0] load_1_hit;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic PAIR = 1'(bank / 2);
    localparam logic SIDE = 1'(bank % 2);

    logic       read_hit;
    logic       write_hit;
    logic [5:0] sources;
    logic [8:0] next_address;
    logic [31:0] next_write_data;

    assign read_a_hit[bank] = issue && read_pair == PAIR && side_a == SIDE;
    assign read_b_hit[bank] = issue && read_pair == PAIR && side_b == SIDE;
    assign write_a_hit[bank] = write_valid && read_pair != PAIR && result_side_a == SIDE;
    assign write_b_hit[bank] = write_valid && read_pair != PAIR && result_side_b == SIDE;
    assign load_0_hit[bank] = load_valid_q && load_pair == PAIR && load_side_0 == SIDE;
    assign load_1_hit[bank] = load_valid_q && load_pair == PAIR && load_side_1 == SIDE;

    assign sources = {read_a_hit[bank], read_b_hit[bank], write_a_hit[bank], write_b_hit[bank],
                      load_0_hit[bank], load_1_hit[bank]};
    assign read_hit = read_a_hit[bank] || read_b_hit[bank];
    assign write_hit = write_a_hit[bank] || write_b_hit[bank] || load_0_hit[bank] || load_1_hit[bank];

    // At most one source hits a bank in a cycle, so the selects are ORed.
    assign next_address = ({9{read_a_hit[bank]}} & index_a[9:1])
                        | ({9{read_b_hit[bank]}} & index_b[9:1])
                        | ({9{write_a_hit[bank]}} & result_index_a[9:1])
                        | ({9{write_b_hit[bank]}} & result_index_b[9:1])
                        | ({9{load_0_hit[bank]}} & load_point_index_0[9:1])
                        | ({9{load_1_hit[bank]}} & load_point_index_1[9:1]);
    assign next_write_data = ({32{write_a_hit[bank]}} & upper)
                           | ({32{write_b_hit[bank]}} & lower)
                           | ({32{load_0_hit[bank]}} & load_point_0_q)
                           | ({32{load_1_hit[bank]}} & load_point_1_q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_mem_enable[bank] <= 1'b0;
        bank_read_enable[bank] <= 1'b0;
        bank_write_enable[bank] <= 1'b0;
      end else begin
        bank_mem_enable[bank] <= read_hit || write_hit;
        bank_read_enable[bank] <= read_hit;
        bank_write_enable[bank] <= write_hit;
      end
    end

    always_ff @(posedge address_clk[PAIR] or negedge rst_n) begin
      if (!rst_n) begin
        bank_address[bank] <= '0;
      end else if (read_hit || write_hit) begin
        bank_address[bank] <= next_address;
      end
    end

    always_ff @(posedge write_data_clk[PAIR] or negedge rst_n) begin
      if (!rst_n) begin
        bank_write_data[bank] <= '0;
      end else if (write_hit) begin
        bank_write_data[bank] <= next_write_data;
      end
    end

    // BANK ACCESS CHECK
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((sources & (sources - 6'd1)) == '0)
          else $error("bank %0d accessed twice in one cycle", bank);
      end
    end
  end

  // BUTTERFLY AND LOAD CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (issue) begin
        assert (side_a != side_b)
          else $error("butterfly %0d of stage %0d reads one bank twice", butterfly_index, stage);
      end
      if (load_valid_q) begin
        assert (load_side_0 != load_side_1)
          else $error("load pair %0d writes one bank twice", load_index_q);
      end
      if (load_start) begin
        assert (load_ready)
          else $error("load_start while load_ready is low");
      end
      if (load_valid) begin
        assert (loading && !load_start && !load_last_q)
          else $error("load_valid outside a load");
      end
      if (load_valid && load_last) begin
        assert (load_index == {9'h1ff >> (2'd3 - job.sf_index), 1'b0})
          else $error("load_last with index %0d", load_index);
      end
    end
  end

  // SPECTRUM OUTPUT
  logic output_clk;

  assign out_job = job;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bin <= '0;
      out_low <= '0;
      out_high <= '0;
    end else if (output_valid) begin
      out_bin <= result_index;
      out_low <= upper;
      out_high <= lower;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      spectrum_started <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_start <= valid_pipe[4] && first_pipe[4] && last_stage;
      if (start_job) begin
        spectrum_started <= 1'b0;
      end else if (out_start) begin
        spectrum_started <= 1'b1;
      end
      out_valid <= output_valid;
      out_last <= final_output;
    end
  end

  // TRANSFORM CYCLES
  // The count starts with the cycle that presents the first read of stage 0 and ends with the last output.
  logic [15:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      fft_cycles_1024 <= '0;
      fft_cycles_1024_valid <= 1'b0;
    end else begin
      if (issue && stage == '0 && butterfly_index == '0) begin
        cycle_count <= 16'd1;
      end else if (state != IDLE) begin
        cycle_count <= cycle_count + 16'd1;
      end

      fft_cycles_1024_valid <= final_output && active_sf_index == 2'd3;
      if (final_output && active_sf_index == 2'd3) begin
        fft_cycles_1024 <= cycle_count + 16'd1;
      end
    end
  end

  assign fft_busy = loading || load_valid_q || state != IDLE;

endmodule
