// A record's close and the release of the record that the host has read never fall in one core cycle.
module record_close_release (
  input logic clk,
  input logic rst_n,
  input logic closed_push,
  input logic closed_pop
);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(closed_push && closed_pop));
    end
  end

endmodule

bind packet_buffer record_close_release u_record_close_release (
  .clk         (clk),
  .rst_n       (rst_n),
  .closed_push (closed_push),
  .closed_pop  (closed_pop)
);

bind packet_buffer clock_toggle u_clock_toggle (.clk (clk));
