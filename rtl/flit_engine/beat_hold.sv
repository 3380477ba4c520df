// ============================================================================
// beat_hold.sv : beat hold slots and byte correction
// ============================================================================

module beat_hold
  import kamenz_pkg::*;
  import flit_math_pkg::*;
(
  input  logic                                 link_clk,
  input  logic                                 link_rst_n,
  input  logic                                 test_mode,

  input  logic                                 beat_valid,
  input  logic [BEAT_W-1:0]                    beat_data,

  input  logic                                 pair_complete,
  input  logic                                 syndrome_valid,
  input  logic                                 locate_valid,
  input  logic [CODEWORDS-1:0][POSITION_W-1:0] error_index,
  input  logic [CODEWORDS-1:0]                 error_fix,
  input  logic [CODEWORDS-1:0][7:0]            error_value,

  input  logic                                 second_soon,
  output logic [BEAT_W-1:0]                    corrected_beat
);

  // Every beat is written one cycle after the input register and read
  // when its flit leaves. At x16 a beat lives five cycles here, and the
  // slots are written in turn, so beat 0 of a flit is always the slot
  // before beat 1.
  localparam int SLOT_INDEX_W = 3;

  logic [SLOT_INDEX_W-1:0]                    write_slot;
  logic [SLOT_INDEX_W-1:0]                    check_slot;
  logic [SLOT_INDEX_W-1:0]                    syndrome_slot;
  logic [SLOT_INDEX_W-1:0]                    locate_slot;
  logic [SLOT_INDEX_W-1:0]                    flit_slot;
  logic [SLOT_INDEX_W-1:0]                    first_slot;
  logic [HOLD_SLOTS-1:0]                      read_select;
  logic                                       read_second;
  logic [HOLD_SLOTS-1:0]                      slot_clk;
  logic [HOLD_SLOTS-1:0][BEAT_W-1:0]          slot_read;
  logic [BEAT_W-1:0]                          held_beat;

  logic [CODEWORDS-1:0][POSITION_W-1:0]       first_index;
  logic [CODEWORDS-1:0][POSITION_W-1:0]       second_index;
  logic [CODEWORDS-1:0]                       flit_fix;
  logic [CODEWORDS-1:0][7:0]                  flit_value;
  logic [CODEWORDS-1:0][POSITION_W-1:0]       residue_index;
  logic [CODEWORDS-1:0]                       residue_fix;
  logic [CODEWORDS-1:0][7:0]                  residue_value;

  // Write side
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      write_slot <= '0;
    end else if (beat_valid) begin
      write_slot <= (write_slot == SLOT_INDEX_W'(HOLD_SLOTS - 1)) ? '0 : write_slot + 1'b1;
    end
  end

  for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_slot
    clock_gate u_slot_gate (
      .clk_in    (link_clk),
      .enable    (beat_valid && write_slot == SLOT_INDEX_W'(slot)),
      .test_mode (test_mode),
      .clk_out   (slot_clk[slot])
    );

    logic [BEAT_W-1:0] slot_data;

    always_ff @(posedge slot_clk[slot]) begin
      slot_data <= beat_data;
    end

    assign slot_read[slot] = slot_data & {BEAT_W{read_select[slot]}};
  end

  // Slot of beat 1, along the flit pipeline
  always_ff @(posedge link_clk) begin
    if (beat_valid) begin
      check_slot <= write_slot;
    end
    if (pair_complete) begin
      syndrome_slot <= check_slot;
    end
    if (syndrome_valid) begin
      locate_slot <= syndrome_slot;
    end
    if (locate_valid) begin
      flit_slot  <= locate_slot;
      flit_fix   <= error_fix;
      flit_value <= error_value;
    end
  end

  // Read side
  // The slot select is registered a cycle ahead of each load because it
  // fans out to every held bit.
  assign first_slot = (locate_slot == '0) ? SLOT_INDEX_W'(HOLD_SLOTS - 1) : locate_slot - 1'b1;

  always_ff @(posedge link_clk) begin
    for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
      read_select[slot] <= (locate_valid && first_slot == SLOT_INDEX_W'(slot)) || (second_soon && flit_slot == SLOT_INDEX_W'(slot));
    end
    read_second <= second_soon;
  end

  always_comb begin
    held_beat = '0;
    for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
      held_beat = held_beat | slot_read[slot];
    end
  end

  // Error position within the beat, per byte residue
  for (genvar residue = 0; residue < CODEWORDS; residue++) begin : g_residue
    localparam int CODEWORD = beat1_codeword(residue);
    localparam int START    = BEAT1_OFFSET + beat1_shift(residue);

    // Beat-1 bytes of this residue start at symbol START of CODEWORD. An
    // error in beat 0 wraps to an index above the last byte and hits none.
    always_ff @(posedge link_clk) begin
      if (locate_valid) begin
        first_index[residue]  <= error_index[residue];
        second_index[residue] <= error_index[CODEWORD] - POSITION_W'(START);
      end
    end

    always_comb begin
      if (read_second) begin
        residue_index[residue] = second_index[residue];
        residue_fix[residue]   = flit_fix[CODEWORD];
        residue_value[residue] = flit_value[CODEWORD];
      end else begin
        residue_index[residue] = first_index[residue];
        residue_fix[residue]   = flit_fix[residue];
        residue_value[residue] = flit_value[residue];
      end
    end
  end

  // Correction
  for (genvar beat_byte = 0; beat_byte < BEAT_BYTES; beat_byte++) begin : g_byte
    localparam int RESIDUE = beat_byte % 3;
    localparam int INDEX   = beat_byte / 3;

    logic hit;

    assign hit = residue_fix[RESIDUE] && residue_index[RESIDUE] == POSITION_W'(INDEX);
    assign corrected_beat[8 * beat_byte +: 8] = held_beat[8 * beat_byte +: 8] ^ (residue_value[RESIDUE] & {8{hit}});
  end

endmodule
