// 512x64 macro stand-in built on the stuck-cell memory model.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  stuck_bit_memory #(
    .WIDTH        (64),
    .ADDRESS_BITS (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .clk               (A_CLK),
    .mem_enable        (A_MEN),
    .write_enable      (A_WEN),
    .read_enable       (A_REN),
    .address           (A_ADDR),
    .write_data        (A_DIN),
    .bit_mask          (A_BM),
    .bist_enable       (A_BIST_EN),
    .bist_mem_enable   (A_BIST_MEN),
    .bist_write_enable (A_BIST_WEN),
    .bist_read_enable  (A_BIST_REN),
    .bist_address      (A_BIST_ADDR),
    .bist_write_data   (A_BIST_DIN),
    .bist_bit_mask     (A_BIST_BM),
    .read_data         (A_DOUT)
  );

endmodule
