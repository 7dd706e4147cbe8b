// Outside BIST the march and port registers of the BIST controller rest at zero.
module mbist_rest_state (
  input logic        busy,
  input logic [2:0]  state,
  input logic        pass,
  input logic [2:0]  element,
  input logic        phase,
  input logic [8:0]  address,
  input logic        bist_mem_enable,
  input logic        bist_write_enable,
  input logic        bist_read_enable,
  input logic [8:0]  bist_address,
  input logic [63:0] bist_write_data,
  input logic        issue_read,
  input logic        issue_value,
  input logic        issue_pass,
  input logic        sampled_read,
  input logic        sampled_value,
  input logic        sampled_pass,
  input logic [8:0]  compare_read,
  input logic [8:0]  compare_value,
  input logic [8:0]  compare_pass,
  input logic [8:0]  mismatch_held
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LEAVE = 3'd5;
  localparam logic [2:0] STATE_ACKNOWLEDGE = 3'd6;

  logic drained;

  assign drained = (state == STATE_IDLE) || (state == STATE_LEAVE) || (state == STATE_ACKNOWLEDGE);

  // These hold in the release RTL too. They only shorten the induction.
  always_comb begin
    assert (state != 3'd7);
    assert (busy == (state != STATE_IDLE && state != STATE_ACKNOWLEDGE));
    if (drained) begin
      assert ({pass, element, phase, address} == '0);
      assert ({bist_mem_enable, bist_write_enable, bist_read_enable, bist_address, bist_write_data} == '0);
      assert ({issue_read, issue_value, issue_pass, sampled_read, sampled_value, sampled_pass} == '0);
      assert ({compare_read, compare_value, compare_pass, mismatch_held} == '0);
    end
  end

endmodule

bind mbist clock_toggle u_clock_toggle (.clk (clk));
bind mbist mbist_rest_state u_rest_state (.*, .state (3'(state)));
