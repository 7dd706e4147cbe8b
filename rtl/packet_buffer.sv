// Packet record store in one SRAM, in chained blocks of 32 words with a free list and a host read port.
module packet_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Reservation from the symbol decoder
  input  logic        reserve_request,
  input  logic [1:0]  reserve_blocks,
  output logic        reserve_done,
  output logic        reserve_ok,
  output logic [3:0]  reserve_handle,

  // Record words from the symbol decoder
  input  logic        word_write,
  input  logic        word_close,
  input  logic [3:0]  word_handle,
  input  logic [6:0]  word_index,
  input  logic [31:0] word_data,

  // Host side
  input  logic        record_read,
  output logic [31:0] record_read_data,
  output logic        record_read_valid,
  output logic [4:0]  record_count,
  output logic [4:0]  buffer_free,

  // SRAM port
  output logic        mem_enable,
  output logic        write_enable,
  output logic        read_enable,
  output logic [8:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam int BLOCKS = 16;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_WAIT
  } read_state_t;

  // FREE LIST
  logic [3:0] free_list [BLOCKS];
  logic [3:0] free_head;
  logic [3:0] free_tail;
  logic [4:0] free_count;
  logic       free_pop;
  logic       free_push;
  logic [3:0] popped_block;

  // BLOCK CHAINS
  logic [3:0] link [BLOCKS];

  // CLOSED RECORDS, OLDEST FIRST
  logic [3:0] closed_list [BLOCKS];
  logic [3:0] closed_head;
  logic [3:0] closed_tail;
  logic [4:0] closed_count;
  logic       closed_push;
  logic       closed_pop;

  // RESERVATION
  logic       reserve_active;
  logic [1:0] reserve_remaining;
  logic [3:0] reserve_previous;
  logic       reserve_fits;

  // RELEASE AFTER THE LAST WORD
  logic       release_active;
  logic [1:0] release_remaining;
  logic [3:0] release_block;

  // HOST READ
  read_state_t read_state;
  logic [1:0]  read_pending;
  logic [6:0]  read_index;
  logic [6:0]  read_words;
  logic        read_first;
  logic [2:0]  read_stage;
  logic [31:0] read_capture;
  logic [3:0]  read_handle;
  logic        read_start;
  logic        read_issue;
  logic        read_last;

  // ADDRESSES
  logic [3:0] write_block;
  logic [3:0] read_block;

  function automatic logic [3:0] chain_block(input logic [3:0] first, input logic [1:0] step,
                                             input logic [3:0] links [BLOCKS]);
    logic [3:0] second;
    second = links[first];
    case (step)
      2'd0:    return first;
      2'd1:    return second;
      default: return links[second];
    endcase
  endfunction

  always_comb begin
    popped_block = free_list[free_head];
    reserve_fits = free_count >= {3'b000, reserve_blocks};
    free_pop = (reserve_request && reserve_fits) || reserve_active;
    free_push = release_active;

    read_handle = closed_list[closed_head];
    read_start = read_state == READ_IDLE && read_pending != 2'd0 && closed_count != 5'd0;
    read_issue = read_state == READ_ISSUE && !word_write;
    read_last = read_index != 7'd0 && read_index == read_words - 7'd1;

    closed_push = word_write && word_close;
    closed_pop = read_issue && read_last;

    write_block = chain_block(word_handle, word_index[6:5], link);
    read_block = chain_block(read_handle, read_index[6:5], link);

    record_count = closed_count;
    buffer_free = free_count;
  end

  // FREE LIST AND CHAINS
  logic free_list_clk;
  logic link_clk;

  clock_gate u_free_list_gate (
    .clk         (clk),
    .enable      (free_push),
    .test_enable (scan_en),
    .gated_clk   (free_list_clk)
  );

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (reserve_active),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge free_list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BLOCKS; b++) begin
        free_list[b] <= 4'(b);
      end
    end else if (free_push) begin
      free_list[free_tail] <= release_block;
    end
  end

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BLOCKS; b++) begin
        link[b] <= '0;
      end
    end else if (!reserve_request && reserve_active) begin
      link[reserve_previous] <= popped_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= 5'(BLOCKS);
      reserve_active <= 1'b0;
      reserve_remaining <= '0;
      reserve_previous <= '0;
      reserve_done <= 1'b0;
      reserve_ok <= 1'b0;
      reserve_handle <= '0;
      release_active <= 1'b0;
      release_remaining <= '0;
      release_block <= '0;
    end else begin
      reserve_done <= 1'b0;

      if (free_push) begin
        free_tail <= free_tail + 4'd1;
      end
      if (free_pop) begin
        free_head <= free_head + 4'd1;
      end
      free_count <= free_count + {4'd0, free_push} - {4'd0, free_pop};

      // Blocks are all taken when the header is decoded, one per cycle
      if (reserve_request) begin
        reserve_ok <= reserve_fits;
        if (reserve_fits) begin
          reserve_handle <= popped_block;
          reserve_previous <= popped_block;
          reserve_remaining <= reserve_blocks - 2'd1;
          if (reserve_blocks == 2'd1) begin
            reserve_done <= 1'b1;
          end else begin
            reserve_active <= 1'b1;
          end
        end else begin
          reserve_done <= 1'b1;
        end
      end else if (reserve_active) begin
        reserve_previous <= popped_block;
        reserve_remaining <= reserve_remaining - 2'd1;
        if (reserve_remaining == 2'd1) begin
          reserve_active <= 1'b0;
          reserve_done <= 1'b1;
        end
      end

      // The link of a released block is read before the block can be taken again
      if (closed_pop) begin
        release_active <= 1'b1;
        release_block <= read_handle;
        release_remaining <= read_words > 7'd64 ? 2'd3 : (read_words > 7'd32 ? 2'd2 : 2'd1);
      end else if (release_active) begin
        release_block <= link[release_block];
        release_remaining <= release_remaining - 2'd1;
        if (release_remaining == 2'd1) begin
          release_active <= 1'b0;
        end
      end
    end
  end

  // CLOSED QUEUE
  logic closed_list_clk;

  clock_gate u_closed_list_gate (
    .clk         (clk),
    .enable      (closed_push),
    .test_enable (scan_en),
    .gated_clk   (closed_list_clk)
  );

  always_ff @(posedge closed_list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BLOCKS; b++) begin
        closed_list[b] <= '0;
      end
    end else if (closed_push) begin
      closed_list[closed_tail] <= word_handle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_head <= '0;
      closed_tail <= '0;
      closed_count <= '0;
    end else begin
      if (closed_push) begin
        closed_tail <= closed_tail + 4'd1;
      end
      if (closed_pop) begin
        closed_head <= closed_head + 4'd1;
      end
      closed_count <= closed_count + {4'd0, closed_push} - {4'd0, closed_pop};
    end
  end

  // SRAM PORT
  // A decoder write always takes the port, and a host read waits for a cycle without one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
    end else begin
      mem_enable <= word_write || read_issue;
      write_enable <= word_write;
      read_enable <= read_issue;
      address <= word_write ? {write_block, word_index[4:0]} : {read_block, read_index[4:0]};
    end
  end

  // The write data is held between writes, where the macro does not read it.
  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (word_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= word_data;
    end
  end

  // The macro output is captured with no logic ahead of the flop, and only
  // in the cycle before the host read takes it.
  logic read_capture_clk;

  clock_gate u_read_capture_gate (
    .clk         (clk),
    .enable      (read_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_capture <= read_data;
  end

  // HOST READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_pending <= '0;
      read_index <= '0;
      read_words <= 7'd2;
      read_first <= 1'b0;
      read_stage <= '0;
      record_read_valid <= 1'b0;
    end else begin
      record_read_valid <= 1'b0;
      read_stage <= {read_stage[1:0], read_issue};
      read_pending <= read_pending + {1'b0, record_read}
                    - {1'b0, read_state == READ_IDLE && read_pending != 2'd0};

      case (read_state)
        READ_IDLE: begin
          if (read_pending != 2'd0) begin
            if (read_start) begin
              read_state <= READ_ISSUE;
            end else begin
              record_read_valid <= 1'b1;
            end
          end
        end

        READ_ISSUE: begin
          if (read_issue) begin
            read_first <= read_index == 7'd0;
            read_index <= read_last ? 7'd0 : read_index + 7'd1;
            read_state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (read_stage[2]) begin
            record_read_valid <= 1'b1;
            if (read_first) begin
              read_words <= 7'd2 + 7'(({1'b0, read_capture[31:24]} + 9'd3) >> 2);
            end
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // HOST READ DATA
  logic record_data_clk;

  clock_gate u_record_data_gate (
    .clk         (clk),
    .enable      (read_stage[2] || read_pending != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (record_data_clk)
  );

  always_ff @(posedge record_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_read_data <= '0;
    end else if (read_state == READ_WAIT && read_stage[2]) begin
      record_read_data <= read_capture;
    end else if (read_state == READ_IDLE && read_pending != 2'd0 && !read_start) begin
      record_read_data <= '0;
    end
  end

  // ASSERTIONS
  free_list_bounds: assert property (@(posedge clk) disable iff (!rst_n)
    !(free_pop && free_count == 5'd0) && !(free_push && free_count == 5'(BLOCKS)));
  closed_list_bounds: assert property (@(posedge clk) disable iff (!rst_n)
    !(closed_push && closed_count == 5'(BLOCKS)));
  reserve_one_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(reserve_request && (reserve_active || reserve_blocks == 2'd0)));
  release_one_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(closed_pop && release_active));
  read_requests_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !(record_read && read_pending == 2'd3));

endmodule
