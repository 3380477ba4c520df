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

  // ==========================================================================
  // Bank of each slot
  // ==========================================================================

  // Slot k of a queue goes to the link's bank k mod (8/L). next_bank holds
  // k mod (8/L) of the next slot of every queue.
  logic [3:0][CLASSES-1:0][2:0] next_bank;

  logic [POSITIONS-1:0]                                accept;
  logic [POSITIONS-1:0][1:0]                           position_link;
  logic [POSITIONS-1:0][1:0]                           position_class;
  logic [POSITIONS-1:0][2:0]                           rank;
  logic [POSITIONS-1:0][2:0]                           local_bank;
  logic [POSITIONS-1:0][2:0]                           bank;
  logic [CREDIT_BANKS-1:0][CLASSES-1:0][POSITIONS-1:0] select_next;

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

  logic [POSITIONS-1:0][POSITIONS-1:0] same_queue;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      accept[position]         = slot_valid[position] & ~slot_cancel;
      position_link[position]  = slot_link[2*position +: 2];
      position_class[position] = slot_class[2*position +: 2];
    end

    select_next = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      for (int earlier = 0; earlier < POSITIONS; earlier++) begin
        same_queue[position][earlier] = (earlier < position) && accept[earlier] && (position_link[earlier] == position_link[position]) && (position_class[earlier] == position_class[position]);
      end
      rank[position]       = 3'(count_ones(same_queue[position]));
      local_bank[position] = (next_bank[position_link[position]][position_class[position]] + rank[position]) & bank_last;
      case (cfg_width)
        WIDTH_X16: bank[position] = local_bank[position];
        WIDTH_X8:  bank[position] = {position_link[position][0], local_bank[position][1:0]};
        default:   bank[position] = {position_link[position], local_bank[position][0]};
      endcase
      select_next[bank[position]][position_class[position]][position] = accept[position];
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
          queue_member[link][class_index][position] = accept[position] && (position_link[position] == 2'(link)) && (position_class[position] == 2'(class_index));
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

  always_ff @(posedge clk) begin
    age0_data <= slot_data;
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
