// Pairs the I and Q bytes of the sample bus into one FIFO word per sample.
module sample_capture (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic [1:0]  smp_chan,
  input  logic        smp_first,
  output logic        write_valid,
  output logic [17:0] write_data
);

  // PENDING I BYTES
  logic [3:0]      pending;
  logic [3:0][7:0] pending_i;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pending <= '0;
    end else if (smp_valid) begin
      pending[smp_chan] <= smp_first;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (smp_valid && smp_first) begin
      pending_i[smp_chan] <= smp_data;
    end
  end

  // COMPLETE SAMPLES
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= smp_valid && !smp_first && pending[smp_chan];
    end
  end

  always_ff @(posedge smp_clk) begin
    if (smp_valid && !smp_first) begin
      write_data <= {smp_chan, pending_i[smp_chan], smp_data};
    end
  end

endmodule
