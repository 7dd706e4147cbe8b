// Register ring node with cut-through forwarding, request decoding and the ring-domain registers.
module ring_interface #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [3:0]  ring_out,
  output logic        ring_out_frame,
  output logic        irq,
  output logic        core_soft_reset,
  output logic        sample_soft_reset,
  input  logic        core_in_reset,      // already in ring_clk
  input  logic        sample_in_reset,    // already in ring_clk
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,   // clk domain
  input  logic        core_aborted,       // held while core_acknowledge is high
  input  logic [31:0] core_read_data,     // held while core_acknowledge is high
  input  logic        core_irq,           // clk domain
  output logic        bist_request,
  input  logic        bist_acknowledge,   // clk domain
  input  logic [8:0]  bist_fail_mask      // held while bist_acknowledge is high
);

  // PROTOCOL CONSTANTS
  localparam logic [3:0] COMMAND_READ = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CORE_IN_RESET = 3'd1;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_BAD_COMMAND = 3'd3;
  localparam logic [3:0] POSITION_UNKNOWN = 4'd15;
  localparam logic [3:0] POSITION_AFTER_FRAME = 4'd12;
  localparam logic [3:0] RESPONSE_NIBBLES = 4'd12;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_CAPABILITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_RESET_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_CONTROL = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_CORE_FIRST = 8'h10;
  localparam logic [7:0] ADDRESS_CORE_HOLE = 8'h17;
  localparam logic [7:0] ADDRESS_CORE_LAST = 8'h21;

  localparam logic [31:0] CAPABILITY = {16'h4C57, 8'd4, 8'(NUM_CONTEXTS)};

  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_DECODE,
    REQUEST_LAUNCH,
    REQUEST_CORE,
    REQUEST_RESPOND,
    REQUEST_TRANSMIT
  } request_state_t;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_RELEASE
  } bist_state_t;

  request_state_t request_state;
  bist_state_t    bist_state;

  // INPUT STAGE
  logic [3:0] in_nibble;
  logic       in_frame;
  logic [3:0] in_position;            // index of in_nibble within its frame

  // Leaving reset counts as being inside a frame, so that a frame already
  // under way is neither forwarded nor answered.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_nibble <= '0;
      in_frame <= 1'b1;
      in_position <= POSITION_UNKNOWN;
    end else begin
      in_nibble <= ring_in;
      in_frame <= ring_in_frame;
      if (!in_frame) begin
        in_position <= '0;
      end else if (in_position != POSITION_UNKNOWN) begin
        in_position <= in_position + 4'd1;
      end
    end
  end

  // FORWARDING DECISION
  logic       frame_start;
  logic       hop_zero;
  logic       next_is_response;
  logic       transmit_blocking;
  logic       forward_start;
  logic       forwarding;
  logic       forward_valid;
  logic [3:0] forward_nibble;

  assign frame_start = in_frame && (in_position == 4'd0);
  assign hop_zero = (in_nibble == 4'd0);

  // The hop nibble leaves one cycle after it arrives, so the command nibble
  // that decides between response and request is taken from the pins.
  assign next_is_response = ring_in_frame && ring_in[3];

  assign forward_start = frame_start && (!hop_zero || next_is_response) && !transmit_blocking;
  assign forward_valid = in_frame && (frame_start ? forward_start : forwarding);
  assign forward_nibble = (frame_start && !next_is_response) ? in_nibble - 4'd1 : in_nibble;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forwarding <= 1'b0;
    end else if (frame_start) begin
      forwarding <= forward_start;
    end else if (!in_frame) begin
      forwarding <= 1'b0;
    end
  end

  // REQUEST RECEIVE
  logic        consume_start;
  logic        receiving;
  logic        request_complete;
  logic [43:0] receive_shift;         // command, address and data nibbles

  assign consume_start = frame_start && hop_zero && !next_is_response;
  assign request_complete = receiving && !in_frame && (in_position == POSITION_AFTER_FRAME);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receiving <= 1'b0;
      receive_shift <= '0;
    end else begin
      if (consume_start) begin
        receiving <= (request_state == REQUEST_IDLE);
      end else if (!in_frame) begin
        receiving <= 1'b0;
      end
      if (receiving && in_frame) begin
        receive_shift <= {receive_shift[39:0], in_nibble};
      end
    end
  end

  // CLOCK DOMAIN CROSSINGS
  logic core_acknowledge_sync;
  logic bist_acknowledge_sync;
  logic irq_sync;

  synchronizer u_core_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_acknowledge),
    .sync_out (core_acknowledge_sync)
  );

  synchronizer u_bist_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (bist_acknowledge),
    .sync_out (bist_acknowledge_sync)
  );

  synchronizer u_irq_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_irq),
    .sync_out (irq_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // REQUEST DECODE
  // The receive register holds the request until it is answered, because a
  // new request is taken only in the idle state.
  logic [3:0]  request_command;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        command_valid;
  logic        command_write;
  logic        ring_register;
  logic        core_register;
  logic [31:0] ring_read_data;
  logic [1:0]  control;               // {sample soft reset, core soft reset}
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic [8:0]  bist_mask;

  assign request_command = receive_shift[43:40];
  assign request_address = receive_shift[39:32];
  assign request_data = receive_shift[31:0];
  assign core_address = request_address;
  assign core_write_data = request_data;
  assign command_valid = (request_command == COMMAND_READ) || (request_command == COMMAND_WRITE);
  assign command_write = (request_command == COMMAND_WRITE);
  assign ring_register = (request_address <= ADDRESS_BIST_STATUS);
  assign core_register = (request_address >= ADDRESS_CORE_FIRST)
                      && (request_address <= ADDRESS_CORE_LAST)
                      && (request_address != ADDRESS_CORE_HOLE);

  always_comb begin
    case (request_address)
      ADDRESS_CAPABILITY: ring_read_data = CAPABILITY;
      ADDRESS_CONTROL: ring_read_data = {30'd0, control};
      ADDRESS_RESET_STATUS: ring_read_data = {29'd0, bist_busy, sample_in_reset, core_in_reset};
      ADDRESS_BIST_STATUS: ring_read_data = {19'd0, bist_mask, bist_refused, |bist_mask, bist_done, bist_busy};
      default: ring_read_data = '0;
    endcase
  end

  // REQUEST SEQUENCE
  logic        decode_ring_write;
  logic [47:0] transmit_shift;
  logic [3:0]  transmit_remaining;
  logic        transmit_start;

  assign decode_ring_write = (request_state == REQUEST_DECODE) && command_valid && command_write && ring_register;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_state <= REQUEST_IDLE;
      core_request <= 1'b0;
      core_write <= 1'b0;
      transmit_shift <= '0;
      transmit_remaining <= '0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (request_complete) begin
            request_state <= REQUEST_DECODE;
          end
        end

        REQUEST_DECODE: begin
          if (!command_valid) begin
            transmit_shift <= {4'd0, 1'b1, STATUS_BAD_COMMAND, request_address, request_data};
            request_state <= REQUEST_RESPOND;
          end else if (ring_register) begin
            transmit_shift <= {4'd0, 1'b1, STATUS_OK, request_address, command_write ? request_data : ring_read_data};
            request_state <= REQUEST_RESPOND;
          end else if (!core_register) begin
            transmit_shift <= {4'd0, 1'b1, STATUS_BAD_ADDRESS, request_address, request_data};
            request_state <= REQUEST_RESPOND;
          end else if (core_in_reset) begin
            transmit_shift <= {4'd0, 1'b1, STATUS_CORE_IN_RESET, request_address, request_data};
            request_state <= REQUEST_RESPOND;
          end else if (!core_acknowledge_sync) begin
            core_write <= command_write;
            request_state <= REQUEST_LAUNCH;
          end
        end

        // The write flag settles one ring cycle before the request rises.
        REQUEST_LAUNCH: begin
          if (core_in_reset) begin
            transmit_shift <= {4'd0, 1'b1, STATUS_CORE_IN_RESET, request_address, request_data};
            request_state <= REQUEST_RESPOND;
          end else begin
            core_request <= 1'b1;
            request_state <= REQUEST_CORE;
          end
        end

        // A core reset during the handshake aborts it, seen either here or by
        // the register file, which answers a request older than its reset as aborted.
        REQUEST_CORE: begin
          if (core_in_reset || (core_acknowledge_sync && core_aborted)) begin
            core_request <= 1'b0;
            transmit_shift <= {4'd0, 1'b1, STATUS_CORE_IN_RESET, request_address, request_data};
            request_state <= REQUEST_RESPOND;
          end else if (core_acknowledge_sync) begin
            core_request <= 1'b0;
            transmit_shift <= {4'd0, 1'b1, STATUS_OK, request_address, command_write ? request_data : core_read_data};
            request_state <= REQUEST_RESPOND;
          end
        end

        REQUEST_RESPOND: begin
          if (transmit_start) begin
            transmit_shift <= {transmit_shift[43:0], 4'd0};
            transmit_remaining <= RESPONSE_NIBBLES - 4'd1;
            request_state <= REQUEST_TRANSMIT;
          end
        end

        REQUEST_TRANSMIT: begin
          transmit_shift <= {transmit_shift[43:0], 4'd0};
          transmit_remaining <= transmit_remaining - 4'd1;
          if (transmit_remaining == 4'd1) begin
            request_state <= REQUEST_IDLE;
          end
        end

        default: begin
          request_state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  // OUTPUT STAGE
  logic transmitting;                 // ring_out carries a nibble of our own response

  // A response starts only when no frame is in the input stage or on the
  // pins, so that it never meets a forwarded frame. A frame that arrives
  // during a response or right after it is dropped whole.
  assign transmit_start = (request_state == REQUEST_RESPOND) && !in_frame && !ring_in_frame && !ring_out_frame;
  assign transmit_blocking = (request_state == REQUEST_TRANSMIT) || transmitting;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
      ring_out_frame <= 1'b0;
      transmitting <= 1'b0;
    end else if (transmit_start || (request_state == REQUEST_TRANSMIT)) begin
      ring_out <= transmit_shift[47:44];
      ring_out_frame <= 1'b1;
      transmitting <= 1'b1;
    end else begin
      ring_out <= forward_valid ? forward_nibble : 4'd0;
      ring_out_frame <= forward_valid;
      transmitting <= 1'b0;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control <= '0;
    end else if (decode_ring_write && (request_address == ADDRESS_CONTROL)) begin
      control <= request_data[1:0];
    end
  end

  assign core_soft_reset = control[0];
  assign sample_soft_reset = control[1];

  // BIST START AND STATUS
  logic bist_start_attempt;
  logic bist_start_allowed;

  assign bist_start_attempt = decode_ring_write && (request_address == ADDRESS_BIST_CONTROL) && request_data[0];
  assign bist_start_allowed = (bist_state == BIST_IDLE) && (control == 2'b11);
  assign bist_busy = (bist_state != BIST_IDLE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bist_state <= BIST_IDLE;
      bist_request <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_mask <= '0;
    end else begin
      if (bist_start_attempt && bist_start_allowed) begin
        bist_request <= 1'b1;
        bist_done <= 1'b0;
        bist_refused <= 1'b0;
        bist_mask <= '0;
        bist_state <= BIST_RUN;
      end else if (bist_start_attempt) begin
        bist_refused <= 1'b1;
      end

      case (bist_state)
        BIST_RUN: begin
          if (bist_acknowledge_sync) begin
            bist_request <= 1'b0;
            bist_done <= 1'b1;
            bist_mask <= bist_fail_mask;
            bist_state <= BIST_RELEASE;
          end
        end

        BIST_RELEASE: begin
          if (!bist_acknowledge_sync) begin
            bist_state <= BIST_IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
