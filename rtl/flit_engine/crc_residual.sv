// ============================================================================
// crc_residual.sv : second CRC stage and raw CRC residual
// ============================================================================

module crc_residual
  import kamenz_pkg::*;
  import flit_math_pkg::*;
(
  input  logic                        link_clk,

  input  logic                        check_valid,
  input  logic                        check_last,
  input  logic                        pair_complete,
  input  logic [CRC_BLOCKS-1:0][29:0] crc_marginals,
  input  logic [8*CRC_BYTES-1:0]      check_crc,

  output logic [63:0]                 crc_residual
);

  logic [63:0] crc_rows;
  logic [63:0] crc_carried;
  logic [63:0] crc_carried_next;
  logic [63:0] stored_crc;

  // Beat remainder
  for (genvar block = 0; block < CRC_BLOCKS; block++) begin : g_rows
    assign crc_rows[8 * block +: 8] = check_block_rows(crc_marginals[block]);
  end

  // Beat 0 carried across beat 1
  // Beat 0's remainder is multiplied by x^1024 here, off the beat-1 path,
  // so that beat 1 only adds its own remainder.
  for (genvar block = 0; block < CRC_BLOCKS; block++) begin : g_carry
    logic [29:0] shift_marginals;

    check_block #(
      .WIDTH  (64),
      .SLICES (crc_shift_block_columns(block))
    ) u_shift (
      .vector    (crc_rows),
      .marginals (shift_marginals)
    );

    assign crc_carried_next[8 * block +: 8] = check_block_rows(shift_marginals);
  end

  // Stored CRC, byte 242 in the top bits
  for (genvar index = 0; index < CRC_BYTES; index++) begin : g_stored
    assign stored_crc[8 * (CRC_BYTES - 1 - index) +: 8] = check_crc[8 * index +: 8];
  end

  always_ff @(posedge link_clk) begin
    if (check_valid && !check_last) begin
      crc_carried <= crc_carried_next;
    end
    if (pair_complete) begin
      crc_residual <= crc_carried ^ crc_rows ^ stored_crc;
    end
  end

endmodule
