// March C- memory test over the BIST ports of all nine SRAM macros.
module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start_request,          // ring_clk level
  output logic             start_acknowledge,
  output logic [8:0]       fail_mask,              // held while start_acknowledge is high
  output logic             busy,
  output logic             bist_enable,
  output logic             bist_mem_enable,
  output logic             bist_write_enable,
  output logic             bist_read_enable,
  output logic [8:0]       bist_address,
  output logic [63:0]      bist_write_data,        // 32-bit macros take [31:0]
  input  logic [3:0][63:0] sample_ram_read_data,
  input  logic [3:0][31:0] fft_bank_read_data,
  input  logic [31:0]      packet_ram_read_data
);

  // SEQUENCE TIMING
  localparam logic [2:0] ENTER_CYCLES = 3'd4;  // core reset takes hold before the BIST enable rises
  localparam logic [2:0] SETTLE_CYCLES = 3'd2; // enables low after the BIST enable rises
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;  // last read compared, enables low before the fall
  localparam logic [2:0] LEAVE_CYCLES = 3'd3;  // core kept in reset after the fall

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_LEAVE,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;

  // START HANDSHAKE
  logic request_sync;

  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start_request),
    .sync_out (request_sync)
  );

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // Pass 0 uses a solid background and pass 1 a checkerboard one.
  logic       pass;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic       element_descending;
  logic       element_single;
  logic       next_descending;
  logic       operation_write;
  logic       operation_value;
  logic       operation_last;
  logic       address_last;
  logic       march_active;
  logic       march_done;

  assign element_descending = (element == 3'd3) || (element == 3'd4);
  assign element_single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign operation_write = (element == 3'd0) || phase;
  assign operation_value = operation_write ? ((element == 3'd1) || (element == 3'd3))
                                           : ((element == 3'd2) || (element == 3'd4));
  assign operation_last = element_single || phase;
  assign address_last = element_descending ? (address == 9'd0) : (address == LAST_ADDRESS);
  assign march_active = (state == STATE_MARCH);
  assign march_done = operation_last && address_last && (element == LAST_ELEMENT) && pass;

  // RUN CLOCK
  // Outside BIST the registers on run_clk hold zero, and the captures go unread.
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (!march_active) begin
      pass <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (!operation_last) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (!address_last) begin
        address <= element_descending ? address - 9'd1 : address + 9'd1;
      end else if (element == LAST_ELEMENT) begin
        pass <= 1'b1;
        element <= '0;
        address <= '0;
      end else begin
        element <= element + 3'd1;
        address <= next_descending ? LAST_ADDRESS : 9'd0;
      end
    end
  end

  // CONTROL SEQUENCE
  logic [2:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      busy <= 1'b0;
      bist_enable <= 1'b0;
      start_acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_sync) begin
            busy <= 1'b1;
            wait_count <= ENTER_CYCLES - 3'd1;
            state <= STATE_ENTER;
          end
        end

        STATE_ENTER: begin
          if (wait_count == 3'd0) begin
            bist_enable <= 1'b1;
            wait_count <= SETTLE_CYCLES - 3'd1;
            state <= STATE_SETTLE;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        STATE_SETTLE: begin
          if (wait_count == 3'd0) begin
            state <= STATE_MARCH;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        STATE_MARCH: begin
          if (march_done) begin
            wait_count <= DRAIN_CYCLES - 3'd1;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (wait_count == 3'd0) begin
            bist_enable <= 1'b0;
            wait_count <= LEAVE_CYCLES - 3'd1;
            state <= STATE_LEAVE;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        STATE_LEAVE: begin
          if (wait_count == 3'd0) begin
            busy <= 1'b0;
            start_acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        STATE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            start_acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BIST PORT REGISTERS
  logic issue_read;
  logic issue_value;
  logic issue_pass;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mem_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_address <= '0;
      bist_write_data <= '0;
      issue_read <= 1'b0;
      issue_value <= 1'b0;
      issue_pass <= 1'b0;
    end else begin
      bist_mem_enable <= march_active;
      bist_write_enable <= march_active && operation_write;
      bist_read_enable <= march_active && !operation_write;
      bist_address <= address;
      bist_write_data <= {32{1'b0, pass}} ^ {64{operation_value}};
      issue_read <= march_active && !operation_write;
      issue_value <= operation_value;
      issue_pass <= pass;
    end
  end

  // READ PIPELINE
  // The macro samples a read one edge after the port registers, its data is
  // captured at the next edge with no logic before the flops, and compared
  // one edge later. Each macro has its own copy of the compare controls, so
  // that the compare sits beside the macro's capture flops and only the
  // registered mismatch crosses the die.
  localparam int MACROS = 9;

  logic              sampled_read;
  logic              sampled_value;
  logic              sampled_pass;
  logic [MACROS-1:0] compare_read;   // one per macro
  logic [MACROS-1:0] compare_value;  // one per macro
  logic [MACROS-1:0] compare_pass;   // one per macro

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_read <= 1'b0;
      sampled_value <= 1'b0;
      sampled_pass <= 1'b0;
      compare_read <= '0;
      compare_value <= '0;
      compare_pass <= '0;
    end else begin
      sampled_read <= issue_read;
      sampled_value <= issue_value;
      sampled_pass <= issue_pass;
      compare_read <= {MACROS{sampled_read}};
      compare_value <= {MACROS{sampled_value}};
      compare_pass <= {MACROS{sampled_pass}};
    end
  end

  logic [3:0][63:0] sample_ram_capture;
  logic [3:0][31:0] fft_bank_capture;
  logic [31:0]      packet_ram_capture;

  // The captures hold outside BIST, where no compare reads them.
  always_ff @(posedge run_clk) begin
    sample_ram_capture <= sample_ram_read_data;
    fft_bank_capture <= fft_bank_read_data;
    packet_ram_capture <= packet_ram_read_data;
  end

  // COMPARE
  logic [MACROS-1:0][63:0] expected;
  logic [MACROS-1:0]       mismatch;
  logic [MACROS-1:0]       mismatch_held;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      expected[macro] = {32{1'b0, compare_pass[macro]}} ^ {64{compare_value[macro]}};
    end
    for (int ring = 0; ring < 4; ring++) begin
      mismatch[ring] = compare_read[ring] && |(sample_ram_capture[ring] ^ expected[ring]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[4 + bank] = compare_read[4 + bank] && |(fft_bank_capture[bank] ^ expected[4 + bank][31:0]);
    end
    mismatch[8] = compare_read[8] && |(packet_ram_capture ^ expected[8][31:0]);
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_held <= '0;
    end else begin
      mismatch_held <= mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
    end else if ((state == STATE_IDLE) && request_sync) begin
      fail_mask <= '0;
    end else begin
      fail_mask <= fail_mask | mismatch_held;
    end
  end

endmodule
