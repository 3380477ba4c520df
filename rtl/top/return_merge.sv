// ============================================================================
// return_merge.sv : engine output slots merged into one beat
// ============================================================================

module return_merge
  import kamenz_pkg::*;
(
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic                   test_mode,
  input  logic                   width_x8,
  input  logic                   width_x4,
  input  logic [3:0]             engine_valid,
  input  logic [3:0]             engine_last,
  input  logic [3:0][BEAT_W-1:0] engine_beat,
  input  logic [3:0][SEQ_W-1:0]  engine_seq,
  input  logic [3:0][1:0]        engine_action,
  input  logic [3:0]             engine_good,
  output logic [3:0]             engine_ready,
  output logic                   merge_valid,
  output logic [1:0]             merge_link,
  output logic                   merge_last,
  output logic [BEAT_W-1:0]      merge_beat,
  output logic [SEQ_W-1:0]       merge_seq,
  output logic [1:0]             merge_action,
  output logic                   merge_good
);

  // ==========================================================================
  // Slot owner
  // ==========================================================================

  // engine_ready is the one-hot owner of the current cycle. It is all zero
  // only after reset, and the x4 rotation starts from engine 0 in that case.
  logic [3:0] owner_next;

  always_comb begin
    owner_next = 4'b0001;
    if (width_x8) begin
      owner_next = engine_ready[0] ? 4'b0100 : 4'b0001;
    end
    if (width_x4) begin
      owner_next = {engine_ready[2:0], engine_ready[3] | ~|engine_ready};
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      engine_ready <= '0;
    end else begin
      engine_ready <= owner_next;
    end
  end

  // ==========================================================================
  // Owner's beat select
  // ==========================================================================

  logic              slot_taken;
  logic [1:0]        selected_link;
  logic              selected_last;
  logic [BEAT_W-1:0] selected_beat;
  logic [SEQ_W-1:0]  selected_seq;
  logic [1:0]        selected_action;
  logic              selected_good;

  assign slot_taken = |(engine_ready & engine_valid);

  // Engine 2 is link 1 at x8, and engine k is link k at x4
  assign selected_link[1] = ~width_x8 & (engine_ready[2] | engine_ready[3]);
  assign selected_link[0] = width_x8 ? engine_ready[2] : (engine_ready[1] | engine_ready[3]);

  // The select is a chain from engine 3 in the west to engine 0, one kept
  // module per engine. Flat, the mapper merges two or three engines into one
  // AO222 and pulls engine 1's beat east over the north band.
  localparam int PART_W = BEAT_W + SEQ_W + 4;

  logic [3:0][PART_W-1:0] engine_part;
  logic [3:0][PART_W-1:0] select_chain;

  for (genvar e = 0; e < 4; e++) begin : g_part
    assign engine_part[e] = {engine_last[e], engine_beat[e], engine_seq[e], engine_action[e], engine_good[e]};
  end

  assign select_chain[3] = engine_part[3] & {PART_W{engine_ready[3]}};

  for (genvar e = 2; e >= 0; e--) begin : g_chain
    merge_stage #(
      .WIDTH (PART_W)
    ) u_stage (
      .chain_in     (select_chain[e+1]),
      .engine_part  (engine_part[e]),
      .engine_owner (engine_ready[e]),
      .chain_out    (select_chain[e])
    );
  end

  assign {selected_last, selected_beat, selected_seq, selected_action, selected_good} = select_chain[0];

  // ==========================================================================
  // Merge register
  // ==========================================================================

  logic merge_clk;

  clock_gate u_merge_gate (
    .clk_in    (link_clk),
    .enable    (slot_taken),
    .test_mode (test_mode),
    .clk_out   (merge_clk)
  );

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= slot_taken;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_link   <= selected_link;
    merge_last   <= selected_last;
    merge_beat   <= selected_beat;
    merge_seq    <= selected_seq;
    merge_action <= selected_action;
    merge_good   <= selected_good;
  end

endmodule
