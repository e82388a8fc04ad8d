// Clock gate wrapper

module dbs_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic gate_open;

  // Open the gate during reset as well
  // Registers behind the gate then see clock edges while their reset is held,
  // so a reset that is already low when simulation starts still clears them.
  assign gate_open = enable | !rst_n;

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(gate_open),
    .SCE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
