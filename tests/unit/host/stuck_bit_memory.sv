// Single-port SRAM macro model with an optional stuck cell, for memory test benches.
module stuck_bit_memory #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    mem_enable,
  input  logic                    write_enable,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [WIDTH-1:0]        bit_mask,
  input  logic                    bist_enable,
  input  logic                    bist_mem_enable,
  input  logic                    bist_write_enable,
  input  logic                    bist_read_enable,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [WIDTH-1:0]        bist_write_data,
  input  logic [WIDTH-1:0]        bist_bit_mask,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0] memory [2 ** ADDRESS_BITS];
  bit stuck_here = 0;
  int stuck_bit = 5;
  int stuck_address = 300;
  bit stuck_value = 1;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // Macro index as in the memory test's fail mask, from the wrapper's instance name
  initial begin
    string path;
    int index;
    int mask;
    path = $sformatf("%m");
    index = -1;
    for (int i = 0; i < 4; i++) begin
      if (contains(path, $sformatf("u_sample_ram_%0d.", i))) index = i;
      if (contains(path, $sformatf("u_fft_bank_%0d.", i))) index = 4 + i;
    end
    if (contains(path, "u_packet_ram.")) index = 8;
    if (!$value$plusargs("stuck_mask=%h", mask)) mask = 0;
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    stuck_bit = (stuck_bit + 7 * index) % WIDTH;
    stuck_here = (index >= 0) && mask[index];
    if (stuck_here) $display("stuck cell in %s: address %0d bit %0d at %0d", path, stuck_address, stuck_bit, stuck_value);
  end

  logic                    port_enable;
  logic                    port_write;
  logic                    port_read;
  logic [ADDRESS_BITS-1:0] port_address;
  logic [WIDTH-1:0]        port_data;
  logic [WIDTH-1:0]        port_mask;
  logic [WIDTH-1:0]        stored;

  assign port_enable = bist_enable ? bist_mem_enable : mem_enable;
  assign port_write = bist_enable ? bist_write_enable : write_enable;
  assign port_read = bist_enable ? bist_read_enable : read_enable;
  assign port_address = bist_enable ? bist_address : address;
  assign port_data = bist_enable ? bist_write_data : write_data;
  assign port_mask = bist_enable ? bist_bit_mask : bit_mask;

  always_comb begin
    stored = (memory[port_address] & ~port_mask) | (port_data & port_mask);
    if (stuck_here && port_address == ADDRESS_BITS'(stuck_address)) begin
      stored[stuck_bit] = stuck_value;
    end
  end

  always @(posedge clk) begin
    if (port_enable && port_write) begin
      memory[port_address] <= stored;
      if (port_read) read_data <= stored;
    end else if (port_enable && port_read) begin
      read_data <= memory[port_address];
    end
  end

endmodule
