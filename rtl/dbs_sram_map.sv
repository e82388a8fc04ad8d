// Map tile macro wrapper

module dbs_sram_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Read port
  input  logic        a_men,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_dout_q,

  // Write port
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout_q,

  // BIST pins
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  logic        a_men_pin;
  logic        b_men_pin;
  logic        bist_en_pin;
  logic        a_bist_men_pin;
  logic        b_bist_men_pin;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Hold every enable low in scan test
  assign a_men_pin = a_men & ~test_mode;
  assign b_men_pin = b_men & ~test_mode;
  assign bist_en_pin = bist_en & ~test_mode;
  assign a_bist_men_pin = a_bist_men & ~test_mode;
  assign b_bist_men_pin = b_bist_men & ~test_mode;

  // Macro
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men_pin),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(a_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(32'd0),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_pin),
    .A_BIST_MEN(a_bist_men_pin),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(a_bist_bm),
    .B_CLK(clk),
    .B_MEN(b_men_pin),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(32'hFFFF_FFFF),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_pin),
    .B_BIST_MEN(b_bist_men_pin),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(b_bist_bm)
  );

  // Capture read data
  // The macro holds DOUT between reads, so loading on every edge gives the
  // word of the latest read and keeps the capture free of any gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
      b_dout_q <= '0;
    end else begin
      a_dout_q <= a_dout;
      b_dout_q <= b_dout;
    end
  end

  // Check port conflicts
  logic       a_access;
  logic       b_access;
  logic [8:0] a_word;
  logic [8:0] b_word;

  assign a_access = bist_en_pin ? a_bist_men_pin & (a_bist_wen | a_bist_ren) : a_men_pin;
  assign b_access = bist_en_pin ? b_bist_men_pin & (b_bist_wen | b_bist_ren) : b_men_pin;
  assign a_word = bist_en_pin ? a_bist_addr : a_addr;
  assign b_word = bist_en_pin ? b_bist_addr : b_addr;

  always @(posedge clk) begin
    if (rst_n && a_access && b_access) begin
      port_conflict: assert (a_word != b_word);
    end
  end

endmodule
