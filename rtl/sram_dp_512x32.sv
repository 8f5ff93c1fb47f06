// Two-port 512x32 SRAM wrapper, port A writes and port B reads
module sram_dp_512x32 (
  input  logic        clk,
  input  logic        a_cs,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_cs,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] macro_b_dout;

  // BIST ports tied off, A_DLY and B_DLY high as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_cs),
    .A_WEN       (a_cs),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_cs),
    .B_WEN       (1'b0),
    .B_REN       (b_cs),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Register read data at the macro pins
  always_ff @(posedge clk) begin
    b_rdata <= macro_b_dout;
  end

endmodule
