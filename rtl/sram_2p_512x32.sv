// Two-port 512x32 SRAM on the kit macro, port A writes and port B reads.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  // PORT A WRITE, PORT B READ
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(a_en),
    .A_WEN(a_we),
    .A_REN(1'b0),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(a_wmask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(b_en),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(b_addr),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM('0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule
