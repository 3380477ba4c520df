// ============================================================================
// flit_engine.sv : flit engine partition, one x4 lane group
// ============================================================================

module flit_engine
  import kamenz_pkg::*;
  import flit_math_pkg::*;
(
  input  logic                          link_clk,
  input  logic                          link_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                    cfg_width,
  input  logic [5:0]                    cfg_replay_threshold,
  input  logic                          in_valid,
  input  logic                          in_last,
  input  logic [BEAT_W-1:0]             in_beat,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          out_last,
  output logic [BEAT_W-1:0]             out_beat,
  output logic [SEQ_W-1:0]              out_seq,
  output logic [1:0]                    out_action,
  output logic                          out_good,
  output logic                          release_valid,
  output logic [SEQ_W-1:0]              release_seq,
  output logic                          tx_ack_valid,
  output logic [SEQ_W-1:0]              tx_ack_seq,
  output logic                          tx_nak_valid,
  output logic [SEQ_W-1:0]              tx_nak_seq,
  output logic                          tx_replay_valid,
  output logic [SEQ_W-1:0]              tx_replay_seq,
  output logic                          tx_rx_credit_valid,
  output logic [15:0]                   tx_rx_credit,
  output logic [EVENTS-1:0]             status_event
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [1:0]        width;
  logic [5:0]        replay_threshold;
  logic              input_clk;
  logic              beat_valid;
  logic              beat_last;
  logic [BEAT_W-1:0] beat_data;

  clock_gate u_input_gate (
    .clk_in    (link_clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .clk_out   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= in_beat;
  end

  // Configuration only changes while the link domain is in reset, and it
  // is registered at the pin like every other input.
  always_ff @(posedge link_clk) begin
    width            <= cfg_width;
    replay_threshold <= cfg_replay_threshold;
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_last  <= in_last;
    end
  end

  // ==========================================================================
  // Check trees
  // ==========================================================================

  logic                                 check_valid;
  logic                                 check_last;
  logic [CRC_BLOCKS-1:0][29:0]          crc_marginals;
  logic [CODEWORDS-1:0][7:0]            byte_sum;
  logic [CODEWORDS-1:0][7:0]            weighted_sum;
  logic [11:0]                          check_header;
  logic [8*TAIL_BYTES-1:0]              check_tail;

  check_tree u_check_tree (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .test_mode     (test_mode),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .check_valid   (check_valid),
    .check_last    (check_last),
    .crc_marginals (crc_marginals),
    .byte_sum      (byte_sum),
    .weighted_sum  (weighted_sum),
    .check_header  (check_header),
    .check_tail    (check_tail)
  );

  // ==========================================================================
  // Flit pipeline
  // ==========================================================================

  logic pair_complete;
  logic syndrome_valid;
  logic locate_valid;
  logic first_load;
  logic second_soon;
  logic second_load;

  flit_control u_flit_control (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .cfg_width      (width),
    .check_valid    (check_valid),
    .check_last     (check_last),
    .pair_complete  (pair_complete),
    .syndrome_valid (syndrome_valid),
    .locate_valid   (locate_valid),
    .first_load     (first_load),
    .second_soon    (second_soon),
    .second_load    (second_load)
  );

  // ==========================================================================
  // Error location and CRC
  // ==========================================================================

  logic [CODEWORDS-1:0][POSITION_W-1:0] error_index;
  logic [CODEWORDS-1:0]                 error_fix;
  logic [CODEWORDS-1:0]                 error_bad;
  logic [CODEWORDS-1:0][7:0]            error_value;
  logic [63:0]                          crc_residual;
  logic                                 crc_match;

  syndrome_locate u_syndrome_locate (
    .link_clk       (link_clk),
    .check_valid    (check_valid),
    .check_last     (check_last),
    .pair_complete  (pair_complete),
    .syndrome_valid (syndrome_valid),
    .byte_sum       (byte_sum),
    .weighted_sum   (weighted_sum),
    .error_index    (error_index),
    .error_fix      (error_fix),
    .error_bad      (error_bad),
    .error_value    (error_value)
  );

  crc_residual u_crc_residual (
    .link_clk      (link_clk),
    .check_valid   (check_valid),
    .check_last    (check_last),
    .pair_complete (pair_complete),
    .crc_marginals (crc_marginals),
    .check_crc     (check_tail[8 * TAIL_BYTES - 1:16]),
    .crc_residual  (crc_residual)
  );

  crc_fixup u_crc_fixup (
    .link_clk        (link_clk),
    .test_mode       (test_mode),
    .locate_valid    (locate_valid),
    .remainder_valid (first_load),
    .crc_residual    (crc_residual),
    .error_index     (error_index),
    .error_fix       (error_fix),
    .error_value     (error_value),
    .crc_match       (crc_match)
  );

  // ==========================================================================
  // Header
  // ==========================================================================

  logic [SEQ_W-1:0] flit_seq;
  logic             flit_nop;
  logic             flit_payload;
  logic [15:0]      flit_credit;

  header_decode u_header_decode (
    .link_clk      (link_clk),
    .check_valid   (check_valid),
    .check_last    (check_last),
    .pair_complete (pair_complete),
    .locate_valid  (locate_valid),
    .check_header  (check_header),
    .check_credit  (check_tail[15:0]),
    .error_index   (error_index[1:0]),
    .error_fix     (error_fix[1:0]),
    .error_value   (error_value[1:0]),
    .flit_seq      (flit_seq),
    .flit_nop      (flit_nop),
    .flit_payload  (flit_payload),
    .flit_credit   (flit_credit)
  );

  // ==========================================================================
  // Beat hold and correction
  // ==========================================================================

  logic [BEAT_W-1:0] corrected_beat;

  beat_hold u_beat_hold (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .test_mode      (test_mode),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .pair_complete  (pair_complete),
    .syndrome_valid (syndrome_valid),
    .locate_valid   (locate_valid),
    .error_index    (error_index),
    .error_fix      (error_fix),
    .error_value    (error_value),
    .second_soon    (second_soon),
    .corrected_beat (corrected_beat)
  );

  // ==========================================================================
  // Sequence tracker
  // ==========================================================================

  logic [1:0] first_action;
  logic [1:0] final_action;
  logic       final_good;

  sequence_tracker u_sequence_tracker (
    .link_clk             (link_clk),
    .link_rst_n           (link_rst_n),
    .cfg_width            (width),
    .cfg_replay_threshold (replay_threshold),
    .first_load           (first_load),
    .second_load          (second_load),
    .flit_seq             (flit_seq),
    .flit_nop             (flit_nop),
    .flit_payload         (flit_payload),
    .flit_credit          (flit_credit),
    .fec_fixed            (|error_fix),
    .fec_bad              (|error_bad),
    .crc_match            (crc_match),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_last             (out_last),
    .out_seq              (out_seq),
    .first_action         (first_action),
    .final_action         (final_action),
    .final_good           (final_good),
    .release_valid        (release_valid),
    .release_seq          (release_seq),
    .tx_ack_valid         (tx_ack_valid),
    .tx_ack_seq           (tx_ack_seq),
    .tx_nak_valid         (tx_nak_valid),
    .tx_nak_seq           (tx_nak_seq),
    .tx_replay_valid      (tx_replay_valid),
    .tx_replay_seq        (tx_replay_seq),
    .tx_rx_credit_valid   (tx_rx_credit_valid),
    .tx_rx_credit         (tx_rx_credit),
    .status_event         (status_event)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  output_stage u_output_stage (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .test_mode      (test_mode),
    .first_load     (first_load),
    .second_load    (second_load),
    .corrected_beat (corrected_beat),
    .flit_seq       (flit_seq),
    .first_action   (first_action),
    .final_action   (final_action),
    .final_good     (final_good),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_beat       (out_beat),
    .out_seq        (out_seq),
    .out_action     (out_action),
    .out_good       (out_good)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow stitches the chains, so scan_en and scan_in have no load here
  assign scan_out = '0;

endmodule
