// ============================================================================
// slot_classifier.sv : per-link slot classes with owed data count
// ============================================================================

module slot_classifier
  import kamenz_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [1:0]    cfg_width,

  input  logic [1:0]    beat_link,
  input  logic          beat_last,
  input  logic [1023:0] beat_data,
  input  logic          bypass_first,
  input  logic          bypass_second,

  input  logic [7:0]    read_active,
  input  logic [15:0]   read_link,
  input  logic [7:0]    read_last,
  input  logic [1023:0] read_data,

  output logic [7:0]    slot_valid,
  output logic [15:0]   slot_link,
  output logic [15:0]   slot_class,
  output logic [1023:0] slot_data,
  output logic          slot_cancel,
  output logic [2:0]    first_owed,
  output logic          first_taken,
  output logic [7:0]    slot_rwd,
  output logic [7:0]    rwd_pairs,
  output logic [3:0]    rwd_threes,
  output logic [5:0]    rwd_quads
);

  localparam int POSITIONS = BEAT_W / SLOT_W;

  // Positions per link group less one
  logic [2:0] group_last;

  always_comb begin
    case (cfg_width)
      WIDTH_X16: group_last = 3'd7;
      WIDTH_X8:  group_last = 3'd3;
      default:   group_last = 3'd1;
    endcase
  end

  // ==========================================================================
  // Source select
  // ==========================================================================

  // Beat 0 of a bypass flit is classified before its verdict and held in the
  // output register. Beat 1 confirms it in the next cycle or voids it, and
  // the owed count of the link is then restored from the checkpoint.
  logic bypass;
  logic speculative;

  assign bypass        = bypass_first | bypass_second;
  assign slot_cancel   = speculative & ~bypass_second;

  logic [POSITIONS-1:0]             position_active;
  logic [POSITIONS-1:0]             position_last;
  logic [POSITIONS-1:0][1:0]        position_link;
  logic [POSITIONS-1:0][3:0]        position_format;
  logic [POSITIONS-1:0][SLOT_W-1:0] position_data;

  // Slot data come from the window wherever a release is read and from the
  // input register otherwise, selected by the read flag of each position.
  // The few bits that feed the owed count are selected by the bypass
  // instead, so that they stay off the wide data fanout.
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      position_active[position] = read_active[position] | bypass;
      if (read_active[position]) begin
        position_data[position] = read_data[SLOT_W*position +: SLOT_W];
      end else begin
        position_data[position] = beat_data[SLOT_W*position +: SLOT_W];
      end
      if (bypass) begin
        position_last[position]   = beat_last;
        position_link[position]   = beat_link;
        position_format[position] = {beat_data[SLOT_W*position+16 +: 2], beat_data[SLOT_W*position +: 2]};
      end else begin
        position_last[position]   = read_last[position];
        position_link[position]   = read_link[2*position +: 2];
        position_format[position] = {read_data[SLOT_W*position+16 +: 2], read_data[SLOT_W*position +: 2]};
      end
    end
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  // Owed data slots, one-hot from 0 to 8. Slot 0 can add a line to one
  // still owed from the previous flit, so the count reaches 8. The one-hot
  // form keeps each step of the chain below to a mux.
  localparam int OWED_MAX = 2 * RWD_DATA_SLOTS;

  logic [3:0]                        payload_flit;
  logic [3:0][OWED_MAX:0]            owed;
  logic [OWED_MAX:0]                 checkpoint;
  logic [1:0]                        checkpoint_link;

  logic                              header_group;
  logic                              flit_payload;
  logic [POSITIONS-1:0]              payload;
  logic [POSITIONS-1:0]              present;
  logic [POSITIONS-1:0]              first_slot;
  logic [POSITIONS-1:0][1:0]         format;
  logic [POSITIONS-1:0]              rwd_format;
  logic [POSITIONS-1:0]              data_slot;
  logic [POSITIONS-1:0]              class_valid;
  logic [POSITIONS-1:0][1:0]         class_code;
  logic [OWED_MAX:0]                 owed_running;

  // Flit type from the flit header in beat 0, pair 0
  assign header_group = position_active[0] & ~position_last[0];
  assign flit_payload = position_format[0][1:0] == FLIT_PAYLOAD;

  // Slot formats and presence
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      first_slot[position] = (position == 0) & ~position_last[position];
      if (header_group && (3'(position) <= group_last)) begin
        payload[position] = position_active[position] & flit_payload;
      end else begin
        payload[position] = position_active[position] & payload_flit[position_link[position]];
      end
      present[position] = payload[position];
      if (position == POSITIONS - 1) begin
        present[position] = payload[position] & ~position_last[position];
      end
      if (first_slot[position]) begin
        format[position] = position_format[position][3:2];
      end else begin
        format[position] = position_format[position][1:0];
      end
      rwd_format[position] = format[position] == FMT_RWD;
    end
  end

  // Owed count along the positions of each link group. A header is met
  // where the count is zero, and a RWD header then owes the next four
  // slots. Slot 0 is always a header and adds its data slots to whatever is
  // still owed. The count runs once for each group size and the width picks
  // the result, which keeps group restarts off the x16 chain.
  localparam int GROUP_SIZES = 3;

  logic [GROUP_SIZES-1:0][POSITIONS-1:0][OWED_MAX:0] owed_before;
  logic [GROUP_SIZES-1:0][POSITIONS-1:0][OWED_MAX:0] owed_after;
  logic [POSITIONS-1:0][OWED_MAX:0]                  owed_out;
  logic [1:0]                                        size_index;

  always_comb begin
    for (int size = 0; size < GROUP_SIZES; size++) begin
      owed_running = (OWED_MAX+1)'(1);
      for (int position = 0; position < POSITIONS; position++) begin
        if ((position % (2 << size)) == 0) begin
          owed_running = owed[position_link[position]];
        end
        owed_before[size][position] = owed_running;
        if (first_slot[position]) begin
          if (rwd_format[position]) begin
            owed_running = owed_running << RWD_DATA_SLOTS;
          end
        end else begin
          owed_running                 = owed_running >> 1;
          owed_running[RWD_DATA_SLOTS] = owed_running[RWD_DATA_SLOTS] | (owed_before[size][position][0] & rwd_format[position]);
          owed_running[0]              = owed_running[0] | (owed_before[size][position][0] & ~rwd_format[position]);
        end
        owed_after[size][position] = owed_running;
      end
    end
  end

  always_comb begin
    case (cfg_width)
      WIDTH_X16: size_index = 2'd2;
      WIDTH_X8:  size_index = 2'd1;
      default:   size_index = 2'd0;
    endcase
    for (int position = 0; position < POSITIONS; position++) begin
      data_slot[position] = ~first_slot[position] & ~owed_before[size_index][position][0];
      owed_out[position]  = owed_after[size_index][position];
    end
  end

  // Classes. Slot formats REQ, RWD and RSP are one above their classes.
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      class_valid[position] = present[position] & (data_slot[position] | (format[position] != FMT_EMPTY));
      if (data_slot[position] || (format[position] == FMT_EMPTY)) begin
        class_code[position] = CLASS_RWD;
      end else begin
        class_code[position] = format[position] - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic [POSITIONS-1:0]              group_end;
  logic [POSITIONS-1:0][OWED_MAX:0]  group_owed;
  logic [3:0]                        owed_update;
  logic [3:0][OWED_MAX:0]            owed_value;
  logic [3:0][OWED_MAX:0]            owed_next;

  // Beat 1 ends at slot 14 in pair 6, so its last group takes the count
  // from there. Groups of flits without slots leave the count alone.
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      group_end[position]  = payload[position] & ((3'(position) & group_last) == group_last);
      group_owed[position] = owed_out[position];
      if ((position == POSITIONS - 1) && position_last[position]) begin
        group_owed[position] = owed_out[POSITIONS-2];
      end
    end
  end

  // A link has at most one group in a cycle
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      owed_update[link] = 1'b0;
      owed_value[link]  = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        if (group_end[position] && (position_link[position] == 2'(link))) begin
          owed_update[link] = 1'b1;
          owed_value[link]  = owed_value[link] | group_owed[position];
        end
      end
      if (slot_cancel && (checkpoint_link == 2'(link))) begin
        owed_next[link] = checkpoint;
      end else if (owed_update[link]) begin
        owed_next[link] = owed_value[link];
      end else begin
        owed_next[link] = owed[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed         <= {LINKS{(OWED_MAX+1)'(1)}};
      payload_flit <= '0;
      speculative  <= 1'b0;
    end else begin
      owed        <= owed_next;
      speculative <= bypass_first;
      if (header_group) begin
        payload_flit[position_link[0]] <= flit_payload;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_first) begin
      checkpoint      <= owed[beat_link];
      checkpoint_link <= beat_link;
    end
  end

  // Bypass and release never meet, because the window is empty for a bypass
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(bypass && (read_active != '0)));
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Data slots still owed ahead of a RWD header in slot 0, which the repack
  // crossbar writes behind them. The count at slot 0 is at most four,
  // because a flit ends owing at most the line of a header in slot 14.
  logic [2:0] owed_ahead;

  always_comb begin
    owed_ahead = '0;
    if (first_slot[0] && rwd_format[0]) begin
      for (int count = 1; count <= RWD_DATA_SLOTS; count++) begin
        if (owed_before[size_index][0][count]) begin
          owed_ahead = 3'(count);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && first_slot[0] && payload[0]) begin
      assert (owed_before[size_index][0][OWED_MAX:RWD_DATA_SLOTS+1] == '0);
    end
  end

  // RWD slots that the repack crossbar counts against the owed data, and
  // the slot-0 header that it places behind them. They are formed and
  // partly summed here, so that the crossbar's rank logic starts from
  // flops: sums over pairs, over the first three of each four positions and
  // over each four.
  logic [POSITIONS-1:0] rwd_counted;
  logic                 header_taken;
  logic [3:0][1:0]      pair_sum;
  logic [1:0][1:0]      three_sum;
  logic [1:0][2:0]      quad_sum;

  always_comb begin
    header_taken = class_valid[0] & (class_code[0] == CLASS_RWD) & (owed_ahead != '0);
    for (int position = 0; position < POSITIONS; position++) begin
      rwd_counted[position] = class_valid[position] & (class_code[position] == CLASS_RWD);
    end
    rwd_counted[0] = rwd_counted[0] & ~header_taken;

    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = 2'(rwd_counted[2*pair]) + 2'(rwd_counted[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      three_sum[quad] = pair_sum[2*quad] + 2'(rwd_counted[4*quad+2]);
      quad_sum[quad]  = 3'(pair_sum[2*quad]) + 3'(pair_sum[2*quad+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      first_owed  <= '0;
      first_taken <= 1'b0;
      slot_rwd    <= '0;
      rwd_pairs   <= '0;
      rwd_threes  <= '0;
      rwd_quads   <= '0;
    end else begin
      slot_valid  <= class_valid;
      first_owed  <= owed_ahead;
      first_taken <= header_taken;
      slot_rwd    <= rwd_counted;
      rwd_pairs   <= pair_sum;
      rwd_threes  <= three_sum;
      rwd_quads   <= quad_sum;
    end
  end

  // Slot data load only with a beat, so that stored traffic passing
  // through the input register does not toggle the pipeline behind it
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk_in    (clk),
    .enable    (position_active != '0),
    .test_mode (test_mode),
    .clk_out   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int position = 0; position < POSITIONS; position++) begin
      slot_link[2*position +: 2]  <= position_link[position];
      slot_class[2*position +: 2] <= class_code[position];
      if (first_slot[position]) begin
        slot_data[SLOT_W*position +: SLOT_W] <= {16'd0, position_data[position][SLOT_W-1:16]};
      end else begin
        slot_data[SLOT_W*position +: SLOT_W] <= position_data[position];
      end
    end
  end

endmodule
