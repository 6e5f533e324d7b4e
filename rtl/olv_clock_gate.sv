module olv_clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_enable_i,
  output logic gclk_o
);

  sg13g2_slgcp_1 gate_cell (
    .GATE(enable_i),
    .SCE(test_enable_i),
    .CLK(clk_i),
    .GCLK(gclk_o)
  );

endmodule
