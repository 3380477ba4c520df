// ============================================================================
// merge_register.sv : input register for merged beats and releases
// ============================================================================

module merge_register
  import kamenz_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          merge_valid,
  input  logic [1:0]    merge_link,
  input  logic          merge_last,
  input  logic [1023:0] merge_beat,
  input  logic [9:0]    merge_seq,
  input  logic [1:0]    merge_action,
  input  logic          merge_good,
  input  logic [3:0]    release_valid,
  input  logic [39:0]   release_seq,

  output logic [1:0]    beat_link,
  output logic          beat_last,
  output logic [1023:0] beat_data,
  output logic [4:0]    beat_entry,
  output logic          store_beat,
  output logic          bypass_first,
  output logic          bypass_second,
  output logic [3:0]    release_request,
  output logic [19:0]   release_entry
);

  // Valids, with the window store and the bypass decoded ahead of use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_beat      <= 1'b0;
      bypass_first    <= 1'b0;
      bypass_second   <= 1'b0;
      release_request <= '0;
    end else begin
      store_beat      <= merge_valid & (merge_action == ACTION_STORE);
      bypass_first    <= merge_valid & ~merge_last & (merge_action == ACTION_BYPASS);
      bypass_second   <= merge_valid & merge_last & (merge_action == ACTION_BYPASS) & merge_good;
      release_request <= release_valid;
    end
  end

  // Payload and tags. Only the low five bits of a sequence number select a
  // window entry, at 32 entries for x16.
  always_ff @(posedge clk) begin
    beat_link  <= merge_link;
    beat_last  <= merge_last;
    beat_data  <= merge_beat;
    beat_entry <= merge_seq[4:0];
    for (int link = 0; link < LINKS; link++) begin
      release_entry[5*link +: 5] <= release_seq[10*link +: 5];
    end
  end

endmodule
