// Reset synchronizer with asynchronous assertion, synchronous release and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic sync_clear,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic held_rst_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The synchronous clear is a level that is already in this clock domain.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      held_rst_n <= 1'b0;
    end else begin
      held_rst_n <= second_stage & ~sync_clear;
    end
  end

  // In test mode the pin reset drives the domain directly, so that no scanned
  // synchronizer or soft-reset bit can fire a reset during shift.
  reset_mux u_bypass (
    .functional_rst_n (held_rst_n),
    .test_rst_n       (async_rst_n),
    .test_mode      (test_mode),
    .rst_n_out        (rst_n_out)
  );

endmodule
