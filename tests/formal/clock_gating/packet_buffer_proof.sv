// The packet buffer as compared: its write data counts only in a cycle that writes the macro.
module packet_buffer_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve_request,
  input  logic [1:0]  reserve_blocks,
  output logic        reserve_done,
  output logic        reserve_ok,
  output logic [3:0]  reserve_handle,
  input  logic        word_write,
  input  logic        word_close,
  input  logic [3:0]  word_handle,
  input  logic [6:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        record_read,
  output logic [31:0] record_read_data,
  output logic        record_read_valid,
  output logic [4:0]  record_count,
  output logic [4:0]  buffer_free,
  output logic        mem_enable,
  output logic        write_enable,
  output logic        read_enable,
  output logic [8:0]  address,
  output logic [31:0] written_data,
  input  logic [31:0] read_data
);

  logic [31:0] write_data;

  packet_buffer u_buffer (.*);

  assign written_data = write_enable ? write_data : '0;

endmodule

bind packet_buffer clock_toggle u_clock_toggle (.clk (clk));
