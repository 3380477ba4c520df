// ============================================================================
// reset_sync.sv : two-stage synchronous reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Reset leaves through two stages; assertion also waits for the clock,
  // because every flop in the design resets synchronously.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Scan shift and capture must not see the functional reset
  assign rst_out_n = stage2 | test_mode;

endmodule
