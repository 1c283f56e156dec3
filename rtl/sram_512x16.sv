module sram_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic [15:0] macro_dout;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [15:0] bist_din;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (req & we),
    .A_REN       (req & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({16{1'b1}})
  );

  // read capture beside the macro, no logic in front of it
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  bist_collar #(
    .WIDTH (16),
    .DEPTH (512)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .rdata      (rdata),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

endmodule
