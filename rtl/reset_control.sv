// Domain resets from the reset pin, the two soft resets and the memory test.
module reset_control (
  input  logic clk,
  input  logic smp_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_soft_reset,       // ring_clk level
  input  logic sample_soft_reset,     // ring_clk level
  input  logic mbist_busy,            // clk level
  output logic core_rst_n,            // clk
  output logic sample_rst_n,          // smp_clk
  output logic fifo_read_clear,       // clk, synchronous
  output logic fifo_write_clear,      // smp_clk, synchronous
  output logic ring_rst_n,            // ring_clk
  output logic mbist_rst_n,           // clk, from rst_n alone
  output logic core_in_reset,         // ring_clk
  output logic sample_in_reset        // ring_clk
);

  // PIN RESET PER DOMAIN
  logic clk_base_rst_n;
  logic smp_base_rst_n;

  reset_sync u_clk_base_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_clear  (1'b0),
    .test_mode   (test_mode),
    .rst_n_out   (clk_base_rst_n)
  );

  reset_sync u_smp_base_reset (
    .clk         (smp_clk),
    .async_rst_n (rst_n),
    .sync_clear  (1'b0),
    .test_mode   (test_mode),
    .rst_n_out   (smp_base_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .sync_clear  (1'b0),
    .test_mode   (test_mode),
    .rst_n_out   (ring_rst_n)
  );

  assign mbist_rst_n = clk_base_rst_n;

  // CORE DOMAIN
  logic core_soft_clk;
  logic core_clear;

  synchronizer u_core_soft_sync (
    .clk      (clk),
    .rst_n    (clk_base_rst_n),
    .async_in (core_soft_reset),
    .sync_out (core_soft_clk)
  );

  assign core_clear = core_soft_clk || mbist_busy;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_clear  (core_clear),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n)
  );

  // SAMPLE DOMAIN
  logic sample_soft_smp;
  logic mbist_busy_smp;
  logic sample_clear;

  synchronizer u_sample_soft_sync (
    .clk      (smp_clk),
    .rst_n    (smp_base_rst_n),
    .async_in (sample_soft_reset),
    .sync_out (sample_soft_smp)
  );

  synchronizer u_mbist_busy_sync (
    .clk      (smp_clk),
    .rst_n    (smp_base_rst_n),
    .async_in (mbist_busy),
    .sync_out (mbist_busy_smp)
  );

  assign sample_clear = sample_soft_smp || mbist_busy_smp;

  reset_sync u_sample_reset (
    .clk         (smp_clk),
    .async_rst_n (rst_n),
    .sync_clear  (sample_clear),
    .test_mode   (test_mode),
    .rst_n_out   (sample_rst_n)
  );

  // FIFO READ SIDE
  // Set with the core reset, and held while the sample soft reset is
  // requested and until the write side is seen out of reset.
  logic sample_soft_clk;
  logic sample_state_clk;

  synchronizer u_sample_soft_clk_sync (
    .clk      (clk),
    .rst_n    (clk_base_rst_n),
    .async_in (sample_soft_reset),
    .sync_out (sample_soft_clk)
  );

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_sample_state_clk_sync (
    .clk      (clk),
    .rst_n    (clk_base_rst_n),
    .async_in (~sample_rst_n),
    .sync_out (sample_state_clk)
  );

  always_ff @(posedge clk or negedge clk_base_rst_n) begin
    if (!clk_base_rst_n) begin
      fifo_read_clear <= 1'b1;
    end else begin
      fifo_read_clear <= !core_rst_n || core_clear || sample_soft_clk || sample_state_clk;
    end
  end

  // FIFO WRITE SIDE
  // Set with the sample reset, and held while either domain is in reset.
  logic core_state_smp;

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_core_state_smp_sync (
    .clk      (smp_clk),
    .rst_n    (smp_base_rst_n),
    .async_in (~core_rst_n),
    .sync_out (core_state_smp)
  );

  always_ff @(posedge smp_clk or negedge smp_base_rst_n) begin
    if (!smp_base_rst_n) begin
      fifo_write_clear <= 1'b1;
    end else begin
      fifo_write_clear <= core_state_smp || sample_clear || !sample_rst_n;
    end
  end

  // RESET STATE FOR THE RING DOMAIN
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_core_state_ring_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (~core_rst_n),
    .sync_out (core_in_reset)
  );

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_sample_state_ring_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (~sample_rst_n),
    .sync_out (sample_in_reset)
  );

endmodule
