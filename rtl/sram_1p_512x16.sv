// Single-port 512x16 SRAM on the kit macro.
module sram_1p_512x16 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  output logic [15:0] rdata
);

  // Read in every enabled cycle without a write, so a write leaves DOUT unchanged.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM(wmask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
