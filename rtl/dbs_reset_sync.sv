// Reset synchronizer

module dbs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Synchronize assertion and release alike
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // Bypass in scan test so the port controls the reset
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
