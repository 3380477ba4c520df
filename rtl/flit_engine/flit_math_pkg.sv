// ============================================================================
// flit_math_pkg.sv : GF(256) and CRC-64 constant functions
// ============================================================================

package flit_math_pkg;

  import kamenz_pkg::*;

  // ==========================================================================
  // Code geometry
  // ==========================================================================

  localparam int CODEWORDS       = 3;
  localparam int POSITION_W      = 7;
  localparam int HOLD_SLOTS      = 5;
  localparam int BEAT1_OFFSET    = 42;
  localparam int CRC_END_BYTE    = 242;
  localparam int CRC_BYTES       = 8;
  localparam int TAIL_FIRST_BYTE = 112;
  localparam int TAIL_BYTES      = 10;
  localparam int CRC_BLOCKS      = 8;

  function automatic int codeword_length(input int codeword);
    return (codeword == 0) ? 86 : 85;
  endfunction

  // Beat-1 bytes of residue r belong to codeword (r + 2) mod 3 and start
  // at symbol index 42 + shift, where shift is 0 for r = 0 and 1 otherwise.
  function automatic int beat1_codeword(input int residue);
    return (residue + 2) % 3;
  endfunction

  function automatic int beat1_shift(input int residue);
    return (residue == 0) ? 0 : 1;
  endfunction

  function automatic int beat1_residue(input int codeword);
    return (codeword + 1) % 3;
  endfunction

  // ==========================================================================
  // GF(256), x^8 + x^4 + x^3 + x^2 + 1
  // ==========================================================================

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? GF_POLY : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product ^= shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // Table of (log(x) + offset) mod 255, eight bits per entry, entry 0 unused
  function automatic logic [2047:0] gf_log_table(input int offset);
    logic [2047:0] table_bits;
    logic [7:0]    power;
    table_bits = '0;
    power = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_bits[8 * power +: 8] = 8'((exponent + offset) % 255);
      power = gf_times_alpha(power);
    end
    return table_bits;
  endfunction

  // Column i of the product by a constant, as a packed 8 x 8 matrix
  function automatic logic [63:0] gf_constant_matrix(input logic [7:0] constant);
    logic [63:0] matrix;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      matrix[8 * bit_index +: 8] = gf_multiply(constant, 8'(1 << bit_index));
    end
    return matrix;
  endfunction

  // Row r of a column-packed 8 x 8 matrix, for a balanced XOR per output
  function automatic logic [7:0] gf_matrix_row(input logic [63:0] matrix, input int row);
    logic [7:0] mask;
    for (int column = 0; column < 8; column++) begin
      mask[column] = matrix[8 * column + row];
    end
    return mask;
  endfunction

  // ==========================================================================
  // CRC-64, ECMA-182 generator
  // ==========================================================================

  function automatic logic [63:0] crc_times_x(input logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'h0);
  endfunction

  function automatic logic [63:0] crc_x_power(input int exponent);
    logic [63:0] value;
    value = 64'h1;
    for (int step = 0; step < exponent; step++) begin
      value = crc_times_x(value);
    end
    return value;
  endfunction

  // Column m is x^(m + 1024) mod G, the remainder carried across one beat
  function automatic logic [64*64-1:0] crc_beat_shift_matrix();
    logic [64*64-1:0] matrix;
    logic [63:0]      value;
    value = crc_x_power(BEAT_W);
    for (int column = 0; column < 64; column++) begin
      matrix[64 * column +: 64] = value;
      value = crc_times_x(value);
    end
    return matrix;
  endfunction

  // Slices of rows 8b to 8b+7 of the beat shift matrix
  function automatic logic [64*8-1:0] crc_shift_block_columns(input int block);
    logic [64*64-1:0] matrix;
    logic [64*8-1:0]  slices;
    matrix = crc_beat_shift_matrix();
    for (int column = 0; column < 64; column++) begin
      slices[8 * column +: 8] = matrix[64 * column + 8 * block +: 8];
    end
    return slices;
  endfunction

  // Remainder of a one-byte error at symbol index q of a codeword, for
  // every q, with zero where the byte lies outside the CRC coverage
  function automatic logic [128*64-1:0] crc_error_table(input int codeword);
    logic [128*64-1:0] table_bits;
    logic [63:0]       remainder;
    int                last_index;
    last_index = codeword_length(codeword) - 1;
    remainder = crc_x_power(8 * (FLIT_BYTES - 1 - (3 * last_index + codeword)) + 64);
    for (int index = 0; index < 128; index++) begin
      table_bits[64 * index +: 64] = 64'h0;
    end
    for (int index = last_index; index >= 0; index--) begin
      if (3 * index + codeword < CRC_END_BYTE) begin
        table_bits[64 * index +: 64] = remainder;
      end
      for (int step = 0; step < 24; step++) begin
        remainder = crc_times_x(remainder);
      end
    end
    return table_bits;
  endfunction

  // ==========================================================================
  // Column slices of the beat check matrix
  // ==========================================================================

  // Block 0..7: CRC bits 8b..8b+7. Block 8..10: plain byte sums of
  // residue 0..2. Block 11..13: beta-weighted sums of residue 0..2,
  // where byte j carries weight alpha^-(j/3).
  function automatic logic [BEAT_W*8-1:0] check_block_columns(input int block);
    logic [BEAT_W*8-1:0] slices;
    logic [63:0]         remainder;
    logic [7:0]          weight;
    logic [7:0]          inverse_alpha;
    int                  beat_bit;
    int                  beat_byte;
    int                  bit_index;
    for (int beat_bit_index = 0; beat_bit_index < BEAT_W; beat_bit_index++) begin
      slices[8 * beat_bit_index +: 8] = 8'h00;
    end
    if (block < CRC_BLOCKS) begin
      // Beat bit t (byte t/8, bit t%8, MSB first) has degree
      // 1016 - 8*(t/8) + t%8 within its beat, and adds x^(degree + 64).
      remainder = crc_x_power(64);
      for (int degree = 0; degree < BEAT_W; degree++) begin
        beat_bit = 8 * ((BEAT_W - 1 - degree) / 8) + degree % 8;
        slices[8 * beat_bit +: 8] = remainder[8 * block +: 8];
        remainder = crc_times_x(remainder);
      end
    end else if (block < CRC_BLOCKS + CODEWORDS) begin
      for (int beat_bit_index = 0; beat_bit_index < BEAT_W; beat_bit_index++) begin
        beat_byte = beat_bit_index / 8;
        bit_index = beat_bit_index % 8;
        if (beat_byte % 3 == block - CRC_BLOCKS) begin
          slices[8 * beat_bit_index +: 8] = 8'(1 << bit_index);
        end
      end
    end else begin
      inverse_alpha = gf_alpha_power(254);
      weight = 8'h01;
      for (int beat_byte_index = 0; beat_byte_index < BEAT_BYTES; beat_byte_index++) begin
        if (beat_byte_index % 3 == block - CRC_BLOCKS - CODEWORDS) begin
          for (int bit_position = 0; bit_position < 8; bit_position++) begin
            slices[8 * (8 * beat_byte_index + bit_position) +: 8] = gf_multiply(weight, 8'(1 << bit_position));
          end
        end
        if (beat_byte_index % 3 == 2) begin
          weight = gf_multiply(weight, inverse_alpha);
        end
      end
    end
    return slices;
  endfunction

  // Masks of one 64-bit chunk of the beat, one per slice pattern. Chunks
  // keep the constant vectors short, which elaboration needs for speed.
  function automatic logic [256*64-1:0] check_chunk_masks(input logic [64*8-1:0] slices);
    logic [256*64-1:0] masks;
    for (int pattern = 0; pattern < 256; pattern++) begin
      masks[64 * pattern +: 64] = 64'h0;
    end
    for (int chunk_bit = 0; chunk_bit < 64; chunk_bit++) begin
      masks[64 * slices[8 * chunk_bit +: 8] + chunk_bit] = 1'b1;
    end
    return masks;
  endfunction

  // Rows of a block from its nibble marginals {high[15:1], low[15:1]}
  function automatic logic [7:0] check_block_rows(input logic [29:0] marginals);
    logic [7:0]  rows;
    logic [14:0] select;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int nibble = 1; nibble < 16; nibble++) begin
        select[nibble - 1] = nibble[bit_index];
      end
      rows[bit_index]     = ^(marginals[14:0] & select);
      rows[bit_index + 4] = ^(marginals[29:15] & select);
    end
    return rows;
  endfunction

endpackage
