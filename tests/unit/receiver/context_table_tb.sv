// Directed checks of context allocation, matching and discards, job-in-flight rules, hand-off, timeout, abort and drops.
module context_table_tb;
  import receiver_pkg::*;

  localparam int NUM_CONTEXTS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        detection_valid = 1'b0;
  logic        detection_first = 1'b1;
  logic [1:0]  detection_channel = '0;
  logic [1:0]  detection_sf_index = '0;
  logic [31:0] detection_start = '0;
  logic        detection_dropped;

  logic        write_valid = 1'b0;
  logic [4:0]  write_context = '0;
  logic [31:0] write_start = '0;
  logic [23:0] write_start_frac = '0;
  logic [23:0] write_freq = '0;
  logic [15:0] write_drift = '0;
  logic [2:0]  write_state = '0;
  logic [3:0]  write_count = '0;
  logic        write_refresh = 1'b0;
  logic [6:0]  write_blocks_left = '0;
  logic        write_pending = 1'b0;
  logic        write_level_enable = 1'b0;
  logic [7:0]  write_level = '0;
  logic        write_timestamp_enable = 1'b0;
  logic [11:0] write_timestamp_low = '0;
  logic        write_symbol_enable = 1'b0;
  logic [2:0]  write_slot = '0;
  logic [9:0]  write_symbol = '0;

  logic [NUM_CONTEXTS-1:0]       context_wants_job;
  logic [NUM_CONTEXTS-1:0]       context_up_reference;
  logic [NUM_CONTEXTS-1:0][1:0]  context_channel;
  logic [NUM_CONTEXTS-1:0][1:0]  context_sf_index;
  logic [NUM_CONTEXTS-1:0][31:0] context_start;
  logic [NUM_CONTEXTS-1:0][23:0] context_start_frac;
  logic [NUM_CONTEXTS-1:0][23:0] context_freq;
  logic [NUM_CONTEXTS-1:0][15:0] context_drift;
  logic [NUM_CONTEXTS-1:0][2:0]  context_state;
  logic [NUM_CONTEXTS-1:0][3:0]  context_count;
  logic [NUM_CONTEXTS-1:0]       context_refresh;
  logic [NUM_CONTEXTS-1:0][1:0]  context_cr_minus_1;
  logic [NUM_CONTEXTS-1:0][6:0]  context_blocks_left;

  logic        issue_valid = 1'b0;
  logic [4:0]  issue_context = '0;
  logic        issue_accept;
  logic        abort_valid = 1'b0;
  logic [4:0]  abort_context = '0;

  logic        block_valid;
  logic        block_ready = 1'b0;
  logic [4:0]  block_context;
  logic [1:0]  block_kind;
  logic [1:0]  block_abort_status;
  logic [1:0]  block_channel;
  logic [1:0]  block_sf_index;
  logic [31:0] block_timestamp;
  logic [7:0]  block_level;
  logic [79:0] block_symbols;

  logic        header_valid = 1'b0;
  logic [4:0]  header_context = '0;
  logic        header_ok = 1'b0;
  logic [6:0]  payload_blocks = '0;
  logic [2:0]  header_cr = '0;
  logic [7:0]  contexts_in_use;

  context_table #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_context_table (.*, .scan_en (1'b0));

  int errors = 0;
  int drops = 0;
  int drops_before;
  logic [NUM_CONTEXTS-1:0][2:0] states_before;
  int reused [6] = '{4, 6, 8, 9, 10, 11};

  always_ff @(posedge clk) begin
    if (detection_dropped) drops++;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  task automatic detect(input int channel, input int sf_index, input int start);
    @(negedge clk);
    detection_valid <= 1'b1;
    detection_channel <= 2'(channel);
    detection_sf_index <= 2'(sf_index);
    detection_start <= 32'(start);
    @(negedge clk);
    detection_valid <= 1'b0;
    repeat (NUM_CONTEXTS + 6) @(negedge clk);
  endtask

  task automatic issue(input int number, input logic expected);
    @(negedge clk);
    issue_valid <= 1'b1;
    issue_context <= 5'(number);
    #1;
    check(issue_accept == expected, $sformatf("issue of context %0d accepted %0d", number, issue_accept));
    @(negedge clk);
    issue_valid <= 1'b0;
  endtask

  task automatic fine_write(input int number, input context_state_t state, input int count,
                            input int blocks_left, input logic pending, input int start,
                            input logic stamp, input logic symbol, input int slot);
    @(negedge clk);
    write_valid <= 1'b1;
    write_context <= 5'(number);
    write_state <= state;
    write_count <= 4'(count);
    write_blocks_left <= 7'(blocks_left);
    write_pending <= pending;
    write_start <= 32'(start);
    write_start_frac <= 24'h123456;
    write_freq <= 24'hABCDEF;
    write_drift <= 16'h8001;
    write_level_enable <= 1'b1;
    write_level <= 8'h5A;
    write_timestamp_enable <= stamp;
    write_timestamp_low <= 12'(start);
    write_symbol_enable <= symbol;
    write_slot <= 3'(slot);
    write_symbol <= 10'(100 + slot);
    @(negedge clk);
    write_valid <= 1'b0;
    write_level_enable <= 1'b0;
    write_timestamp_enable <= 1'b0;
    write_symbol_enable <= 1'b0;
  endtask

  task automatic place(input int number, input context_state_t state, input int count,
                       input int start);
    issue(number, 1'b1);
    fine_write(number, state, count, 0, 1'b0, start, 1'b0, 1'b0, 0);
  endtask

  task automatic abandon(input int number);
    @(negedge clk);
    abort_valid <= 1'b1;
    abort_context <= 5'(number);
    @(negedge clk);
    abort_valid <= 1'b0;
  endtask

  task automatic take_block(input int number, input int kind, input int status);
    int waited;
    waited = 0;
    while (!(block_valid && block_context == 5'(number)) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(block_valid && block_context == 5'(number), $sformatf("no block from context %0d", number));
    check(block_kind == 2'(kind), $sformatf("block kind %0d, expected %0d", block_kind, kind));
    if (kind == 2) begin
      check(block_abort_status == 2'(status), $sformatf("abort status %0d", block_abort_status));
    end
    block_ready <= 1'b1;
    @(negedge clk);
    block_ready <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Allocation up to the last context, then a drop
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      detect(i % 4, 0, 1000 + 40 * i);
    end
    repeat (3) @(negedge clk);
    check(contexts_in_use == 8'(NUM_CONTEXTS), $sformatf("%0d contexts in use", contexts_in_use));
    check(context_start[3] == 32'(1000 + 40 * 3), "allocated start");
    check(context_state[3] == CONTEXT_PREAMBLE, "allocated state");
    check(context_start_frac[3] == '0 && context_freq[3] == '0 && context_drift[3] == '0,
          "allocated timing");
    detect(0, 1, 5000);
    check(drops == 1, $sformatf("%0d drops after a full table", drops));

    // A matching detection is absorbed: bin within one, modulo N = 128
    detect(0, 0, 1000 + 128 * 5 + 1);
    check(drops == 1, "matching detection dropped");
    check(contexts_in_use == 8'(NUM_CONTEXTS), "matching detection took a context");

    // Job in flight: not issued twice, not freed by a timeout
    issue(0, 1'b1);
    issue(0, 1'b0);
    check(!context_wants_job[0], "context in flight wants a job");
    detect(0, 0, 1000 + 128);
    check(context_state[0] == CONTEXT_PREAMBLE, "in-flight context changed by a detection");

    // Waiting contexts time out after 15 to 16 ticks of 2^17 clocks, context 0 stays
    begin
      int clocks;
      clocks = 0;
      while (context_state[1] != CONTEXT_FREE && clocks < (1 << 22)) begin
        @(negedge clk);
        clocks++;
      end
      check(clocks > 14 * (1 << 17) && clocks <= 16 * (1 << 17),
            $sformatf("timeout after %0d clocks", clocks));
    end
    repeat (3) @(negedge clk);
    check(context_state[0] == CONTEXT_PREAMBLE, "in-flight context timed out");
    check(contexts_in_use == 8'd1, $sformatf("%0d contexts in use after the timeout", contexts_in_use));

    // The fine-sync write clears the in-flight bit and takes the header path
    fine_write(0, CONTEXT_HEADER, 0, 0, 1'b0, 32'h0001_2000, 1'b1, 1'b0, 0);
    check(context_wants_job[0], "context waits after its write");
    check(context_start[0] == 32'h0001_2000 && context_freq[0] == 24'hABCDEF, "timing written");
    for (int slot = 0; slot < 8; slot++) begin
      issue(0, 1'b1);
      fine_write(0, slot == 7 ? CONTEXT_WAIT_HEADER : CONTEXT_HEADER, slot == 7 ? 0 : slot + 1,
                 0, slot == 7, 32'h0001_2000 + 128 * (slot + 1) + 3, 1'b0, 1'b1, slot);
    end
    check(!context_wants_job[0], "context with a pending block wants a job");
    take_block(0, 0, 0);
    check(block_timestamp == 32'h0001_2000, $sformatf("timestamp %h", block_timestamp));
    check(block_symbols[9:0] == 10'd100 && block_symbols[79:70] == 10'd107, "block symbols");
    check(block_level == 8'h5A, "block level");
    @(negedge clk);
    header_valid <= 1'b1;
    header_context <= 5'd0;
    header_ok <= 1'b1;
    payload_blocks <= 7'd2;
    header_cr <= 3'd3;
    @(negedge clk);
    header_valid <= 1'b0;
    @(negedge clk);
    check(context_state[0] == CONTEXT_PAYLOAD && context_blocks_left[0] == 7'd2
          && context_cr_minus_1[0] == 2'd2, "header result");

    // Overrun abort of a payload context closes its record as aborted
    abort_valid <= 1'b1;
    abort_context <= 5'd0;
    @(negedge clk);
    abort_valid <= 1'b0;
    take_block(0, 2, 3);
    check(context_state[0] == CONTEXT_FREE, "aborted context not freed");

    // A payload context that times out closes its record with status timeout
    detect(2, 3, 7000);
    issue(0, 1'b1);
    fine_write(0, CONTEXT_PAYLOAD, 0, 1, 1'b0, 9000, 1'b0, 1'b0, 0);
    begin
      int clocks;
      clocks = 0;
      while (!block_valid && clocks < (1 << 22)) begin
        @(negedge clk);
        clocks++;
      end
    end
    take_block(0, 2, 2);
    check(context_state[0] == CONTEXT_FREE, "timed-out context not freed");

    // Last payload block frees the context at its hand-off
    detect(1, 2, 3000);
    issue(0, 1'b1);
    fine_write(0, CONTEXT_PAYLOAD, 0, 0, 1'b1, 4000, 1'b0, 1'b1, 0);
    take_block(0, 1, 0);
    check(context_state[0] == CONTEXT_FREE, "context not freed after its last block");

    repeat (5) @(negedge clk);
    check(contexts_in_use == 8'd0, "contexts left in use");

    // Near misses and later matches of one detection on channel 1, SF7
    detect(1, 0, 2000);
    detect(2, 0, 2020);
    detect(1, 1, 2030);
    for (int i = 3; i <= 10; i++) begin
      detect(1, 0, 2040 + 10 * (i - 3));
    end
    place(1, CONTEXT_PREAMBLE, 3, 2002);
    place(2, CONTEXT_PREAMBLE, 3, 2002);
    place(3, CONTEXT_SFD0, 3, 2002);
    place(4, CONTEXT_SYNC, 3, 2004);
    place(5, CONTEXT_PREAMBLE, 3, 2005);
    place(6, CONTEXT_PREAMBLE, 3, 2641);
    place(7, CONTEXT_PREAMBLE, 3, 1999);
    place(8, CONTEXT_PREAMBLE, 3, 2001);
    place(9, CONTEXT_SYNC, 3, 2003);
    place(10, CONTEXT_PREAMBLE, 3, 2130);
    for (int i = 8; i <= 10; i++) begin
      issue(i, 1'b1);
    end
    repeat (3) @(negedge clk);
    check(contexts_in_use == 8'd11, $sformatf("%0d contexts in use before the discard", contexts_in_use));
    states_before = context_state;

    // Offsets from 2258 modulo 128: context 0 +2, 4 -2, 6 +1, 8 +1, 9 -1, 10 0, misses 5 -3 and 7 +3
    detect(1, 0, 2258);
    check(context_refresh[0], "lowest match not marked");
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (i == 4 || i == 6) begin
        check(context_state[i] == CONTEXT_FREE, $sformatf("waiting later match %0d not freed", i));
      end else begin
        check(context_state[i] == states_before[i],
              $sformatf("context %0d changed from state %0d to %0d", i, states_before[i], context_state[i]));
      end
    end
    for (int i = 8; i <= 10; i++) begin
      check(!context_refresh[i], $sformatf("later match %0d marked", i));
      check(!context_wants_job[i], $sformatf("in-flight later match %0d wants a job", i));
    end
    check(contexts_in_use == 8'd9, $sformatf("%0d contexts in use after the discard", contexts_in_use));
    issue(4, 1'b0);
    issue(6, 1'b0);

    // Writes of discarded contexts free them and are dropped
    fine_write(8, CONTEXT_PREAMBLE, 9, 0, 1'b0, 2001, 1'b0, 1'b0, 0);
    fine_write(9, CONTEXT_SYNC, 9, 0, 1'b0, 2003, 1'b0, 1'b0, 0);
    fine_write(10, CONTEXT_SFD0, 9, 0, 1'b0, 2130, 1'b0, 1'b0, 0);
    check(context_state[8] == CONTEXT_FREE && context_count[8] == 4'd3, "write of discarded context 8 kept");
    check(context_state[9] == CONTEXT_FREE && context_count[9] == 4'd3, "write of discarded context 9 kept");
    check(context_state[10] == CONTEXT_FREE && context_count[10] == 4'd3, "write of discarded context 10 kept");
    repeat (3) @(negedge clk);
    check(contexts_in_use == 8'd6, $sformatf("%0d contexts in use after the discarded writes", contexts_in_use));
    for (int i = 8; i <= 10; i++) begin
      issue(i, 1'b0);
    end

    // Lowest match with its job in flight keeps its own write
    detect(1, 0, 2040);
    place(4, CONTEXT_PREAMBLE, 3, 2001);
    issue(0, 1'b1);
    detect(1, 0, 2002);
    check(context_state[4] == CONTEXT_FREE, "waiting later match not freed behind an in-flight match");
    check(context_state[0] == CONTEXT_PREAMBLE && !context_wants_job[0], "in-flight lowest match changed");
    fine_write(0, CONTEXT_SYNC, 1, 0, 1'b0, 2000, 1'b0, 1'b0, 0);
    check(context_state[0] == CONTEXT_SYNC && context_count[0] == 4'd1, "write of the marked context dropped");
    repeat (3) @(negedge clk);
    check(contexts_in_use == 8'd6, $sformatf("%0d contexts in use after the marked write", contexts_in_use));

    // Discarded contexts are taken again and start clean
    for (int k = 0; k < 6; k++) begin
      detect(3, 0, 5000 + 10 * k);
      check(context_state[reused[k]] == CONTEXT_PREAMBLE && context_channel[reused[k]] == 2'd3
            && context_start[reused[k]] == 32'(5000 + 10 * k) && context_count[reused[k]] == '0
            && context_wants_job[reused[k]], $sformatf("context %0d not taken clean", reused[k]));
    end
    repeat (20) @(negedge clk);
    check(contexts_in_use == 8'(NUM_CONTEXTS), $sformatf("%0d contexts in use after reuse", contexts_in_use));
    for (int k = 0; k < 6; k++) begin
      place(reused[k], CONTEXT_SYNC, 1, 5000 + 10 * k);
      check(context_state[reused[k]] == CONTEXT_SYNC, $sformatf("reused context %0d lost its write", reused[k]));
    end

    // Full table: only a run's first detection is counted
    drops_before = drops;
    detection_first <= 1'b0;
    detect(0, 3, 9000);
    check(drops == drops_before, "later detection of a run counted");
    detection_first <= 1'b1;
    detect(0, 3, 9000);
    check(drops == drops_before + 1, $sformatf("%0d drops for a run's first detection", drops - drops_before));
    check(contexts_in_use == 8'(NUM_CONTEXTS), "dropped detection changed the table");

    // Release every context
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      abandon(i);
    end
    repeat (5) @(negedge clk);
    check(contexts_in_use == 8'd0, "contexts left in use after the discards");
    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
