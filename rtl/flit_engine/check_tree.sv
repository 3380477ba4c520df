// ============================================================================
// check_tree.sv : first stage of the CRC and syndrome trees
// ============================================================================

module check_tree
  import kamenz_pkg::*;
  import flit_math_pkg::*;
(
  input  logic                                link_clk,
  input  logic                                link_rst_n,
  input  logic                                test_mode,

  input  logic                                beat_valid,
  input  logic                                beat_last,
  input  logic [BEAT_W-1:0]                   beat_data,

  output logic                                check_valid,
  output logic                                check_last,
  output logic [CRC_BLOCKS-1:0][29:0]         crc_marginals,
  output logic [CODEWORDS-1:0][7:0]           byte_sum,
  output logic [CODEWORDS-1:0][7:0]           weighted_sum,
  output logic [11:0]                         check_header,
  output logic [8*TAIL_BYTES-1:0]             check_tail
);

  localparam int CRC_COVERED_BITS = 8 * (CRC_END_BYTE - BEAT_BYTES);

  logic                               stage_clk;
  logic [BEAT_W-1:0]                  crc_beat;
  logic [CRC_BLOCKS-1:0][29:0]        crc_marginals_next;
  logic [CODEWORDS-1:0][7:0]          byte_sum_next;
  logic [CODEWORDS-1:0][7:0]          weighted_sum_next;

  // CRC input
  // Bytes 242 to 255 of a flit count as zero in the CRC, so they are
  // cleared in beat 1 only. The syndromes see the whole beat.
  assign crc_beat[CRC_COVERED_BITS-1:0]      = beat_data[CRC_COVERED_BITS-1:0];
  assign crc_beat[BEAT_W-1:CRC_COVERED_BITS] = beat_data[BEAT_W-1:CRC_COVERED_BITS] & {(BEAT_W - CRC_COVERED_BITS){~beat_last}};

  // CRC blocks
  for (genvar block = 0; block < CRC_BLOCKS; block++) begin : g_crc
    check_block #(
      .WIDTH  (BEAT_W),
      .SLICES (check_block_columns(block))
    ) u_block (
      .vector    (crc_beat),
      .marginals (crc_marginals_next[block])
    );
  end

  // Syndrome blocks
  for (genvar residue = 0; residue < CODEWORDS; residue++) begin : g_syndrome
    logic [29:0] plain_marginals;
    logic [29:0] weighted_marginals;

    check_block #(
      .WIDTH  (BEAT_W),
      .SLICES (check_block_columns(CRC_BLOCKS + residue))
    ) u_plain (
      .vector    (beat_data),
      .marginals (plain_marginals)
    );

    check_block #(
      .WIDTH  (BEAT_W),
      .SLICES (check_block_columns(CRC_BLOCKS + CODEWORDS + residue))
    ) u_weighted (
      .vector    (beat_data),
      .marginals (weighted_marginals)
    );

    assign byte_sum_next[residue]     = check_block_rows(plain_marginals);
    assign weighted_sum_next[residue] = check_block_rows(weighted_marginals);
  end

  // Stage register
  clock_gate u_stage_gate (
    .clk_in    (link_clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .clk_out   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    crc_marginals <= crc_marginals_next;
    byte_sum      <= byte_sum_next;
    weighted_sum  <= weighted_sum_next;
    check_header  <= {beat_data[15:6], beat_data[1:0]};
    check_tail    <= beat_data[8 * TAIL_FIRST_BYTE +: 8 * TAIL_BYTES];
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      check_valid <= 1'b0;
      check_last  <= 1'b0;
    end else begin
      check_valid <= beat_valid;
      check_last  <= beat_last;
    end
  end

endmodule
