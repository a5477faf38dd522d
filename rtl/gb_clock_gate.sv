module gb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK(gclk),
    .GATE(enable),
    .CLK(clk),
    .SCE(test_enable)
  );

endmodule
