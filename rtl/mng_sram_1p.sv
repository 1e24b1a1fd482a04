// Code memory macro
module mng_sram_1p (
  input  logic        clk,
  input  logic        mem_en,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [8:0]  addr,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask,
  output logic [15:0] read_data
);

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
