// Ring host model: sends frames, checks forwarded nibbles and collects responses.
module ring_host (
  input  logic       ring_clk,
  output logic [3:0] ring_in,
  output logic       ring_in_frame,
  input  logic [3:0] ring_out,
  input  logic       ring_out_frame
);

  typedef struct {
    logic [3:0] nibbles [$];
    longint     first_cycle;
  } response_t;

  int        errors = 0;
  longint    cycle = 0;
  logic [3:0] expected_nibble [longint];
  response_t responses [$];
  response_t collecting;
  bit        collecting_active = 0;
  longint    forwarded_nibbles = 0;
  longint    latency_low = 1000;
  longint    latency_high = 0;
  bit        mute = 1;                // nothing is checked until the bench has reset the ring

  initial begin
    ring_in = '0;
    ring_in_frame = 1'b0;
  end

  // MONITOR
  always @(posedge ring_clk) begin
    cycle = cycle + 1;
    if (mute) begin
      expected_nibble.delete(cycle);
      collecting_active = 0;
    end else if (expected_nibble.exists(cycle)) begin
      if (!ring_out_frame || (ring_out !== expected_nibble[cycle])) begin
        $display("ERROR cycle %0d: forwarded nibble %h frame %b, expected %h", cycle, ring_out, ring_out_frame, expected_nibble[cycle]);
        errors++;
      end
      forwarded_nibbles++;
      expected_nibble.delete(cycle);
      if (collecting_active) begin
        $display("ERROR cycle %0d: forwarded frame adjacent to a response", cycle);
        errors++;
      end
    end else if (ring_out_frame) begin
      if (!collecting_active) begin
        collecting.nibbles.delete();
        collecting.first_cycle = cycle;
        collecting_active = 1;
      end
      collecting.nibbles.push_back(ring_out);
    end else if (collecting_active) begin
      responses.push_back(collecting);
      collecting_active = 0;
    end
  end

  // DRIVE
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #1ns;
      ring_in = '0;
      ring_in_frame = 1'b0;
    end
  endtask

  function automatic bit forwarded(input logic [3:0] nibbles [$]);
    if (nibbles.size() == 0) return 0;
    if (nibbles.size() >= 2 && nibbles[1][3]) return 1;
    return nibbles[0] != 4'd0;
  endfunction

  // Sends the nibbles as one frame followed by one idle cycle and schedules
  // the expected forwarded copy. Returns the cycle that samples the last nibble.
  task automatic send_nibbles(input logic [3:0] nibbles [$], output longint last_cycle, input bit expect_forward = 1);
    bit forward;
    bit response;
    forward = forwarded(nibbles) && expect_forward;
    response = (nibbles.size() >= 2) && nibbles[1][3];
    foreach (nibbles[i]) begin
      @(posedge ring_clk);
      #1ns;
      ring_in = nibbles[i];
      ring_in_frame = 1'b1;
      if (forward) begin
        expected_nibble[cycle + 3] = (i == 0 && !response) ? nibbles[i] - 4'd1 : nibbles[i];
      end
    end
    last_cycle = cycle + 1;
    idle(1);
  endtask

  function automatic void make_frame(input logic [3:0] hop, input logic [3:0] command, input logic [7:0] address,
                                     input logic [31:0] data, output logic [3:0] nibbles [$]);
    nibbles.delete();
    nibbles.push_back(hop);
    nibbles.push_back(command);
    nibbles.push_back(address[7:4]);
    nibbles.push_back(address[3:0]);
    for (int i = 7; i >= 0; i--) begin
      nibbles.push_back(data[4 * i +: 4]);
    end
  endfunction

  task automatic send_frame(input logic [3:0] hop, input logic [3:0] command, input logic [7:0] address,
                            input logic [31:0] data, output longint last_cycle, input bit expect_forward = 1);
    logic [3:0] nibbles [$];
    make_frame(hop, command, address, data, nibbles);
    send_nibbles(nibbles, last_cycle, expect_forward);
  endtask

  // Waits for one response and checks its framing and latency.
  task automatic receive(input longint last_cycle, input logic [7:0] address, output logic [3:0] status,
                         output logic [31:0] data, input int timeout = 200);
    response_t response;
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    status = 4'hF;
    data = 'x;
    if (responses.size() == 0) begin
      $display("ERROR: no response to the request ending at cycle %0d", last_cycle);
      errors++;
      return;
    end
    response = responses.pop_front();
    if (response.nibbles.size() != 12) begin
      $display("ERROR: response of %0d nibbles", response.nibbles.size());
      errors++;
      return;
    end
    if (response.first_cycle - last_cycle < latency_low) latency_low = response.first_cycle - last_cycle;
    if (response.first_cycle - last_cycle > latency_high) latency_high = response.first_cycle - last_cycle;
    if (response.first_cycle - last_cycle > 64) begin
      $display("ERROR: response started %0d cycles after the request", response.first_cycle - last_cycle);
      errors++;
    end
    if (response.nibbles[0] != 4'd0 || !response.nibbles[1][3]) begin
      $display("ERROR: response hop %h command %h", response.nibbles[0], response.nibbles[1]);
      errors++;
    end
    if ({response.nibbles[2], response.nibbles[3]} != address) begin
      $display("ERROR: response address %h%h for %h", response.nibbles[2], response.nibbles[3], address);
      errors++;
    end
    status = response.nibbles[1] - 4'd8;
    for (int i = 0; i < 8; i++) begin
      data[4 * (7 - i) +: 4] = response.nibbles[4 + i];
    end
  endtask

  task automatic transact(input logic [3:0] command, input logic [7:0] address, input logic [31:0] write_data,
                          output logic [3:0] status, output logic [31:0] read_data);
    longint last_cycle;
    send_frame(4'd0, command, address, write_data, last_cycle);
    receive(last_cycle, address, status, read_data);
  endtask

  task automatic read(input logic [7:0] address, output logic [3:0] status, output logic [31:0] data);
    transact(4'd1, address, 32'd0, status, data);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [3:0] status);
    logic [31:0] echo;
    transact(4'd2, address, data, status, echo);
    if (status == 4'd0 && echo !== data) begin
      $display("ERROR: write to %h echoed %h, sent %h", address, echo, data);
      errors++;
    end
  endtask

  // Checked access helpers
  task automatic expect_read(input logic [7:0] address, input logic [3:0] status_expected,
                             input logic [31:0] data_expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [3:0] status;
    logic [31:0] data;
    read(address, status, data);
    if (status !== status_expected || ((data & mask) !== (data_expected & mask) && status_expected == 4'd0)) begin
      $display("ERROR: read %h gave status %0d data %h, expected status %0d data %h (mask %h)",
               address, status, data, status_expected, data_expected, mask);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] status_expected);
    logic [3:0] status;
    write(address, data, status);
    if (status !== status_expected) begin
      $display("ERROR: write %h gave status %0d, expected %0d", address, status, status_expected);
      errors++;
    end
  endtask

  task automatic clear_expectations();
    expected_nibble.delete();
    responses.delete();
    collecting_active = 0;
  endtask

  function automatic int pending_expectations();
    return expected_nibble.size();
  endfunction

endmodule
