// ============================================================================
// repack_crossbar.sv : credit-bank assignment and held slots
// ============================================================================

module repack_crossbar
  import kamenz_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [1:0]    cfg_width,

  input  logic [7:0]    slot_valid,
  input  logic [15:0]   slot_link,
  input  logic [15:0]   slot_class,
  input  logic [1023:0] slot_data,
  input  logic          slot_cancel,
  input  logic [2:0]    first_owed,
  input  logic          first_taken,
  input  logic [7:0]    slot_rwd,
  input  logic [7:0]    rwd_pairs,
  input  logic [3:0]    rwd_threes,
  input  logic [5:0]    rwd_quads,

  output logic [191:0]  bank_select,
  output logic [23:0]   bank_arrival,
  output logic [1023:0] slot_beat
);

  localparam int POSITIONS = BEAT_W / SLOT_W;
  localparam int CLASSES   = 3;

  // Banks per link less one
  logic [2:0] bank_last;

  always_comb begin
    case (cfg_width)
      WIDTH_X16: bank_last = 3'd7;
      WIDTH_X8:  bank_last = 3'd3;
      default:   bank_last = 3'd1;
    endcase
  end

  // Population count as a balanced tree
  function automatic logic [3:0] count_ones(input logic [POSITIONS-1:0] bits);
    logic [3:0][1:0] pair_sum;
    logic [1:0][2:0] quad_sum;
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = 2'(bits[2*pair]) + 2'(bits[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] = 3'(pair_sum[2*quad]) + 3'(pair_sum[2*quad+1]);
    end
    count_ones = 4'(quad_sum[0]) + 4'(quad_sum[1]);
  endfunction


  // ==========================================================================
  // Order of request-with-data headers
  // ==========================================================================

  // A RWD header in slot 0 goes into its queue behind the data slots that an
  // earlier header still owes (first_owed), so that every RWD message leaves
  // as a header followed by its own four data slots. When the owed slots
  // reach past the link's group of positions, the header is held and placed
  // at the last position of a later group, and the slot found there is held
  // for the link's next group in turn. The last group of a flit has its last
  // position free (beat 1, position 7), so nothing is held past a flit.
  //
  // A link reads its groups in consecutive cycles, so a held slot goes to the
  // register of the group that the link reads next. Register j serves
  // positions 2j and 2j+1 at x4, and positions 2j to 2j+3 at x8 (j = 0, 2).
  // At x16 slot 0 and the owed slots share beat 0 and nothing is held.
  localparam int HOLDS = 4;

  logic [HOLDS-1:0]                held_valid;
  logic [HOLDS-1:0][1:0]           held_class;
  logic [HOLDS-1:0][2:0]           held_wait;
  logic [HOLDS-1:0][SLOT_W-1:0]    held_data;

  logic [POSITIONS-1:0]            accept;
  logic [POSITIONS-1:0][1:0]       position_link;
  logic [POSITIONS-1:0][1:0]       position_class;
  logic [POSITIONS-1:0][1:0]       position_hold;
  logic [POSITIONS-1:0]            group_end;
  logic [HOLDS-1:0][POSITIONS-1:0] member;
  logic [POSITIONS-1:0]            taken;
  logic [POSITIONS-1:0]            original;

  // Hold register and last position of each position's group
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      case (cfg_width)
        WIDTH_X16: begin
          position_hold[position] = 2'd0;
          group_end[position]     = 1'b0;
        end
        WIDTH_X8: begin
          position_hold[position] = 2'((position / 4) * 2);
          group_end[position]     = (position % 4) == 3;
        end
        default: begin
          position_hold[position] = 2'(position / 2);
          group_end[position]     = (position % 2) == 1;
        end
      endcase
      for (int hold = 0; hold < HOLDS; hold++) begin
        member[hold][position] = position_hold[position] == 2'(hold);
      end
    end
  end

  // Slots in their own place
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      accept[position]         = slot_valid[position] & ~slot_cancel;
      position_link[position]  = slot_link[2*position +: 2];
      position_class[position] = slot_class[2*position +: 2];
      taken[position]          = (position == 0) && first_taken && !slot_cancel;
      original[position]       = accept[position] & ~taken[position];
    end
  end

  logic [HOLDS-1:0]          move_taken;
  logic [HOLDS-1:0]          move_valid;
  logic [HOLDS-1:0][1:0]     move_class;
  logic [HOLDS-1:0][2:0]     move_wait;
  logic [HOLDS-1:0][3:0]     group_rwd;
  logic [HOLDS-1:0][3:0]     front_rwd;
  logic [HOLDS-1:0]          in_place;
  logic [HOLDS-1:0]          at_end;
  logic [HOLDS-1:0]          settle;
  logic [HOLDS-1:0]          keep;
  logic [HOLDS-1:0][2:0]     keep_wait;
  logic [POSITIONS-1:0]      position_settle;
  logic [POSITIONS-1:0][1:0] position_move_class;
  logic [POSITIONS-1:0][2:0] position_wait;
  logic [POSITIONS-1:0]      moved;
  logic [POSITIONS-1:0]      deferred;
  logic [POSITIONS-1:0]      stay;
  logic [POSITIONS-1:0]      deliver;
  logic [POSITIONS-1:0]      substitute;
  logic [POSITIONS-1:0][1:0] queue_class;

  // RWD slots of each group, and of each group ahead of its last position,
  // from the classifier's partial sums. A group is all eight positions at
  // x16, four at x8 (registers 0 and 2) and two at x4.
  logic [HOLDS-1:0][3:0] group_sum;
  logic [HOLDS-1:0][3:0] front_sum;

  always_comb begin
    group_sum = '0;
    front_sum = '0;
    case (cfg_width)
      WIDTH_X16: begin
        group_sum[0] = 4'(rwd_quads[2:0]) + 4'(rwd_quads[5:3]);
        front_sum[0] = group_sum[0];
      end
      WIDTH_X8: begin
        group_sum[0] = 4'(rwd_quads[2:0]);
        front_sum[0] = 4'(rwd_threes[1:0]);
        group_sum[2] = 4'(rwd_quads[5:3]);
        front_sum[2] = 4'(rwd_threes[3:2]);
      end
      default: begin
        for (int hold = 0; hold < HOLDS; hold++) begin
          group_sum[hold] = 4'(rwd_pairs[2*hold +: 2]);
          front_sum[hold] = 4'(slot_rwd[2*hold]);
        end
      end
    endcase
  end

  // The slot-0 header keeps its own position when its group holds all the
  // owed slots. A held slot is placed at the group's last position once the
  // slots ahead of it there hold the rest of the owed slots, else it moves on
  // with the link. The counts are cleared after the sum, not per slot, so
  // that a cancelled beat stays off the count's path.
  always_comb begin
    for (int hold = 0; hold < HOLDS; hold++) begin
      move_taken[hold] = (hold == 0) && taken[0];
      move_valid[hold] = held_valid[hold] | move_taken[hold];
      move_class[hold] = move_taken[hold] ? CLASS_RWD : held_class[hold];
      move_wait[hold]  = move_taken[hold] ? first_owed : held_wait[hold];
      group_rwd[hold]  = group_sum[hold] & {4{~slot_cancel}};
      front_rwd[hold]  = front_sum[hold] & {4{~slot_cancel}};
      in_place[hold]   = move_taken[hold] && (4'(move_wait[hold]) <= group_rwd[hold]);
      at_end[hold]     = held_valid[hold] && (4'(move_wait[hold]) <= front_rwd[hold]);
      settle[hold]     = in_place[hold] | at_end[hold];
      keep[hold]       = move_valid[hold] & ~settle[hold];
      keep_wait[hold]  = move_wait[hold] - group_rwd[hold][2:0];
    end

    for (int position = 0; position < POSITIONS; position++) begin
      position_settle[position]     = settle[position_hold[position]];
      position_move_class[position] = move_class[position_hold[position]];
      position_wait[position]       = move_wait[position_hold[position]];
      substitute[position]          = at_end[position_hold[position]] & group_end[position];
      moved[position]               = substitute[position] | (taken[position] & in_place[0]);
      deferred[position]            = substitute[position] & original[position];
      stay[position]                = original[position] & ~deferred[position];
      deliver[position]             = stay[position] | moved[position];
      if (substitute[position]) begin
        queue_class[position] = position_move_class[position];
      end else begin
        queue_class[position] = position_class[position];
      end
    end
  end

  // ==========================================================================
  // Bank of each slot
  // ==========================================================================

  // Slot k of a queue goes to the link's bank k mod (8/L). next_bank holds
  // k mod (8/L) of the next slot of every queue. A placed slot takes the rank
  // after the owed slots of its group, and each slot of its queue behind it
  // one rank later.
  logic [3:0][CLASSES-1:0][2:0] next_bank;

  logic [POSITIONS-1:0][POSITIONS-1:0]                 same_queue;
  logic [POSITIONS-1:0][2:0]                           fixed_rank;
  logic [POSITIONS-1:0]                                behind;
  logic [POSITIONS-1:0][2:0]                           rank;
  logic [POSITIONS-1:0][2:0]                           local_bank;
  logic [POSITIONS-1:0][2:0]                           bank;
  logic [CREDIT_BANKS-1:0][CLASSES-1:0][POSITIONS-1:0] select_next;

  always_comb begin
    select_next = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      for (int earlier = 0; earlier < POSITIONS; earlier++) begin
        same_queue[position][earlier] = (earlier < position) && stay[earlier] && (position_link[earlier] == position_link[position]) && (queue_class[earlier] == queue_class[position]);
      end
      fixed_rank[position] = 3'(count_ones(same_queue[position]));
      behind[position]     = stay[position] && position_settle[position] && (queue_class[position] == position_move_class[position]) && (position_wait[position] <= fixed_rank[position]);
      if (moved[position]) begin
        rank[position] = position_wait[position];
      end else begin
        rank[position] = fixed_rank[position] + 3'(behind[position]);
      end
      local_bank[position] = (next_bank[position_link[position]][queue_class[position]] + rank[position]) & bank_last;
      case (cfg_width)
        WIDTH_X16: bank[position] = local_bank[position];
        WIDTH_X8:  bank[position] = {position_link[position][0], local_bank[position][1:0]};
        default:   bank[position] = {position_link[position], local_bank[position][0]};
      endcase
      select_next[bank[position]][queue_class[position]][position] = deliver[position];
    end
  end

  // ==========================================================================
  // Queue bank counters
  // ==========================================================================

  logic [3:0][CLASSES-1:0][POSITIONS-1:0] queue_member;
  logic [3:0][CLASSES-1:0][2:0]           next_bank_update;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          queue_member[link][class_index][position] = deliver[position] && (position_link[position] == 2'(link)) && (queue_class[position] == 2'(class_index));
        end
        next_bank_update[link][class_index] = (next_bank[link][class_index] + 3'(count_ones(queue_member[link][class_index]))) & bank_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= '0;
    end else begin
      next_bank <= next_bank_update;
    end
  end

  // ==========================================================================
  // Held slots
  // ==========================================================================

  // Register loads, by the order in which a link reads its groups. Only a
  // slot-0 header waits more than one group, in register 1 at x4 (owed count
  // 3 or 4), so only that register passes its slot on.
  logic [HOLDS-1:0]              held_valid_next;
  logic [HOLDS-1:0][1:0]         held_class_next;
  logic [HOLDS-1:0][2:0]         held_wait_next;
  logic [HOLDS-1:0][SLOT_W-1:0]  held_data_next;

  always_comb begin
    held_valid_next = '0;
    held_class_next = '0;
    held_wait_next  = '0;
    held_data_next  = '0;

    case (cfg_width)
      WIDTH_X8: begin
        held_valid_next[2] = keep[0];
        held_class_next[2] = CLASS_RWD;
        held_wait_next[2]  = keep_wait[0];
        held_data_next[2]  = slot_data[0 +: SLOT_W];
        if (deferred[3]) begin
          held_valid_next[2] = 1'b1;
          held_class_next[2] = position_class[3];
          held_wait_next[2]  = '0;
          held_data_next[2]  = slot_data[SLOT_W*3 +: SLOT_W];
        end

        held_valid_next[0] = deferred[7];
        held_class_next[0] = position_class[7];
        held_data_next[0]  = slot_data[SLOT_W*7 +: SLOT_W];
      end

      WIDTH_X4: begin
        held_valid_next[1] = keep[0];
        held_class_next[1] = CLASS_RWD;
        held_wait_next[1]  = keep_wait[0];
        held_data_next[1]  = slot_data[0 +: SLOT_W];
        if (deferred[1]) begin
          held_valid_next[1] = 1'b1;
          held_class_next[1] = position_class[1];
          held_wait_next[1]  = '0;
          held_data_next[1]  = slot_data[SLOT_W*1 +: SLOT_W];
        end

        held_valid_next[2] = keep[1];
        held_class_next[2] = CLASS_RWD;
        held_wait_next[2]  = keep_wait[1];
        held_data_next[2]  = held_data[1];
        if (deferred[3]) begin
          held_valid_next[2] = 1'b1;
          held_class_next[2] = position_class[3];
          held_wait_next[2]  = '0;
          held_data_next[2]  = slot_data[SLOT_W*3 +: SLOT_W];
        end

        held_valid_next[3] = deferred[5];
        held_class_next[3] = position_class[5];
        held_data_next[3]  = slot_data[SLOT_W*5 +: SLOT_W];

        held_valid_next[0] = deferred[7];
        held_class_next[0] = position_class[7];
        held_data_next[0]  = slot_data[SLOT_W*7 +: SLOT_W];
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_class <= '0;
      held_wait  <= '0;
    end else begin
      held_valid <= held_valid_next;
      held_class <= held_class_next;
      held_wait  <= held_wait_next;
    end
  end

  for (genvar hold = 0; hold < HOLDS; hold++) begin : g_held
    logic              held_clk;
    logic [SLOT_W-1:0] data;

    clock_gate u_held_gate (
      .clk_in    (clk),
      .enable    (held_valid_next[hold]),
      .test_mode (test_mode),
      .clk_out   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      data <= held_data_next[hold];
    end

    assign held_data[hold] = data;
  end

  // A held slot is placed in the link's next group, or for a waiting header
  // the one after, so no register is left holding when its group passes.
  // Slot 0's header finds no held slot in its group, and x16 holds nothing.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_valid[0] && taken[0]));
      assert ((held_valid & keep) == '0 || (cfg_width == WIDTH_X4 && (held_valid & keep) == 4'b0010));
      assert (!(cfg_width == WIDTH_X16 && (keep != '0 || held_valid != '0)));
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The beat is registered with its bank selects. A bank copies a slot that
  // has to wait into its own slot registers, so no older beat is kept here.
  logic [1023:0] beat_data;

  // The banks take one flag per class with the selects, which keeps the
  // position OR off their write-data path.
  logic [CREDIT_BANKS-1:0][CLASSES-1:0] arrival_next;

  always_comb begin
    for (int bank_index = 0; bank_index < CREDIT_BANKS; bank_index++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        arrival_next[bank_index][class_index] = select_next[bank_index][class_index] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select  <= '0;
      bank_arrival <= '0;
    end else begin
      bank_select  <= select_next;
      bank_arrival <= arrival_next;
    end
  end

  // Placed slots, from their group's register
  logic [POSITIONS-1:0][SLOT_W-1:0] held_for_position;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      held_for_position[position] = held_data[position_hold[position]];
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < POSITIONS; position++) begin
      if (substitute[position]) begin
        beat_data[SLOT_W*position +: SLOT_W] <= held_for_position[position];
      end else begin
        beat_data[SLOT_W*position +: SLOT_W] <= slot_data[SLOT_W*position +: SLOT_W];
      end
    end
  end

  assign slot_beat = beat_data;

endmodule
