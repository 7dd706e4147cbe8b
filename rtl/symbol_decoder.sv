// Shared block decoder that turns symbol blocks of every context into packet records.
module symbol_decoder #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Blocks from the context table
  input  logic        block_valid,
  output logic        block_ready,
  input  logic [4:0]  block_context,
  input  logic [1:0]  block_kind,
  input  logic [1:0]  block_abort_status,
  input  logic [1:0]  block_channel,
  input  logic [1:0]  block_sf_index,
  input  logic [31:0] block_timestamp,
  input  logic [7:0]  block_level,
  input  logic [79:0] block_symbols,

  // Header result to the context table
  output logic        header_valid,
  output logic [4:0]  header_context,
  output logic        header_ok,
  output logic [6:0]  payload_blocks,
  output logic [2:0]  header_cr,

  // Packet buffer
  output logic        reserve_request,
  output logic [1:0]  reserve_blocks,
  input  logic        reserve_done,
  input  logic        reserve_ok,
  input  logic [3:0]  reserve_handle,
  output logic        word_write,
  output logic        word_close,
  output logic [3:0]  word_handle,
  output logic [6:0]  word_index,
  output logic [31:0] word_data,

  // Counter events
  output logic        crc_error,
  output logic        header_error,
  output logic        record_dropped,
  output logic        packet_ok
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CRC_ERROR = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  typedef struct packed {
    logic        active;
    logic [7:0]  length;
    logic [1:0]  cr_minus_1;
    logic        crc_on;
    logic [8:0]  count;       // payload bytes taken, CRC bytes included
    logic [7:0]  whitening;
    logic [15:0] crc;
    logic [23:0] partial;     // bytes of the unfinished record word
    logic        half;        // low nibble of the next byte is held
    logic [3:0]  held;
    logic [3:0]  handle;      // first packet buffer block of the record
  } packet_state_t;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    DECODE,
    CHECK,
    DIVIDE,
    RESERVE,
    TIMESTAMP,
    UNPACK,
    FLUSH,
    FILL,
    CLOSE,
    STORE
  } state_t;

  state_t        state;
  logic [1:0]    kind;
  logic [4:0]    context_index;
  logic [1:0]    abort_status;
  logic [1:0]    channel;
  logic [1:0]    sf_index;
  logic [31:0]   timestamp;
  logic [7:0]    level;
  logic [9:0]    symbol [8];
  logic [3:0]    bit_select [8];
  logic [3:0]    codeword_count;
  logic [3:0]    nibble [10];
  logic          uncorrectable_seen;
  logic [3:0]    nibble_pointer;
  logic          restart;           // header on a context with an open record
  logic [1:0]    close_status;
  logic [6:0]    fill_index;
  logic [9:0]    quotient;          // dividend shifts out as quotient bits shift in
  logic [3:0]    remainder;
  logic [3:0]    divide_step;
  packet_state_t work;

  // BLOCK GEOMETRY
  logic          header_block;
  logic [3:0]    rate_bits;
  logic [3:0]    spreading_factor;
  logic [2:0]    coding_rate;

  always_comb begin
    header_block = kind == KIND_HEADER;
    spreading_factor = 4'd7 + {2'b00, sf_index};
    rate_bits = header_block ? 4'd5 + {2'b00, sf_index} : spreading_factor;
    coding_rate = header_block ? 3'd4 : {1'b0, work.cr_minus_1} + 3'd1;
  end

  // CONTEXT STATE BANK
  packet_state_t context_state [NUM_CONTEXTS];
  logic          context_in_range;
  packet_state_t loaded;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic          gated_clk;
    packet_state_t stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (state == STORE && context_index == 5'(c)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= work;
      end
    end

    assign context_state[c] = stored;
  end

  always_comb begin
    context_in_range = context_index < 5'(NUM_CONTEXTS);
    loaded = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (context_index == 5'(c)) begin
        loaded = context_state[c];
      end
    end
  end

  // SYMBOL MAPPING
  function automatic logic [9:0] map_symbol(input logic [9:0] peak, input logic header, input logic [3:0] bits);
    logic [9:0] value;
    value = header ? 10'((11'(peak) + 11'd2) >> 2) : peak;
    value = value & (10'h3FF >> (4'd10 - bits));
    return value ^ (value >> 1);
  endfunction

  // CODEWORD AND HAMMING
  logic [7:0] codeword;
  logic [3:0] decoded_nibble;
  logic       decoded_uncorrectable;

  // The select never passes bit 9, and the padding keeps the mux free of unknown values.
  logic [15:0] symbol_padded [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      symbol_padded[j] = {6'd0, symbol[j]};
      codeword[j] = symbol_padded[j][bit_select[j]];
    end
  end

  hamming_decoder u_hamming_decoder (
    .codeword      (codeword),
    .coding_rate   (coding_rate),
    .nibble        (decoded_nibble),
    .uncorrectable (decoded_uncorrectable)
  );

  // HEADER FIELDS
  logic [4:0] header_sum;
  logic [2:0] header_rate;
  logic       header_fields_ok;
  logic [8:0] header_bytes;
  logic [9:0] header_nibbles;

  always_comb begin
    header_sum = {1'b0, nibble[0]} + {1'b0, nibble[1]} + {1'b0, nibble[2]};
    header_rate = nibble[2][3:1];
    header_fields_ok = nibble[3] == {3'b000, header_sum[4]}
                    && nibble[4] == header_sum[3:0]
                    && header_rate >= 3'd1
                    && header_rate <= 3'd4
                    && !uncorrectable_seen;
    header_bytes = {1'b0, nibble[0], nibble[1]} + (nibble[2][0] ? 9'd2 : 9'd0);
    header_nibbles = {header_bytes, 1'b0};
  end

  // PAYLOAD BYTES
  logic [8:0]  byte_target;
  logic [6:0]  record_words;
  logic [3:0]  nibble_now;
  logic [7:0]  byte_now;
  logic [7:0]  data_byte;
  logic [1:0]  lane;
  logic [31:0] word_now;
  logic        data_phase;
  logic        last_data;
  logic [1:0]  blocks_needed;

  always_comb begin
    byte_target = {1'b0, work.length} + (work.crc_on ? 9'd2 : 9'd0);
    record_words = 7'd2 + 7'(({1'b0, work.length} + 9'd3) >> 2);
    nibble_now = 4'd0;
    for (int k = 0; k < 10; k++) begin
      if (nibble_pointer == 4'(k)) begin
        nibble_now = nibble[k];
      end
    end
    byte_now = {nibble_now, work.held};
    data_byte = byte_now ^ work.whitening;
    lane = work.count[1:0];
    word_now = {8'h00, work.partial} | ({24'h000000, data_byte} << {lane, 3'b000});
    data_phase = work.count < {1'b0, work.length};
    last_data = work.count + 9'd1 == {1'b0, work.length};
    if (work.length <= 8'd120) begin
      blocks_needed = 2'd1;
    end else if (work.length <= 8'd248) begin
      blocks_needed = 2'd2;
    end else begin
      blocks_needed = 2'd3;
    end
  end

  function automatic logic [7:0] next_whitening(input logic [7:0] value);
    return {value[6:0], value[7] ^ value[5] ^ value[4] ^ value[3]};
  endfunction

  function automatic logic [15:0] next_crc(input logic [15:0] value, input logic [7:0] data);
    logic [15:0] crc;
    crc = value ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) begin
      crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // DIVIDER STEP
  logic [4:0] divide_shifted;
  logic       divide_bit;

  always_comb begin
    divide_shifted = {remainder, quotient[9]};
    divide_bit = divide_shifted >= {1'b0, spreading_factor};
  end

  // CONTROL
  logic running;  // low in reset, so no block is taken then

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign block_ready = running && state == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= KIND_HEADER;
      context_index <= '0;
      abort_status <= '0;
      channel <= '0;
      sf_index <= '0;
      timestamp <= '0;
      level <= '0;
      for (int j = 0; j < 8; j++) begin
        symbol[j] <= '0;
        bit_select[j] <= '0;
      end
      codeword_count <= '0;
      for (int k = 0; k < 10; k++) begin
        nibble[k] <= '0;
      end
      uncorrectable_seen <= 1'b0;
      nibble_pointer <= '0;
      restart <= 1'b0;
      close_status <= STATUS_OK;
      fill_index <= '0;
      quotient <= '0;
      remainder <= '0;
      divide_step <= '0;
      work <= '0;
      header_valid <= 1'b0;
      header_context <= '0;
      header_ok <= 1'b0;
      payload_blocks <= '0;
      header_cr <= '0;
      reserve_request <= 1'b0;
      reserve_blocks <= '0;
      word_write <= 1'b0;
      word_close <= 1'b0;
      word_handle <= '0;
      word_index <= '0;
      word_data <= '0;
      crc_error <= 1'b0;
      header_error <= 1'b0;
      record_dropped <= 1'b0;
      packet_ok <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      reserve_request <= 1'b0;
      word_write <= 1'b0;
      word_close <= 1'b0;
      crc_error <= 1'b0;
      header_error <= 1'b0;
      record_dropped <= 1'b0;
      packet_ok <= 1'b0;

      case (state)
        IDLE: begin
          if (block_valid) begin
            kind <= block_kind;
            context_index <= block_context;
            abort_status <= block_abort_status;
            channel <= block_channel;
            sf_index <= block_sf_index;
            timestamp <= block_timestamp;
            level <= block_level;
            for (int j = 0; j < 8; j++) begin
              symbol[j] <= block_symbols[10*j +: 10];
            end
            state <= LOAD;
          end
        end

        // Map the symbols and fetch the context
        LOAD: begin
          work <= loaded;
          for (int j = 0; j < 8; j++) begin
            symbol[j] <= map_symbol(symbol[j], header_block, rate_bits);
            bit_select[j] <= (4'(j) < rate_bits) ? 4'(j) : 4'(j) - rate_bits;
          end
          codeword_count <= '0;
          uncorrectable_seen <= 1'b0;
          restart <= 1'b0;
          state <= IDLE;
          if (context_in_range) begin
            case (kind)
              KIND_HEADER: begin
                if (loaded.active) begin
                  close_status <= STATUS_ABORTED;
                  restart <= 1'b1;
                  state <= FLUSH;
                end else begin
                  state <= DECODE;
                end
              end
              KIND_PAYLOAD: begin
                if (loaded.active) begin
                  state <= DECODE;
                end
              end
              KIND_ABORT: begin
                if (loaded.active) begin
                  close_status <= abort_status;
                  state <= FLUSH;
                end
              end
              default: begin
                state <= IDLE;
              end
            endcase
          end
        end

        // One codeword per cycle
        DECODE: begin
          for (int k = 0; k < 10; k++) begin
            if (codeword_count == 4'(k)) begin
              nibble[k] <= decoded_nibble;
            end
          end
          uncorrectable_seen <= uncorrectable_seen | decoded_uncorrectable;
          for (int j = 0; j < 8; j++) begin
            bit_select[j] <= (bit_select[j] == rate_bits - 4'd1) ? 4'd0 : bit_select[j] + 4'd1;
          end
          codeword_count <= codeword_count + 4'd1;
          nibble_pointer <= '0;
          if (codeword_count == rate_bits - 4'd1) begin
            state <= header_block ? CHECK : UNPACK;
          end
        end

        CHECK: begin
          header_cr <= header_fields_ok ? header_rate : 3'd0;
          work.active <= 1'b0;
          work.length <= {nibble[0], nibble[1]};
          work.cr_minus_1 <= 2'(header_rate - 3'd1);
          work.crc_on <= nibble[2][0];
          work.count <= '0;
          work.whitening <= 8'hFF;
          work.crc <= '0;
          work.partial <= '0;
          work.half <= 1'b0;
          work.held <= '0;
          quotient <= (header_nibbles > {8'h00, sf_index}) ? header_nibbles + 10'd6 : 10'd0;
          remainder <= '0;
          divide_step <= '0;
          if (header_fields_ok) begin
            state <= DIVIDE;
          end else begin
            header_valid <= 1'b1;
            header_context <= context_index;
            header_ok <= 1'b0;
            payload_blocks <= '0;
            header_error <= 1'b1;
            state <= STORE;
          end
        end

        // Payload blocks are ceil(nibbles / SF), one quotient bit per cycle
        DIVIDE: begin
          remainder <= divide_bit ? 4'(divide_shifted - {1'b0, spreading_factor}) : divide_shifted[3:0];
          quotient <= {quotient[8:0], divide_bit};
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd9) begin
            reserve_request <= 1'b1;
            reserve_blocks <= blocks_needed;
            state <= RESERVE;
          end
        end

        RESERVE: begin
          if (reserve_done) begin
            header_valid <= 1'b1;
            header_context <= context_index;
            header_ok <= reserve_ok;
            if (reserve_ok) begin
              work.active <= 1'b1;
              work.handle <= reserve_handle;
              payload_blocks <= quotient[6:0];
              state <= TIMESTAMP;
            end else begin
              payload_blocks <= '0;
              header_cr <= 3'd0;
              record_dropped <= 1'b1;
              state <= STORE;
            end
          end
        end

        TIMESTAMP: begin
          word_write <= 1'b1;
          word_handle <= work.handle;
          word_index <= 7'd1;
          word_data <= timestamp;
          nibble_pointer <= 4'd5;
          state <= UNPACK;
        end

        // One nibble per cycle, a byte on every second
        UNPACK: begin
          if (work.count == byte_target) begin
            close_status <= (work.crc_on && work.crc != 16'h0000) ? STATUS_CRC_ERROR : STATUS_OK;
            state <= CLOSE;
          end else if (nibble_pointer == rate_bits) begin
            state <= STORE;
          end else begin
            nibble_pointer <= nibble_pointer + 4'd1;
            if (!work.half) begin
              work.held <= nibble_now;
              work.half <= 1'b1;
            end else begin
              work.half <= 1'b0;
              work.count <= work.count + 9'd1;
              if (data_phase) begin
                work.whitening <= next_whitening(work.whitening);
                work.crc <= next_crc(work.crc, data_byte);
                if (lane == 2'd3 || last_data) begin
                  word_write <= 1'b1;
                  word_handle <= work.handle;
                  word_index <= 7'd2 + 7'(work.count[8:2]);
                  word_data <= word_now;
                  work.partial <= '0;
                end else begin
                  work.partial <= word_now[23:0];
                end
              end else if (work.count == {1'b0, work.length}) begin
                work.crc[7:0] <= work.crc[7:0] ^ byte_now;
              end else begin
                work.crc[15:8] <= work.crc[15:8] ^ byte_now;
              end
            end
          end
        end

        // An early close writes the unfinished word, then zeros up to the reserved length
        FLUSH: begin
          if (data_phase && lane != 2'd0) begin
            word_write <= 1'b1;
            word_handle <= work.handle;
            word_index <= 7'd2 + 7'(work.count[8:2]);
            word_data <= {8'h00, work.partial};
            fill_index <= 7'd3 + 7'(work.count[8:2]);
          end else if (data_phase) begin
            fill_index <= 7'd2 + 7'(work.count[8:2]);
          end else begin
            fill_index <= record_words;
          end
          state <= FILL;
        end

        FILL: begin
          if (fill_index < record_words) begin
            word_write <= 1'b1;
            word_handle <= work.handle;
            word_index <= fill_index;
            word_data <= '0;
            fill_index <= fill_index + 7'd1;
          end else begin
            state <= CLOSE;
          end
        end

        // Word 0 goes last, and the record becomes visible with it
        CLOSE: begin
          word_write <= 1'b1;
          word_close <= 1'b1;
          word_handle <= work.handle;
          word_index <= 7'd0;
          word_data <= {work.length, channel, sf_index, close_status, work.cr_minus_1, work.crc_on, 7'b0000000, level};
          work.active <= 1'b0;
          packet_ok <= close_status == STATUS_OK;
          crc_error <= close_status == STATUS_CRC_ERROR;
          if (restart) begin
            restart <= 1'b0;
            state <= DECODE;
          end else begin
            state <= STORE;
          end
        end

        STORE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ASSERTIONS
  context_in_range_check: assert property (@(posedge clk) disable iff (!rst_n)
    !(block_valid && block_ready && block_context >= 5'(NUM_CONTEXTS)));

endmodule
