// ============================================================================
// credit_write_bank.sv : credit-bank write scheduling and write counts
// ============================================================================

module credit_write_bank
  import kamenz_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [7:0]    cfg_req_rows,
  input  logic [7:0]    cfg_rwd_rows,

  input  logic [23:0]   select,
  input  logic [2:0]    arrival,
  input  logic [1023:0] slot_beat,
  output logic [23:0]   write_count_gray,

  input  logic          read_clk,
  input  logic          read_enable,
  input  logic [6:0]    read_row,
  output logic [127:0]  read_data
);

  localparam int POSITIONS = BEAT_W / SLOT_W;
  localparam int CLASSES   = 3;
  localparam int ROW_W     = (CREDIT_DEPTH > 64) ? 7 : 6;

  function automatic logic [1:0] class_code(input logic [CLASSES-1:0] choice);
    class_code = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (choice[class_index]) begin
        class_code = 2'(class_index);
      end
    end
  endfunction

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  // A link hands its 8/L banks at most 8/L slots per cycle and each queue
  // deals its slots to them in turn, so a bank takes at most one slot of
  // each class per cycle and fewer than W + 3 slots in any W cycles.
  // Writing one slot per cycle, oldest first, leaves at most two waiting
  // (one at x4), so no slot is older than two cycles when it is written.
  //
  // A slot that is not written in the cycle it arrives is copied from the
  // beat into the bank's own slot registers: the pending slot, written in
  // the next cycle, and the spare slot, which becomes the pending slot in
  // the cycle after. Only the current beat then runs to every bank.
  logic [CLASSES-1:0]   arrival_chosen;
  logic [CLASSES-1:0]   younger_valid;
  logic [CLASSES-1:0]   pending_choice;
  logic [CLASSES-1:0]   spare_choice;
  logic [POSITIONS-1:0] write_pick;
  logic [POSITIONS-1:0] pending_pick;
  logic [POSITIONS-1:0] spare_pick;
  logic                 pending_valid_next;
  logic [1:0]           pending_class_next;
  logic [SLOT_W-1:0]    pending_data_next;
  logic                 spare_valid_next;
  logic [1:0]           spare_class_next;
  logic [SLOT_W-1:0]    spare_data_next;
  logic                 pending_valid;
  logic [1:0]           pending_class;
  logic [SLOT_W-1:0]    pending_data;
  logic                 spare_valid;
  logic [1:0]           spare_class;
  logic [SLOT_W-1:0]    spare_data;
  logic                 write_enable;
  logic [1:0]           write_class;
  logic [SLOT_W-1:0]    write_data;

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

  // The slot written in the next cycle is chosen a cycle ahead: the spare
  // slot if there is one, else the first new slot left over, REQ before RWD
  // before RSP. A new slot left over beside it becomes the spare slot.
  always_comb begin
    younger_valid  = arrival & ~arrival_chosen;
    pending_choice = '0;
    if (!spare_valid) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (younger_valid[class_index] && (pending_choice == '0)) begin
          pending_choice[class_index] = 1'b1;
        end
      end
    end
    spare_choice = younger_valid & ~pending_choice;

    pending_valid_next = spare_valid | (younger_valid != '0);
    pending_class_next = spare_valid ? spare_class : class_code(pending_choice);
    spare_valid_next   = spare_choice != '0;
    spare_class_next   = class_code(spare_choice);
  end

  // Beat positions of the slot written now, the next pending slot and the
  // next spare slot. Each class has at most one position in the bank's
  // selects, so each pick has at most one bit set.
  always_comb begin
    write_pick   = '0;
    pending_pick = '0;
    spare_pick   = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      write_pick   = write_pick | ({POSITIONS{arrival_chosen[class_index]}} & select[POSITIONS*class_index +: POSITIONS]);
      pending_pick = pending_pick | ({POSITIONS{pending_choice[class_index]}} & select[POSITIONS*class_index +: POSITIONS]);
      spare_pick   = spare_pick | ({POSITIONS{spare_choice[class_index]}} & select[POSITIONS*class_index +: POSITIONS]);
    end

    write_data        = pending_valid ? pending_data : '0;
    pending_data_next = spare_valid ? spare_data : '0;
    spare_data_next   = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      write_data        = write_data | ({SLOT_W{write_pick[position]}} & slot_beat[SLOT_W*position +: SLOT_W]);
      pending_data_next = pending_data_next | ({SLOT_W{pending_pick[position]}} & slot_beat[SLOT_W*position +: SLOT_W]);
      spare_data_next   = spare_data_next | ({SLOT_W{spare_pick[position]}} & slot_beat[SLOT_W*position +: SLOT_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_class <= '0;
      spare_valid   <= 1'b0;
      spare_class   <= '0;
    end else begin
      pending_valid <= pending_valid_next;
      pending_class <= pending_class_next;
      spare_valid   <= spare_valid_next;
      spare_class   <= spare_class_next;
    end
  end

  // Slot registers load only when they take a slot
  logic pending_clk;
  logic spare_clk;

  clock_gate u_pending_gate (
    .clk_in    (clk),
    .enable    (pending_valid_next),
    .test_mode (test_mode),
    .clk_out   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= pending_data_next;
  end

  clock_gate u_spare_gate (
    .clk_in    (clk),
    .enable    (spare_valid_next),
    .test_mode (test_mode),
    .clk_out   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= spare_data_next;
  end

  // Macro write
  always_comb begin
    write_enable = pending_valid | (arrival != '0);
    write_class  = pending_class;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (arrival_chosen[class_index]) begin
        write_class = 2'(class_index);
      end
    end
  end

  // A second slot left over would be lost
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((spare_choice & (spare_choice - 1'b1)) == '0);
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
