// ============================================================================
// merge_hold.sv : one slice of the merge select's hold register
// ============================================================================

module merge_hold #(
  parameter int WIDTH = 1
) (
  input  logic             hold_clk,
  input  logic [WIDTH-1:0] chain_in,
  output logic [WIDTH-1:0] chain_out
);

  // The select of engines 3 and 2, held for one cycle on the gated clock of
  // the return merge. A kept module per slice, like the merge stages, so
  // that each slice's register stands between its stages of engines 2 and 1.
  always_ff @(posedge hold_clk) begin
    chain_out <= chain_in;
  end

endmodule
