// ============================================================================
// repack_crossbar.sv : credit-bank assignment and slot history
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

  output logic [191:0]  bank_select,
  output logic [23:0]   bank_arrival,
  output logic [3071:0] slot_history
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
  // Order of request-with-data slots
  // ==========================================================================

  // A RWD header in slot 0 goes into its queue behind the data slots that an
  // earlier header still owes (first_owed), so that every RWD message leaves
  // as a header followed by its own four data slots. When the owed slots
  // reach past the link's group of positions, the header is held and placed
  // in a later group. A held slot that finds its group full takes the place
  // of the group's last RWD slot, which is held in turn. The last group of a
  // flit always has a free position (beat 1, position 7), so nothing is held
  // past the end of a flit.
  //
  // A link reads its groups in consecutive cycles, so a held slot goes to the
  // register of the group that the link reads next. Register j serves
  // positions 2j and 2j+1 at x4, and positions 2j to 2j+3 at x8 (j = 0, 2).
  // At x16 slot 0 and the owed slots share beat 0 and nothing is held.
  localparam int HOLDS = 4;

  logic [HOLDS-1:0]                held_valid;
  logic [HOLDS-1:0][2:0]           held_wait;
  logic [HOLDS-1:0][SLOT_W-1:0]    held_data;

  logic [POSITIONS-1:0]            accept;
  logic [POSITIONS-1:0][1:0]       position_link;
  logic [POSITIONS-1:0][1:0]       position_class;
  logic [POSITIONS-1:0][1:0]       position_hold;
  logic [HOLDS-1:0][POSITIONS-1:0] member;
  logic [POSITIONS-1:0]            taken;
  logic [POSITIONS-1:0]            original;
  logic [POSITIONS-1:0]            data_class;
  logic [POSITIONS-1:0]            free;

  // Hold register of each position's group
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      case (cfg_width)
        WIDTH_X16: position_hold[position] = 2'd0;
        WIDTH_X8:  position_hold[position] = 2'((position / 4) * 2);
        default:   position_hold[position] = 2'(position / 2);
      endcase
      for (int hold = 0; hold < HOLDS; hold++) begin
        member[hold][position] = position_hold[position] == 2'(hold);
      end
    end
  end

  // Slots in their own place, and free positions
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      accept[position]         = slot_valid[position] & ~slot_cancel;
      position_link[position]  = slot_link[2*position +: 2];
      position_class[position] = slot_class[2*position +: 2];
      taken[position]          = (position == 0) && accept[position] && (position_class[position] == CLASS_RWD) && (first_owed != '0);
      original[position]       = accept[position] & ~taken[position];
      data_class[position]     = original[position] & (position_class[position] == CLASS_RWD);
      free[position]           = ~original[position];
    end
  end

  logic [HOLDS-1:0]          move_taken;
  logic [HOLDS-1:0]          move_valid;
  logic [HOLDS-1:0][2:0]     move_wait;
  logic [HOLDS-1:0][3:0]     group_rwd;
  logic [HOLDS-1:0]          group_free;
  logic [HOLDS-1:0]          place;
  logic [HOLDS-1:0]          swap;
  logic [HOLDS-1:0]          settle;
  logic [HOLDS-1:0]          keep;
  logic [HOLDS-1:0][2:0]     keep_wait;
  logic [POSITIONS-1:0]      first_free;
  logic [POSITIONS-1:0]      last_rwd;
  logic [POSITIONS-1:0]      position_settle;
  logic [POSITIONS-1:0][2:0] position_wait;
  logic [POSITIONS-1:0]      moved;
  logic [POSITIONS-1:0]      deferred;
  logic [POSITIONS-1:0]      stay;
  logic [POSITIONS-1:0]      deliver;
  logic [POSITIONS-1:0]      substitute;
  logic [POSITIONS-1:0][1:0] queue_class;

  // The held or slot-0 header is placed once its group holds the owed slots
  // still ahead of it, at the group's first free position or else in place
  // of the group's last RWD slot. Otherwise it moves on with the link.
  always_comb begin
    for (int hold = 0; hold < HOLDS; hold++) begin
      move_taken[hold] = (hold == 0) && taken[0];
      move_valid[hold] = held_valid[hold] | move_taken[hold];
      move_wait[hold]  = move_taken[hold] ? first_owed : held_wait[hold];
      group_rwd[hold]  = count_ones(data_class & member[hold]);
      group_free[hold] = (free & member[hold]) != '0;
      place[hold]      = move_valid[hold] && (4'(move_wait[hold]) <= group_rwd[hold]);
      swap[hold]       = place[hold] && !group_free[hold] && (4'(move_wait[hold]) < group_rwd[hold]);
      settle[hold]     = place[hold] && (group_free[hold] || swap[hold]);
      keep[hold]       = move_valid[hold] & ~settle[hold];
      if (place[hold]) begin
        keep_wait[hold] = '0;
      end else begin
        keep_wait[hold] = move_wait[hold] - group_rwd[hold][2:0];
      end
    end

    for (int position = 0; position < POSITIONS; position++) begin
      first_free[position] = free[position];
      last_rwd[position]   = data_class[position];
      for (int other = 0; other < POSITIONS; other++) begin
        if ((other < position) && (position_hold[other] == position_hold[position]) && free[other]) begin
          first_free[position] = 1'b0;
        end
        if ((other > position) && (position_hold[other] == position_hold[position]) && data_class[other]) begin
          last_rwd[position] = 1'b0;
        end
      end
      position_settle[position] = settle[position_hold[position]];
      position_wait[position]   = move_wait[position_hold[position]];
      if (group_free[position_hold[position]]) begin
        moved[position] = position_settle[position] & first_free[position];
      end else begin
        moved[position] = position_settle[position] & last_rwd[position];
      end
      deferred[position]   = swap[position_hold[position]] & last_rwd[position];
      stay[position]       = original[position] & ~deferred[position];
      deliver[position]    = stay[position] | moved[position];
      substitute[position] = moved[position] & held_valid[position_hold[position]];
      if (moved[position]) begin
        queue_class[position] = CLASS_RWD;
      end else begin
        queue_class[position] = position_class[position];
      end
    end
  end

  // ==========================================================================
  // Bank of each slot
  // ==========================================================================

  // Slot k of a queue goes to the link's bank k mod (8/L). next_bank holds
  // k mod (8/L) of the next slot of every queue. A placed header takes the
  // rank after the owed slots, and each RWD slot behind it one rank later.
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
      behind[position]     = stay[position] && (queue_class[position] == CLASS_RWD) && position_settle[position] && (position_wait[position] <= fixed_rank[position]);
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

  // Group whose held slot each register takes, by the order in which a link
  // reads its groups. Registers 1 and 3 are unused at x8, and all at x16.
  logic [HOLDS-1:0]      producer_valid;
  logic [HOLDS-1:0][1:0] producer;

  always_comb begin
    for (int hold = 0; hold < HOLDS; hold++) begin
      case (cfg_width)
        WIDTH_X16: begin
          producer_valid[hold] = 1'b0;
          producer[hold]       = 2'(hold);
        end
        WIDTH_X8: begin
          producer_valid[hold] = (hold % 2) == 0;
          producer[hold]       = 2'(hold + 2);
        end
        default: begin
          producer_valid[hold] = 1'b1;
          producer[hold]       = 2'(hold + 3);
        end
      endcase
    end
  end

  // A register loads from its producer's deferred slot, from slot 0 of
  // group 0 while that header waits, or from the producer's own register.
  // Only the positions that some width can route to it are wired.
  logic [HOLDS-1:0]              load;
  logic [HOLDS-1:0]              held_valid_next;
  logic [HOLDS-1:0][2:0]         held_wait_next;
  logic [HOLDS-1:0][SLOT_W-1:0]  held_data_next;
  logic [POSITIONS-1:0]          carry;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      carry[position] = deferred[position] | (taken[position] & keep[0]);
    end

    for (int hold = 0; hold < HOLDS; hold++) begin
      held_valid_next[hold] = producer_valid[hold] & (keep[producer[hold]] | swap[producer[hold]]);
      if (swap[producer[hold]]) begin
        held_wait_next[hold] = '0;
      end else begin
        held_wait_next[hold] = keep_wait[producer[hold]];
      end
      load[hold] = held_valid_next[hold];

      held_data_next[hold] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        if ((position / 2 == (hold + 3) % 4) || (hold % 2 == 0 && position / 4 == ((hold + 2) % 4) / 2)) begin
          if (carry[position] && position_hold[position] == producer[hold]) begin
            held_data_next[hold] = held_data_next[hold] | slot_data[SLOT_W*position +: SLOT_W];
          end
        end
      end
      for (int source = 0; source < HOLDS; source++) begin
        if ((source == (hold + 3) % 4) || (hold % 2 == 0 && source == (hold + 2) % 4)) begin
          if (held_valid[source] && keep[source] && producer[hold] == 2'(source)) begin
            held_data_next[hold] = held_data_next[hold] | held_data[source];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_wait  <= '0;
    end else begin
      held_valid <= held_valid_next;
      held_wait  <= held_wait_next;
    end
  end

  for (genvar hold = 0; hold < HOLDS; hold++) begin : g_held
    logic              held_clk;
    logic [SLOT_W-1:0] data;

    clock_gate u_held_gate (
      .clk_in    (clk),
      .enable    (load[hold]),
      .test_mode (test_mode),
      .clk_out   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      data <= held_data_next[hold];
    end

    assign held_data[hold] = data;
  end

  // A held slot is placed in the link's next group or later, and the last
  // group of a flit always places it, so a register's slot is never left
  // behind. Slot 0's header finds no held slot in its group.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_valid[0] && taken[0]));
      assert (!(cfg_width == WIDTH_X16 && (keep != '0 || swap != '0)));
      assert (!(cfg_width == WIDTH_X8 && (held_valid[1] || held_valid[3])));
    end
  end

  // ==========================================================================
  // Output register and slot history
  // ==========================================================================

  // A slot waits at most two cycles for its bank, so the banks select their
  // write data from this beat and the two before it.
  logic          history_valid;
  logic          age1_clk;
  logic          age2_clk;
  logic [1023:0] age0_data;
  logic [1023:0] age1_data;
  logic [1023:0] age2_data;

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
      bank_select   <= '0;
      bank_arrival  <= '0;
      history_valid <= 1'b0;
    end else begin
      bank_select   <= select_next;
      bank_arrival  <= arrival_next;
      history_valid <= bank_arrival != '0;
    end
  end

  // A placed slot takes its data from the register of its group
  logic [POSITIONS-1:0][SLOT_W-1:0] held_for_position;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      held_for_position[position] = held_data[position_hold[position]];
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < POSITIONS; position++) begin
      if (substitute[position]) begin
        age0_data[SLOT_W*position +: SLOT_W] <= held_for_position[position];
      end else begin
        age0_data[SLOT_W*position +: SLOT_W] <= slot_data[SLOT_W*position +: SLOT_W];
      end
    end
  end

  clock_gate u_age1_gate (
    .clk_in    (clk),
    .enable    (bank_arrival != '0),
    .test_mode (test_mode),
    .clk_out   (age1_clk)
  );

  always_ff @(posedge age1_clk) begin
    age1_data <= age0_data;
  end

  clock_gate u_age2_gate (
    .clk_in    (clk),
    .enable    (history_valid),
    .test_mode (test_mode),
    .clk_out   (age2_clk)
  );

  always_ff @(posedge age2_clk) begin
    age2_data <= age1_data;
  end

  assign slot_history = {age2_data, age1_data, age0_data};

endmodule
