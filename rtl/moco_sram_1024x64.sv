// Single-port 1024x64 SRAM wrapper
module moco_sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  // The memory is kept idle during scan shift, so that shifting
  // never writes the array.
  logic mem_en;
  assign mem_en = en & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist mem (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
