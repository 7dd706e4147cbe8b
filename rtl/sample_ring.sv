// Packs each channel's samples four to a word into its sample memory and serves the dechirp read port.
module sample_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       channel_enable,

  // SAMPLE FIFO
  input  logic             read_valid,
  input  logic [17:0]      read_data,
  output logic             read_pop,

  // SAMPLE COUNTS
  output logic [3:0][31:0] ring_written,
  output logic [3:0][31:0] sample_count_next,

  // DECHIRP READ PORT
  input  logic             ring_read_request,
  input  logic [1:0]       ring_read_channel,
  input  logic [8:0]       ring_read_address,
  output logic             ring_read_grant,
  output logic [63:0]      ring_read_data,
  output logic             ring_read_valid,

  // SAMPLE MEMORIES
  output logic [3:0]       ram_mem_enable,
  output logic [3:0]       ram_write_enable,
  output logic [3:0]       ram_read_enable,
  output logic [3:0][8:0]  ram_address,
  output logic [3:0][63:0] ram_write_data,
  input  logic [3:0][63:0] ram_read_data
);

  // INPUT STAGE
  logic        sample_valid;
  logic [1:0]  sample_channel;
  logic [15:0] sample_value;

  assign read_pop = read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_valid && channel_enable[read_data[17:16]];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      sample_channel <= read_data[17:16];
      sample_value <= read_data[15:0];
    end
  end

  // PACKING AND COUNTS
  logic [3:0][31:0]      sample_count;
  logic [3:0][2:0][15:0] packed_samples;
  logic [3:0]            ring_write;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic sample_here;

    assign sample_here = sample_valid && sample_channel == c;
    assign ring_write[c] = sample_here && sample_count[c][1:0] == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_count[c] <= '0;
      end else if (sample_here) begin
        sample_count[c] <= sample_count[c] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (sample_here && sample_count[c][1:0] != 2'd3) begin
        packed_samples[c][sample_count[c][1:0]] <= sample_value;
      end
    end

    assign ring_written[c] = {sample_count[c][31:2], 2'b00};
    assign sample_count_next[c] = sample_count[c];
  end

  // MEMORY PORTS
  logic       out_of_reset;
  logic       read_granted;
  logic [3:0] ring_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign ring_read_grant = out_of_reset && !ring_write[ring_read_channel];
  assign read_granted = ring_read_request && ring_read_grant;

  for (genvar c = 0; c < 4; c++) begin : g_memory
    assign ring_read[c] = read_granted && ring_read_channel == c;
    assign ram_mem_enable[c] = ring_write[c] || ring_read[c];
    assign ram_write_enable[c] = ring_write[c];
    assign ram_read_enable[c] = ring_read[c];
    assign ram_address[c] = ring_write[c] ? sample_count[c][10:2] : ring_read_address;
    assign ram_write_data[c] = {sample_value, packed_samples[c][2], packed_samples[c][1], packed_samples[c][0]};
  end

  // READ RETURN
  // Every memory's output lands in its own register at its pins each cycle,
  // with no enable in front, and the channel select comes after it.
  logic [3:0][63:0] captured;
  logic             read_pending;
  logic [1:0]       read_pending_channel;
  logic [1:0]       read_return_channel;

  always_ff @(posedge clk) begin
    captured <= ram_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pending_channel <= '0;
      ring_read_valid <= 1'b0;
      read_return_channel <= '0;
    end else begin
      read_pending <= read_granted;
      read_pending_channel <= ring_read_channel;
      ring_read_valid <= read_pending;
      read_return_channel <= read_pending_channel;
    end
  end

  assign ring_read_data = captured[read_return_channel];

endmodule
