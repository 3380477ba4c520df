// ============================================================================
// merge_stage.sv : one engine's link of the merge select
// ============================================================================

module merge_stage #(
  parameter int WIDTH = 1,
  parameter bit FIRST = 1'b0
) (
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             owner_load,
  input  logic [WIDTH-1:0] chain_in,
  input  logic [WIDTH-1:0] engine_part,
  output logic             engine_owner,
  output logic [WIDTH-1:0] chain_out
);

  // Own copy of the engine's slot owner bit, so that the select fans out
  // beside the engine instead of from the owner register in the east.
  // Engines 3 and 2 load the owner's next value, so that the copy equals
  // the return merge's owner register in every cycle. Engines 1 and 0,
  // behind the hold register, load the owner register, so that the copy is
  // the owner of the cycle before.
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      engine_owner <= 1'b0;
    end else begin
      engine_owner <= owner_load;
    end
  end

  if (FIRST) begin : g_first
    assign chain_out = engine_part & {WIDTH{engine_owner}};
  end else begin : g_link
    assign chain_out = chain_in | (engine_part & {WIDTH{engine_owner}});
  end

endmodule
