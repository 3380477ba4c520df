// ============================================================================
// credit_write_bank.sv : credit-bank write scheduling and write counts
// ============================================================================

module credit_write_bank
  import kamenz_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    cfg_req_rows,
  input  logic [7:0]    cfg_rwd_rows,

  input  logic [23:0]   select,
  input  logic [2:0]    arrival,
  input  logic [3071:0] slot_history,
  output logic [23:0]   write_count_gray,

  input  logic          read_clk,
  input  logic          read_enable,
  input  logic [6:0]    read_row,
  output logic [127:0]  read_data
);

  localparam int POSITIONS = BEAT_W / SLOT_W;
  localparam int CLASSES   = 3;
  localparam int AGES      = 3;
  localparam int ROW_W     = (CREDIT_DEPTH > 64) ? 7 : 6;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  // A link hands its 8/L banks at most 8/L slots per cycle and each queue
  // deals its slots to them in turn, so a bank takes at most one slot of
  // each class per cycle and fewer than W + 3 slots in any W cycles.
  // Writing one slot per cycle, oldest first, leaves at most two waiting
  // (one at x4), so no slot is older than two cycles when it is written.
  // A waiting slot is kept as its position in the slot history.
  logic [CLASSES-1:0][POSITIONS-1:0]           waiting_position;
  logic [CLASSES-1:0]                          waiting_valid;
  logic [CLASSES-1:0]                          arrival_chosen;
  logic [CLASSES-1:0]                          younger_valid;
  logic [CLASSES-1:0]                          older_valid;
  logic [AGES-1:1][CLASSES-1:0]                pending_choice_next;
  logic [AGES-1:1][POSITIONS-1:0]              pending_select_next;
  logic [1:0]                                  pending_class_next;
  logic                                        pending_valid_next;
  logic [AGES-1:1][POSITIONS-1:0]              pending_select;
  logic [1:0]                                  pending_class;
  logic                                        pending_valid;
  logic                                        write_enable;
  logic [1:0]                                  write_class;
  logic [AGES-1:0][POSITIONS-1:0]              write_select;
  logic [SLOT_W-1:0]                           write_data;

  // New slots by class, when nothing waits
  always_comb begin
    arrival_chosen = '0;
    if (!pending_valid) begin
      if (arrival[0]) begin
        arrival_chosen[0] = 1'b1;
      end else if (arrival[1]) begin
        arrival_chosen[1] = 1'b1;
      end else if (arrival[2]) begin
        arrival_chosen[2] = 1'b1;
      end
    end
  end

  // The oldest slot waiting in the next cycle is chosen a cycle ahead, so
  // that only flops and the choice among new slots drive the macro inputs.
  // Slots that wait into the next cycle are one or two beats old then.
  always_comb begin
    younger_valid = arrival & ~arrival_chosen;
    older_valid   = waiting_valid;
    if (pending_valid && (pending_select[1] != '0)) begin
      older_valid[pending_class] = 1'b0;
    end

    pending_choice_next = '0;
    pending_valid_next  = 1'b0;
    pending_class_next  = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (older_valid[class_index] && !pending_valid_next) begin
        pending_choice_next[2][class_index] = 1'b1;
        pending_valid_next                  = 1'b1;
        pending_class_next                  = 2'(class_index);
      end
    end
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (younger_valid[class_index] && !pending_valid_next) begin
        pending_choice_next[1][class_index] = 1'b1;
        pending_valid_next                  = 1'b1;
        pending_class_next                  = 2'(class_index);
      end
    end

    pending_select_next = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      pending_select_next[1] = pending_select_next[1] | ({POSITIONS{pending_choice_next[1][class_index]}} & select[POSITIONS*class_index +: POSITIONS]);
      pending_select_next[2] = pending_select_next[2] | ({POSITIONS{pending_choice_next[2][class_index]}} & waiting_position[class_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid  <= '0;
      pending_select <= '0;
      pending_class  <= '0;
      pending_valid  <= 1'b0;
    end else begin
      waiting_valid  <= younger_valid;
      pending_select <= pending_select_next;
      pending_class  <= pending_class_next;
      pending_valid  <= pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    waiting_position <= select;
  end

  // Macro write
  always_comb begin
    write_enable    = pending_valid | (arrival != '0);
    write_class     = pending_class;
    write_select[1] = pending_select[1];
    write_select[2] = pending_select[2];
    write_select[0] = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      write_select[0] = write_select[0] | ({POSITIONS{arrival_chosen[class_index]}} & select[POSITIONS*class_index +: POSITIONS]);
      if (arrival_chosen[class_index]) begin
        write_class = 2'(class_index);
      end
    end
    write_data = '0;
    for (int age = 0; age < AGES; age++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        write_data = write_data | ({SLOT_W{write_select[age][position]}} & slot_history[BEAT_W*age + SLOT_W*position +: SLOT_W]);
      end
    end
  end

  // A slot left waiting at age two would be lost
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((older_valid & ~pending_choice_next[2]) == '0);
    end
  end

  // ==========================================================================
  // Queue rows and write counts
  // ==========================================================================

  logic [CLASSES-1:0][ROW_W-1:0]  queue_first;
  logic [CLASSES-1:0][ROW_W-1:0]  queue_last;
  logic [CLASSES-1:0][ROW_W-1:0]  row_pointer;
  logic [CLASSES-1:0][GRAY_W-1:0] gray_count;

  assign queue_first[0] = '0;
  assign queue_first[1] = ROW_W'(cfg_req_rows);
  assign queue_first[2] = ROW_W'(cfg_req_rows + cfg_rwd_rows);
  assign queue_last[0]  = ROW_W'(cfg_req_rows - 8'd1);
  assign queue_last[1]  = ROW_W'(cfg_req_rows + cfg_rwd_rows - 8'd1);
  assign queue_last[2]  = ROW_W'(CREDIT_DEPTH - 1);

  function automatic logic [GRAY_W-1:0] gray_increment(input logic [GRAY_W-1:0] gray);
    logic [GRAY_W-1:0] binary;
    binary[GRAY_W-1] = gray[GRAY_W-1];
    for (int index = GRAY_W - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    binary         = binary + 1'b1;
    gray_increment = binary ^ (binary >> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pointer <= queue_first;
      gray_count  <= '0;
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (write_enable && (write_class == 2'(class_index))) begin
          if (row_pointer[class_index] == queue_last[class_index]) begin
            row_pointer[class_index] <= queue_first[class_index];
          end else begin
            row_pointer[class_index] <= row_pointer[class_index] + 1'b1;
          end
          gray_count[class_index] <= gray_increment(gray_count[class_index]);
        end
      end
    end
  end

  assign write_count_gray = gray_count;

  // ==========================================================================
  // Bank macros
  // ==========================================================================

  credit_ram u_credit_ram (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_row    (row_pointer[write_class]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data)
  );

endmodule
