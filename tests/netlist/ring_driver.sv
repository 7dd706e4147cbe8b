`timescale 1ns/1ps
module ring_driver (
  input  logic       ring_clk,
  output logic [3:0] ring_in,
  output logic       ring_in_frame,
  input  logic [3:0] ring_out,
  input  logic       ring_out_frame
);

  localparam int REPLY_CYCLES = 64;

  initial begin
    ring_in = '0;
    ring_in_frame = 1'b0;
  end

  // One request for this chip (hop 0) and its response. Inputs change on the
  // falling edge and outputs are read there, half a cycle from the chip's edges.
  task automatic access(input logic [3:0] command, input logic [7:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data);
    logic [47:0] request;
    logic [47:0] response;
    int nibbles;
    int waited;

    request = {4'h0, command, address, data};
    for (int index = 0; index < 12; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in = request[47 - 4 * index -: 4];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in = '0;

    waited = 0;
    while (ring_out_frame !== 1'b1 && waited < REPLY_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    response = '0;
    nibbles = 0;
    while (ring_out_frame === 1'b1) begin
      response = {response[43:0], ring_out};
      nibbles++;
      @(negedge ring_clk);
    end

    if (nibbles != 12)
      $error("request %012h got a response of %0d nibbles after %0d cycles", request, nibbles, waited);
    if ($isunknown(response) || ring_out_frame !== 1'b0)
      $error("response %012h to request %012h holds unknown bits", response, request);
    if (response[47:42] != 6'b000010 || response[39:32] != address)
      $error("response %012h does not answer request %012h", response, request);
    status = response[41:40];
    read_data = response[31:0];
    repeat (2)
      @(negedge ring_clk);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] echo;
    access(4'd2, address, value, status, echo);
    if (status != 2'd0)
      $error("write of register %02h answered status %0d", address, status);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    access(4'd1, address, 32'h0, status, value);
    if (status != 2'd0)
      $error("read of register %02h answered status %0d", address, status);
  endtask

endmodule
