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

  // The bank takes at most one slot of each class per cycle and fewer than
  // W + 3 slots in any W cycles. Writing one per cycle, oldest first, leaves
  // at most two slots waiting, so no slot is older than two cycles when it
  // is written. Each waiting slot is kept as its position in the history.
  logic [AGES-1:0][CLASSES-1:0][POSITIONS-1:0] candidate;
  logic [AGES-1:1][CLASSES-1:0][POSITIONS-1:0] waiting;
  logic [AGES-1:1][CLASSES-1:0]                waiting_valid;
  logic [AGES-1:0][CLASSES-1:0]                candidate_valid;
  logic [AGES-1:0][CLASSES-1:0]                chosen;
  logic                                        found;
  logic                                        write_enable;
  logic [1:0]                                  write_class;
  logic [AGES-1:0][POSITIONS-1:0]              write_select;
  logic [SLOT_W-1:0]                           write_data;

  assign candidate[0]       = select;
  assign candidate[1]       = waiting[1];
  assign candidate[2]       = waiting[2];
  assign candidate_valid[0] = arrival;
  assign candidate_valid[1] = waiting_valid[1];
  assign candidate_valid[2] = waiting_valid[2];

  // Oldest first, then by class
  always_comb begin
    chosen      = '0;
    found       = 1'b0;
    write_class = '0;
    for (int age = AGES - 1; age >= 0; age--) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (candidate_valid[age][class_index] && !found) begin
          chosen[age][class_index] = 1'b1;
          found                    = 1'b1;
          write_class              = 2'(class_index);
        end
      end
    end
  end

  assign write_enable = found;

  always_comb begin
    write_data = '0;
    for (int age = 0; age < AGES; age++) begin
      write_select[age] = '0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        write_select[age] = write_select[age] | ({POSITIONS{chosen[age][class_index]}} & candidate[age][class_index]);
      end
      for (int position = 0; position < POSITIONS; position++) begin
        write_data = write_data | ({SLOT_W{write_select[age][position]}} & slot_history[BEAT_W*age + SLOT_W*position +: SLOT_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= '0;
    end else begin
      waiting_valid[1] <= candidate_valid[0] & ~chosen[0];
      waiting_valid[2] <= candidate_valid[1] & ~chosen[1];
    end
  end

  always_ff @(posedge clk) begin
    waiting[1] <= candidate[0];
    waiting[2] <= candidate[1];
  end

  // A slot left waiting at age two would be lost
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((candidate_valid[2] & ~chosen[2]) == '0);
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
