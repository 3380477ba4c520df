// ============================================================================
// merge_stage.sv : one engine's link of the merge select
// ============================================================================

module merge_stage #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] chain_in,
  input  logic [WIDTH-1:0] engine_part,
  input  logic             engine_owner,
  output logic [WIDTH-1:0] chain_out
);

  assign chain_out = chain_in | (engine_part & {WIDTH{engine_owner}});

endmodule
