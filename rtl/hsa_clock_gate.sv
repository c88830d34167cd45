module hsa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  // The gate stays open while the reset is asserted, so that every register
  // behind it is clocked into its reset state even where a simulator sees no
  // edge on the reset itself.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~reset_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
