`timescale 1ns/1ps
// 512x32 SRAM macro with one memory cell stuck, in the instance whose path holds +stuck_macro.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] array_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // FAULT SELECTION
  string  target;
  string  path;
  integer stuck_address;
  integer stuck_bit;
  integer stuck_value;
  reg     faulty = 1'b0;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target) && target.len() > 0) begin
      for (int start = 0; start + target.len() <= path.len(); start++) begin
        if (path.substr(start, start + target.len() - 1) == target)
          faulty = 1'b1;
      end
    end
    if (!$value$plusargs("stuck_address=%h", stuck_address))
      stuck_address = 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value))
      stuck_value = 0;
    if (faulty)
      $display("STUCK CELL %s address %0h bit %0d at %0d", path, stuck_address, stuck_bit, stuck_value);
  end

  // The array model registers its read data, so the cell's value is forced
  // on the output while the last read was of the stuck address.
  wire       bist = (A_BIST_EN == 1'b1);
  wire       clock = bist ? A_BIST_CLK : A_CLK;
  wire       read = bist ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
  wire [8:0] address = bist ? A_BIST_ADDR : A_ADDR;
  reg        stuck_read = 1'b0;

  always @(posedge clock) begin
    if (read === 1'b1)
      stuck_read <= faulty && (address == stuck_address);
  end

  genvar bit_index;
  for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
    assign A_DOUT[bit_index] = (stuck_read && bit_index == stuck_bit) ? stuck_value[0] : array_dout[bit_index];
  end

endmodule
