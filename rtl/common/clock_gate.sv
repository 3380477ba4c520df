// ============================================================================
// clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_mode,
  output logic clk_out
);

  // Test mode holds the gate open so that scan shift reaches every flop
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (clk_out)
  );

endmodule
