// ============================================================================
// sequence_tracker.sv : sequence numbers, replay window and acknowledgements
// ============================================================================

module sequence_tracker
  import kamenz_pkg::*;
(
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic [1:0]             cfg_width,
  input  logic [5:0]             cfg_replay_threshold,

  input  logic                   first_load,
  input  logic                   second_load,
  input  logic [SEQ_W-1:0]       flit_seq,
  input  logic                   flit_nop,
  input  logic                   flit_payload,
  input  logic [15:0]            flit_credit,
  input  logic                   fec_fixed,
  input  logic                   fec_bad,
  input  logic                   crc_match,

  input  logic                   out_valid,
  input  logic                   out_ready,
  input  logic                   out_last,
  input  logic [SEQ_W-1:0]       out_seq,

  output logic [1:0]             first_action,
  output logic [1:0]             final_action,
  output logic                   final_good,

  output logic                   release_valid,
  output logic [SEQ_W-1:0]       release_seq,
  output logic                   tx_ack_valid,
  output logic [SEQ_W-1:0]       tx_ack_seq,
  output logic                   tx_nak_valid,
  output logic [SEQ_W-1:0]       tx_nak_seq,
  output logic                   tx_replay_valid,
  output logic [SEQ_W-1:0]       tx_replay_seq,
  output logic                   tx_rx_credit_valid,
  output logic [15:0]            tx_rx_credit,
  output logic [EVENTS-1:0]      status_event
);

  localparam int ENTRIES = 32;
  localparam int ENTRY_W = 5;

  // ==========================================================================
  // Width
  // ==========================================================================

  logic               wide;
  logic [ENTRY_W-1:0] entry_mask;
  logic [5:0]         window_size;
  logic [2:0]         release_spacing;

  always_comb begin
    case (cfg_width)
      WIDTH_X16: begin
        entry_mask      = 5'd31;
        window_size     = 6'd32;
        release_spacing = 3'd1;
      end
      WIDTH_X8: begin
        entry_mask      = 5'd15;
        window_size     = 6'd16;
        release_spacing = 3'd3;
      end
      default: begin
        entry_mask      = 5'd7;
        window_size     = 6'd8;
        release_spacing = 3'd7;
      end
    endcase
  end

  assign wide = (cfg_width == WIDTH_X16);

  // ==========================================================================
  // Window state
  // ==========================================================================

  // received is indexed by distance from the expected number, so
  // accepting in order shifts it down. pending, held and skip_taken are
  // indexed by entry, sequence number modulo the window size. A flit that
  // stores nothing (a NOP, or a bypassed PAYLOAD) keeps its entry in
  // skip_taken until the release pointer skips it.
  logic [SEQ_W-1:0]        expected;
  logic [ENTRIES-1:0]      received;
  logic [ENTRIES-1:0]      skip_taken;
  logic [ENTRIES-1:0]      pending;
  logic [ENTRIES-1:0]      held;
  logic                    request_outstanding;
  logic [ENTRY_W-1:0]      run_length;
  logic [ENTRIES-1:0]      taken;
  logic [5:0]              busy_entries;
  logic [5:0]              free_entries;

  logic [SEQ_W-1:0]        release_pointer;
  logic [ENTRIES-1:0]      release_slot;
  logic [2:0]              release_pace;
  logic [RELEASE_HOLD-1:0] hold_valid;
  logic [RELEASE_HOLD-1:0][ENTRY_W-1:0] hold_entry;
  logic                    handed_valid;
  logic [SEQ_W-1:0]        handed_seq;

  // Run of received flits that follow the expected one. It is registered a
  // cycle after the state it reads, which changes at most once per flit
  // time, two cycles or more.
  logic [ENTRIES:0]   run_prefix;
  logic [ENTRIES-1:0] run_end;
  logic [ENTRY_W-1:0] run_count;

  // The run ends where the prefix of received flags first drops
  assign run_prefix[0]       = 1'b1;
  assign run_prefix[ENTRIES] = 1'b0;

  for (genvar index = 1; index < ENTRIES; index++) begin : g_run
    assign run_prefix[index] = &received[index:1];
  end

  assign run_end = run_prefix[ENTRIES-1:0] & ~run_prefix[ENTRIES:1];

  always_comb begin
    run_count = '0;
    for (int length = 0; length < ENTRIES; length++) begin
      run_count = run_count | (ENTRY_W'(length) & {ENTRY_W{run_end[length]}});
    end
  end

  always_ff @(posedge link_clk) begin
    run_length <= run_count;
  end

  // ==========================================================================
  // First beat: tentative decision
  // ==========================================================================

  logic [SEQ_W-1:0]   distance;
  logic [SEQ_W-1:0]   release_distance;
  logic [ENTRY_W-1:0] entry;
  logic               in_order;
  logic               in_window;
  logic               behind;
  logic               entry_free;
  logic               window_empty;
  logic               bypass;
  logic               store_first;

  assign distance         = flit_seq - expected;
  assign release_distance = flit_seq - release_pointer;
  assign entry            = flit_seq[ENTRY_W-1:0] & entry_mask;

  assign in_order  = (distance == '0);
  assign in_window = !in_order && (distance[SEQ_W-1:ENTRY_W] == '0) && ((distance[ENTRY_W-1:0] & ~entry_mask) == '0);
  assign behind    = distance[SEQ_W-1];

  // An entry is taken while a flit waits in it, while it is held after its
  // release, and until the release pointer has passed its previous flit.
  assign entry_free = !received[distance[ENTRY_W-1:0]]
                   && !pending[entry]
                   && !held[entry]
                   && (release_distance[SEQ_W-1:ENTRY_W] == '0)
                   && ((release_distance[ENTRY_W-1:0] & ~entry_mask) == '0);

  assign window_empty = (received == '0) && (pending == '0) && (held == '0);
  assign bypass       = wide && window_empty && in_order && flit_payload;
  assign store_first  = flit_payload && entry_free && (in_window || (in_order && !bypass));

  always_comb begin
    if (bypass) begin
      first_action = ACTION_BYPASS;
    end else if (store_first) begin
      first_action = ACTION_STORE;
    end else begin
      first_action = ACTION_DROP;
    end
  end

  logic               flit_in_order;
  logic               flit_in_window;
  logic               flit_beyond;
  logic               flit_entry_free;
  logic               flit_bypass;
  logic [ENTRY_W-1:0] flit_entry;
  logic [ENTRY_W-1:0] flit_distance;
  logic               flit_is_nop;
  logic               flit_is_payload;
  logic               flit_fec_fixed;
  logic               flit_fec_bad;

  always_ff @(posedge link_clk) begin
    if (first_load) begin
      flit_in_order   <= in_order;
      flit_in_window  <= in_window;
      flit_beyond     <= !in_order && !in_window && !behind;
      flit_entry_free <= entry_free;
      flit_bypass     <= bypass;
      flit_entry      <= entry;
      flit_distance   <= distance[ENTRY_W-1:0];
      flit_is_nop     <= flit_nop;
      flit_is_payload <= flit_payload;
      flit_fec_fixed  <= fec_fixed;
      flit_fec_bad    <= fec_bad;
    end
  end

  // ==========================================================================
  // Last beat: verdict and window update
  // ==========================================================================

  logic good;
  logic payload_in_order;
  logic nop_in_order;
  logic expected_advance;
  logic ack_request;
  logic received_set;
  logic store_tag;
  logic sequenced;
  logic hole_seen;
  logic overrun;
  logic jammed;
  logic request_needed;
  logic nak_send;
  logic replay_send;
  logic credit_report;
  logic room_now;
  logic room_after_store;

  assign good             = !flit_fec_bad && crc_match;
  assign payload_in_order = good && flit_in_order && flit_is_payload && (flit_bypass || flit_entry_free);
  assign nop_in_order     = good && flit_in_order && flit_is_nop;

  // Acceptance terms
  assign expected_advance = payload_in_order || nop_in_order;
  assign ack_request      = payload_in_order || nop_in_order;
  assign received_set     = good && flit_in_window && flit_entry_free && (flit_is_payload || flit_is_nop);
  assign store_tag        = good && flit_is_payload && flit_entry_free && (flit_in_window || (flit_in_order && !flit_bypass));

  assign final_good = good;

  always_comb begin
    if (store_tag) begin
      final_action = ACTION_STORE;
    end else if (payload_in_order && flit_bypass) begin
      final_action = ACTION_BYPASS;
    end else begin
      final_action = ACTION_DROP;
    end
  end

  // Free entries are judged after the store of the flit that causes the
  // request. A flit out of order in the window takes its entry exactly when
  // the entry was free, so both comparisons are made ahead of the CRC verdict.
  assign room_now         = (free_entries >= cfg_replay_threshold);
  assign room_after_store = flit_entry_free ? (free_entries > cfg_replay_threshold) : room_now;

  // NAK or standard replay, at most one per expected number
  assign sequenced      = flit_is_payload || flit_is_nop;
  assign hole_seen      = good && sequenced && flit_in_window;
  assign overrun        = good && sequenced && flit_beyond;
  assign jammed         = good && flit_is_payload && flit_in_order && !flit_bypass && !flit_entry_free;
  assign request_needed = !request_outstanding && (hole_seen || !good || overrun || jammed);
  assign nak_send       = request_needed && ((hole_seen && room_after_store) || (!good && room_now));
  assign replay_send    = request_needed && !nak_send;

  assign credit_report  = payload_in_order || nop_in_order || received_set;

  // ==========================================================================
  // Release
  // ==========================================================================

  logic               release_active;
  logic [ENTRY_W-1:0] release_entry;
  logic [ENTRIES-1:0] release_slot_next;
  logic [ENTRIES-1:0] last_slot;
  logic               release_waiting;
  logic               release_blocked;
  logic               release_now;
  logic               release_skip;

  assign release_active  = (release_pointer != expected);
  assign release_entry   = release_pointer[ENTRY_W-1:0] & entry_mask;
  assign release_waiting = |(pending & release_slot);

  // The release entry is also kept one-hot, which keeps the pending lookup
  // off the pointer's own increment path.
  assign last_slot         = ENTRIES'(1) << entry_mask;
  assign release_slot_next = ((release_slot & last_slot) != '0) ? ENTRIES'(1) : (release_slot << 1);

  always_ff @(posedge link_clk) begin
    if (link_rst_n) begin
      release_slot_matches_pointer : assert (release_slot == (ENTRIES'(1) << release_entry));
    end
  end

  // Beat 1 must have left the engine a full cycle before its release, so
  // that the receive buffer has written both rows before it reads them.
  assign release_blocked = (out_valid && out_last && out_seq == release_pointer)
                        || (handed_valid && handed_seq == release_pointer);

  assign release_now  = release_active && release_waiting && !release_blocked && (release_pace == '0);
  assign release_skip = release_active && !release_waiting;

  // ==========================================================================
  // State update
  // ==========================================================================

  logic [ENTRIES-1:0] distance_bit;
  logic [ENTRIES-1:0] entry_bit;
  logic [ENTRIES-1:0] release_bit;
  logic [ENTRIES-1:0] expire_bit;
  logic [ENTRIES-1:0] skip_bit;
  logic               skip_set;

  assign distance_bit = ENTRIES'(1) << flit_distance;
  assign entry_bit    = ENTRIES'(1) << flit_entry;
  assign release_bit  = release_slot & {ENTRIES{release_now}};
  assign expire_bit   = hold_valid[RELEASE_HOLD-1] ? (ENTRIES'(1) << hold_entry[RELEASE_HOLD-1]) : '0;
  assign skip_bit     = release_slot & {ENTRIES{release_skip}};

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      expected            <= '0;
      received            <= '0;
      request_outstanding <= 1'b0;
    end else if (second_load) begin
      if (expected_advance) begin
        expected            <= expected + SEQ_W'(run_length) + 1'b1;
        received            <= received >> ({1'b0, run_length} + 6'd1);
        request_outstanding <= 1'b0;
      end else begin
        if (received_set) begin
          received <= received | distance_bit;
        end
        if (nak_send || replay_send) begin
          request_outstanding <= 1'b1;
        end
      end
    end
  end

  // Every flit that E passes without a store takes its entry, as does a NOP
  // received out of order
  assign skip_set = second_load && ((received_set && flit_is_nop) || nop_in_order || (payload_in_order && flit_bypass));

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      pending    <= '0;
      held       <= '0;
      skip_taken <= '0;
    end else begin
      pending    <= (pending & ~release_bit) | (entry_bit & {ENTRIES{second_load && store_tag}});
      held       <= (held & ~expire_bit) | release_bit;
      skip_taken <= (skip_taken & ~skip_bit) | (entry_bit & {ENTRIES{skip_set}});
    end
  end

  // Free entries follow the entry rule itself. An entry is taken while it
  // is stored, held, or used by a flit that the release pointer has not yet
  // passed, and an entry shared by two such flits counts once.
  assign taken = pending | held | skip_taken;

  always_comb begin
    busy_entries = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      busy_entries = busy_entries + 6'(taken[index]);
    end
  end

  assign free_entries = window_size - busy_entries;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      release_pointer <= '0;
      release_slot    <= ENTRIES'(1);
      release_pace    <= '0;
      hold_valid      <= '0;
      handed_valid    <= 1'b0;
      release_valid   <= 1'b0;
    end else begin
      if (release_now || release_skip) begin
        release_pointer <= release_pointer + 1'b1;
        release_slot    <= release_slot_next;
      end
      if (release_now) begin
        release_pace <= release_spacing;
      end else if (release_pace != '0) begin
        release_pace <= release_pace - 1'b1;
      end
      hold_valid    <= {hold_valid[RELEASE_HOLD-2:0], release_now};
      handed_valid  <= out_valid && out_ready && out_last;
      release_valid <= release_now;
    end
  end

  always_ff @(posedge link_clk) begin
    hold_entry  <= {hold_entry[RELEASE_HOLD-2:0], release_entry};
    handed_seq  <= out_seq;
    release_seq <= release_pointer;
  end

  // ==========================================================================
  // Transmit layer and status
  // ==========================================================================

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      tx_ack_valid       <= 1'b0;
      tx_nak_valid       <= 1'b0;
      tx_replay_valid    <= 1'b0;
      tx_rx_credit_valid <= 1'b0;
      status_event       <= '0;
    end else begin
      tx_ack_valid       <= second_load && ack_request;
      tx_nak_valid       <= second_load && nak_send;
      tx_replay_valid    <= second_load && replay_send;
      tx_rx_credit_valid <= second_load && credit_report;
      status_event[EVENT_CORRECTED]     <= second_load && good && flit_fec_fixed;
      status_event[EVENT_UNCORRECTABLE] <= second_load && flit_fec_bad;
      status_event[EVENT_CRC_ERROR]     <= second_load && !flit_fec_bad && !crc_match;
      status_event[EVENT_NAK]           <= second_load && nak_send;
      status_event[EVENT_REPLAY]        <= second_load && replay_send;
    end
  end

  always_ff @(posedge link_clk) begin
    tx_ack_seq    <= expected + SEQ_W'(run_length);
    tx_nak_seq    <= expected;
    tx_replay_seq <= expected;
    tx_rx_credit  <= flit_credit;
  end

endmodule
