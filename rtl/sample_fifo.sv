// Eight-entry asynchronous FIFO with Gray pointers from the sample clock into the core clock.
module sample_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [17:0] write_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_clear,
  output logic        read_valid,
  output logic [17:0] read_data,
  input  logic        read_pop,
  output logic        overflow
);

  // STORAGE
  logic [7:0][17:0] storage;

  // WRITE SIDE STATE
  logic       write_ready;
  logic       read_ready_sync;
  logic [1:0] read_ready_hold;
  logic       read_side_ready;
  logic [2:0] write_settle;
  logic       fullness_known;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_seen;
  logic       write_full;
  logic       write_accept;
  logic       dropped_toggle;

  // READ SIDE STATE
  logic [3:0] read_ready_delay;
  logic       read_ready;
  logic       write_ready_sync;
  logic       read_running;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_seen;
  logic       read_empty;
  logic       read_take;
  logic       dropped_sync;
  logic       dropped_seen;
  logic       dropped_last;
  logic [1:0] running_history;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // WRITE SIDE
  // A clear zeroes the pointer in the cycle it drops the ready flag and holds
  // it until the flag rises again, a cycle after the clear, so that the read
  // side sees the zero pointer settle before it sees the flag.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_clear;
    end
  end

  synchronizer u_read_ready_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (read_ready),
    .sync_out (read_ready_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    synchronizer u_sync (
      .clk      (smp_clk),
      .rst_n    (smp_rst_n),
      .async_in (read_gray[i]),
      .sync_out (read_gray_sync[i])
    );
  end

  // One more stage on the pointer than on the ready flag, so that a pointer
  // that a reset moves is never seen before the reset state itself.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  // The read side's ready flag falls through two stages, ahead of its
  // pointer, and rises through four, after the pointer jump that follows its
  // reset has settled here.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_ready_hold <= '0;
    end else begin
      read_ready_hold <= {read_ready_hold[0], read_ready_sync};
    end
  end

  assign read_side_ready = read_ready_sync && read_ready_hold[1];

  // After this side's own reset the read pointer seen here is stale until
  // the read side has followed the cleared pointer and that has come back,
  // which takes a few cycles. Seven cycles hold at most four words.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_settle <= '0;
    end else if (!write_ready) begin
      write_settle <= '0;
    end else if (write_settle != 3'd7) begin
      write_settle <= write_settle + 3'd1;
    end
  end

  // Words keep going in while the read side is in reset, where its pointer
  // follows this one and discards them, so that the first word written after
  // the read side leaves reset is kept. Fullness counts only while both
  // pointers are known here.
  assign fullness_known = read_side_ready && write_settle == 3'd7;
  assign write_full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_accept = write_ready && write_valid && (!write_full || !fullness_known);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear || !write_ready) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= binary_to_gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (write_accept) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      dropped_toggle <= 1'b0;
    end else if (write_ready && fullness_known && write_valid && write_full) begin
      dropped_toggle <= !dropped_toggle;
    end
  end

  // READ SIDE
  // After a reset the pointer synchronizers hold zero for three cycles, so
  // the read side waits four before it stops following the write pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready_delay <= '0;
    end else if (read_clear) begin
      read_ready_delay <= '0;
    end else begin
      read_ready_delay <= {read_ready_delay[2:0], 1'b1};
    end
  end

  assign read_ready = read_ready_delay[3];

  synchronizer u_write_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_ready),
    .sync_out (write_ready_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    synchronizer u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (write_gray[i]),
      .sync_out (write_gray_sync[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign read_running = read_ready && write_ready_sync;
  assign read_empty = read_gray == write_gray_seen;
  assign read_valid = read_running && !read_empty;
  assign read_take = read_valid && read_pop;
  assign read_data = storage[read_binary[2:0]];

  // While not running, the read pointer follows the write pointer, so every
  // word written before both sides were up is discarded, even when the
  // sample clock has stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!read_running) begin
      read_binary <= gray_to_binary(write_gray_seen);
      read_gray <= write_gray_seen;
    end else if (read_take) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= binary_to_gray(read_binary + 4'd1);
    end
  end

  // OVERFLOW EVENTS
  synchronizer u_dropped_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (dropped_toggle),
    .sync_out (dropped_sync)
  );

  // Toggles are counted only after both sides have run for two cycles,
  // because a reset of either side can flip the toggle as seen here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_seen <= 1'b0;
      dropped_last <= 1'b0;
      running_history <= '0;
      overflow <= 1'b0;
    end else begin
      dropped_seen <= dropped_sync;
      dropped_last <= dropped_seen;
      running_history <= {running_history[0], read_running};
      overflow <= read_running && running_history[1] && (dropped_seen != dropped_last);
    end
  end

endmodule
