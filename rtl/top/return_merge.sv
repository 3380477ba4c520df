// ============================================================================
// return_merge.sv : engine output slots merged into one beat
// ============================================================================

module return_merge
  import kamenz_pkg::*;
(
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic [1:0]             cfg_width,
  input  logic                   test_mode,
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
  // Width
  // ==========================================================================

  // WIDTH crosses from the fabric clock into this register, a short wire
  // from its users, as in the receive buffer (specification section 11). It
  // changes only while the link domain is held in reset (section 12.3), and
  // that domain leaves reset at least two link cycles after the field has
  // crossed, so one stage is enough.
  logic [1:0] width_q;
  logic       width_x8;
  logic       width_x4;

  always_ff @(posedge link_clk) begin
    width_q <= cfg_width;
  end

  assign width_x8  = (width_q == WIDTH_X8);
  assign width_x4  = (width_q == WIDTH_X4);

  // ==========================================================================
  // Slot owner
  // ==========================================================================

  // owner is the one-hot owner of the current cycle. It is all zero only
  // after reset, and the x4 rotation starts from engine 0 in that case. The
  // merge stages keep copies of it, and one of each engine's drives
  // engine_ready.
  //
  // The select has a hold register between engines 2 and 1 (see below).
  // Engines 3 and 2 take their turn in the owner's cycle and their beat
  // waits one cycle in the hold register. Engines 1 and 0 take their turn
  // one cycle after the owner's cycle, as owner_seen gives it, so that
  // each merged beat still comes from the one engine that owned its cycle.
  logic [3:0] owner;
  logic [3:0] owner_next;
  logic [3:0] owner_seen;

  always_comb begin
    owner_next = 4'b0001;
    if (width_x8) begin
      owner_next = owner[0] ? 4'b0100 : 4'b0001;
    end
    if (width_x4) begin
      owner_next = {owner[2:0], owner[3] | ~|owner};
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      owner      <= '0;
      owner_seen <= '0;
    end else begin
      owner      <= owner_next;
      owner_seen <= owner;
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

  // A beat of engine 3 or 2 is taken in the owner's cycle and merged one
  // cycle later, together with the turn of engines 1 and 0.
  logic hold_taken;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      hold_taken <= 1'b0;
    end else begin
      hold_taken <= |(owner[3:2] & engine_valid[3:2]);
    end
  end

  assign slot_taken = hold_taken | |(owner_seen[1:0] & engine_valid[1:0]);

  // Engine 2 is link 1 at x8, and engine k is link k at x4
  assign selected_link[1] = ~width_x8 & (owner_seen[2] | owner_seen[3]);
  assign selected_link[0] = width_x8 ? owner_seen[2] : (owner_seen[1] | owner_seen[3]);

  // The select is a chain from engine 3 in the west to engine 0, one kept
  // module per engine and slice of 65 bits. Flat, the mapper merges two or
  // three engines into one AO222 and pulls engine 1's beat east over the
  // north band. Each slice keeps its own copy of the owner bit, because one
  // copy for all 1,038 bits of an engine took 540 ps to fan out.
  //
  // The chain is registered between engines 2 and 1. In one cycle, the
  // path from engine 2's owner copy through the stages of engines 2, 1
  // and 0 to the merge register took 1,288 ps of data path on the global
  // route of run kamenz_rxp_route_5 (slack -393.5 ps at merge_beat[1008]).
  localparam int PART_W  = BEAT_W + SEQ_W + 4;
  localparam int SLICES  = 16;
  localparam int SLICE_W = (PART_W + SLICES - 1) / SLICES;

  logic [3:0][PART_W-1:0] engine_part;
  logic [4:0][PART_W-1:0] select_chain;
  logic [PART_W-1:0]      hold_chain;
  logic [3:0][SLICES-1:0] owner_copy;

  for (genvar e = 0; e < 4; e++) begin : g_part
    assign engine_part[e] = {engine_last[e], engine_beat[e], engine_seq[e], engine_action[e], engine_good[e]};
    assign engine_ready[e] = owner_copy[e][0];
  end

  // The first stage ignores its chain input. A constant there would leave
  // a tie cell driving nothing, so the input takes the stage's own beat.
  assign select_chain[4] = engine_part[3];

  for (genvar e = 3; e >= 0; e--) begin : g_chain
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW  = s * SLICE_W;
      localparam int HIGH = (LOW + SLICE_W < PART_W ? LOW + SLICE_W : PART_W) - 1;

      merge_stage #(
        .WIDTH (HIGH - LOW + 1),
        .FIRST (e == 3)
      ) u_stage (
        .link_clk     (link_clk),
        .link_rst_n   (link_rst_n),
        .owner_load   (e >= 2 ? owner_next[e] : owner[e]),
        .chain_in     (e == 1 ? hold_chain[HIGH:LOW] : select_chain[e+1][HIGH:LOW]),
        .engine_part  (engine_part[e][HIGH:LOW]),
        .engine_owner (owner_copy[e][s]),
        .chain_out    (select_chain[e][HIGH:LOW])
      );
    end
  end

  // ==========================================================================
  // Hold register between engines 2 and 1
  // ==========================================================================

  // Engines 3 and 2 reach the hold register through their stages, which
  // give zero unless one of them owns the cycle. Its clock runs in a cycle
  // owned by engine 3 or 2 and in the cycle after one, when it loads the
  // zero of a cycle owned by engine 1 or 0, so that it holds zero whenever
  // engines 1 and 0 have their turn. hold_enable starts at one, so that the
  // register is cleared while the reset lasts (the owner copies are zero).
  logic hold_enable;
  logic hold_clk;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      hold_enable <= 1'b1;
    end else begin
      hold_enable <= owner_next[3] | owner_next[2] | owner[3] | owner[2];
    end
  end

  clock_gate u_hold_gate (
    .clk_in    (link_clk),
    .enable    (hold_enable),
    .test_mode (test_mode),
    .clk_out   (hold_clk)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_hold
    localparam int LOW  = s * SLICE_W;
    localparam int HIGH = (LOW + SLICE_W < PART_W ? LOW + SLICE_W : PART_W) - 1;

    merge_hold #(
      .WIDTH (HIGH - LOW + 1)
    ) u_hold (
      .hold_clk  (hold_clk),
      .chain_in  (select_chain[2][HIGH:LOW]),
      .chain_out (hold_chain[HIGH:LOW])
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
