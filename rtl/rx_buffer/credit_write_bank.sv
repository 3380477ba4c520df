// ============================================================================
// credit_write_bank.sv : credit-bank write buffer and write counts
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
  input  logic [1023:0] slot_data,
  output logic [23:0]   write_count_gray,

  input  logic          read_clk,
  input  logic          read_enable,
  input  logic [6:0]    read_row,
  output logic [127:0]  read_data
);

  localparam int POSITIONS = BEAT_W / SLOT_W;
  localparam int CLASSES   = 3;
  localparam int ROW_W     = (CREDIT_DEPTH > 64) ? 7 : 6;

  // ==========================================================================
  // Crossbar output, one slot per class
  // ==========================================================================

  logic [CLASSES-1:0]             arrival;
  logic [CLASSES-1:0][SLOT_W-1:0] arrival_data;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      arrival[class_index]      = select[POSITIONS*class_index +: POSITIONS] != '0;
      arrival_data[class_index] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        arrival_data[class_index] = arrival_data[class_index] | ({SLOT_W{select[POSITIONS*class_index + position]}} & slot_data[SLOT_W*position +: SLOT_W]);
      end
    end
  end

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] occupancy;
  logic [1:0] arrival_count;
  logic       drain;

  logic [CLASSES-1:0][1:0]                          arrival_entry;
  logic [WRITE_BUFFER_DEPTH-1:0]                    entry_write;
  logic [WRITE_BUFFER_DEPTH-1:0][CLASSES-1:0]       entry_source;
  logic [WRITE_BUFFER_DEPTH-1:0]                    entry_clk;
  logic [WRITE_BUFFER_DEPTH-1:0][SLOT_W-1:0]        entry_data;
  logic [WRITE_BUFFER_DEPTH-1:0][1:0]               entry_class;

  // Arrivals of one cycle fill consecutive entries in class order
  assign arrival_entry[0] = write_pointer;
  assign arrival_entry[1] = write_pointer + 2'(arrival[0]);
  assign arrival_entry[2] = write_pointer + 2'(arrival[0]) + 2'(arrival[1]);
  assign arrival_count    = 2'(arrival[0]) + 2'(arrival[1]) + 2'(arrival[2]);
  assign drain            = occupancy != 3'd0;

  always_comb begin
    for (int entry = 0; entry < WRITE_BUFFER_DEPTH; entry++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        entry_source[entry][class_index] = arrival[class_index] & (arrival_entry[class_index] == 2'(entry));
      end
      entry_write[entry] = entry_source[entry] != '0;
    end
  end

  for (genvar entry = 0; entry < WRITE_BUFFER_DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk_in    (clk),
      .enable    (entry_write[entry]),
      .test_mode (test_mode),
      .clk_out   (entry_clk[entry])
    );

    logic [SLOT_W-1:0] data;
    logic [1:0]        class_code;

    always_ff @(posedge entry_clk[entry]) begin
      data       <= ({SLOT_W{entry_source[entry][0]}} & arrival_data[0])
                  | ({SLOT_W{entry_source[entry][1]}} & arrival_data[1])
                  | ({SLOT_W{entry_source[entry][2]}} & arrival_data[2]);
      class_code <= {entry_source[entry][2], entry_source[entry][1]};
    end

    assign entry_data[entry]  = data;
    assign entry_class[entry] = class_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + arrival_count;
      read_pointer  <= read_pointer + 2'(drain);
      occupancy     <= occupancy + 3'(arrival_count) - 3'(drain);
    end
  end

  // A bank takes fewer than W + 3 slots in any W cycles and writes one per
  // cycle, so at most three entries are ever held.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy + 3'(arrival_count) - 3'(drain) <= 3'(WRITE_BUFFER_DEPTH));
    end
  end

  // ==========================================================================
  // Queue rows and write counts
  // ==========================================================================

  logic [CLASSES-1:0][ROW_W-1:0]  queue_first;
  logic [CLASSES-1:0][ROW_W-1:0]  queue_last;
  logic [CLASSES-1:0][ROW_W-1:0]  row_pointer;
  logic [CLASSES-1:0][GRAY_W-1:0] gray_count;
  logic [1:0]                     drain_class;

  assign queue_first[0] = '0;
  assign queue_first[1] = ROW_W'(cfg_req_rows);
  assign queue_first[2] = ROW_W'(cfg_req_rows + cfg_rwd_rows);
  assign queue_last[0]  = ROW_W'(cfg_req_rows - 8'd1);
  assign queue_last[1]  = ROW_W'(cfg_req_rows + cfg_rwd_rows - 8'd1);
  assign queue_last[2]  = ROW_W'(CREDIT_DEPTH - 1);

  assign drain_class = entry_class[read_pointer];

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
        if (drain && (drain_class == 2'(class_index))) begin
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
    .write_enable (drain),
    .write_row    (row_pointer[drain_class]),
    .write_data   (entry_data[read_pointer]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data)
  );

endmodule
