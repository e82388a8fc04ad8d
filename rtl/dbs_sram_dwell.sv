// Dwell macro wrapper

module dbs_sram_dwell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout_q,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic [63:0] dout;
  logic        men_safe;
  logic        bist_men_safe;
  logic        bist_en_safe;

  // Hold the macro idle in scan test
  assign men_safe = men & ~test_mode;
  assign bist_men_safe = bist_men & ~test_mode;
  assign bist_en_safe = bist_en & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_safe),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_safe),
    .A_BIST_MEN(bist_men_safe),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // Capture the read data
  // The macro holds DOUT between reads, so loading on every edge gives the
  // value of the edge after each read with no enable in front of the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= dout;
    end
  end

endmodule
