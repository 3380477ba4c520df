// ============================================================================
// rx_buffer.sv : receive buffer partition top
// ============================================================================

module rx_buffer
  import kamenz_pkg::*;
(
  input  logic                         link_clk,
  input  logic                         fabric_clk,
  input  logic                         link_rst_n,
  input  logic                         fabric_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [RXBUF_SCAN_CHAINS-1:0] scan_in,
  output logic [RXBUF_SCAN_CHAINS-1:0] scan_out,

  input  logic                         merge_valid,
  input  logic [1:0]                   merge_link,
  input  logic                         merge_last,
  input  logic [1023:0]                merge_beat,
  input  logic [9:0]                   merge_seq,
  input  logic [1:0]                   merge_action,
  input  logic                         merge_good,
  input  logic [3:0]                   release_valid,
  input  logic [39:0]                  release_seq,
  input  logic [19:0]                  status_event,

  output logic                         cfg_link_enable,
  output logic [1:0]                   cfg_width,
  output logic [5:0]                   cfg_replay_threshold,

  output logic [3:0]                   tx_credit_valid,
  output logic [47:0]                  tx_credit_count,

  output logic [7:0]                   xbar_slot_valid,
  output logic [1023:0]                xbar_slot_data,
  output logic [15:0]                  xbar_slot_link,
  output logic [15:0]                  xbar_slot_class,
  output logic [3:0]                   xbar_flush,
  input  logic [11:0]                  xbar_credit_valid,
  input  logic [47:0]                  xbar_credit_count,

  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is registered once more before it reaches the whole domain.
  // The port registers keep the pin's reset, so they take a transfer in the
  // first cycle after the reset ends and hand it on in the next, when the
  // logic behind them has left reset.
  logic link_reset_q;
  logic fabric_reset_q;
  logic link_reset_n;
  logic fabric_reset_n;

  always_ff @(posedge link_clk) begin
    link_reset_q <= link_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_reset_q <= fabric_rst_n;
  end

  // Scan capture must not see a reset shifted into these flops
  assign link_reset_n   = link_reset_q | test_mode;
  assign fabric_reset_n = fabric_reset_q | test_mode;

  // ==========================================================================
  // Configuration and control
  // ==========================================================================

  logic         field_link_enable;
  logic [1:0]   field_width;
  logic [5:0]   field_replay_threshold;
  logic [7:0]   cfg_req_rows;
  logic [7:0]   cfg_rwd_rows;
  logic         link_in_reset;
  logic         flush_active;
  logic [191:0] write_count_gray;
  logic [191:0] read_count_gray;

  rx_control u_rx_control (
    .link_clk             (link_clk),
    .fabric_clk           (fabric_clk),
    .link_rst_n           (link_reset_n),
    .fabric_rst_n         (fabric_reset_n),
    .link_pin_rst_n       (link_rst_n),
    .fabric_pin_rst_n     (fabric_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .status_event         (status_event),
    .read_count_gray      (read_count_gray),
    .flush_active         (flush_active),
    .cfg_link_enable      (field_link_enable),
    .cfg_width            (field_width),
    .cfg_replay_threshold (field_replay_threshold),
    .cfg_req_rows         (cfg_req_rows),
    .cfg_rwd_rows         (cfg_rwd_rows),
    .link_in_reset        (link_in_reset),
    .tx_credit_valid      (tx_credit_valid),
    .tx_credit_count      (tx_credit_count)
  );

  // ==========================================================================
  // Configuration outputs
  // ==========================================================================

  // The fields leave through registers of their own, which can stand beside
  // the west edge, 190 um from the register block. All three follow a write
  // one fabric cycle later, so WIDTH still settles before LINK_ENABLE can
  // release the link domain. LINK_ENABLE clears in the reset's first cycle
  // like its source.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cfg_link_enable <= 1'b0;
    end else begin
      cfg_link_enable <= field_link_enable;
    end
  end

  always_ff @(posedge fabric_clk) begin
    cfg_width            <= field_width;
    cfg_replay_threshold <= field_replay_threshold;
  end

  // ==========================================================================
  // Static fields in the link domain
  // ==========================================================================

  // The fields change only while the link domain is held in reset, which it
  // leaves at least two link cycles after they settle. One register stage
  // near the users therefore takes the crossing, and the fan-out to the
  // classifier, the repack crossbar and the bank rows gets a whole period.
  logic [1:0] link_width;
  logic [7:0] link_req_rows;
  logic [7:0] link_rwd_rows;

  always_ff @(posedge link_clk) begin
    link_width    <= field_width;
    link_req_rows <= cfg_req_rows;
    link_rwd_rows <= cfg_rwd_rows;
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [1:0]    beat_link;
  logic          beat_last;
  logic [1023:0] beat_data;
  logic [4:0]    beat_entry;
  logic          store_beat;
  logic          bypass_first;
  logic          bypass_second;
  logic [3:0]    release_request;
  logic [19:0]   release_entry;

  merge_register u_merge_register (
    .clk                 (link_clk),
    .rst_n               (link_rst_n),
    .merge_valid         (merge_valid),
    .merge_link          (merge_link),
    .merge_last          (merge_last),
    .merge_beat          (merge_beat),
    .merge_seq           (merge_seq),
    .merge_action        (merge_action),
    .merge_good          (merge_good),
    .release_valid       (release_valid),
    .release_seq         (release_seq),
    .beat_link           (beat_link),
    .beat_last           (beat_last),
    .beat_data           (beat_data),
    .beat_entry          (beat_entry),
    .store_beat          (store_beat),
    .bypass_first        (bypass_first),
    .bypass_second       (bypass_second),
    .release_request     (release_request),
    .release_entry       (release_entry)
  );

  // ==========================================================================
  // Replay window
  // ==========================================================================

  logic [7:0]    read_active;
  logic [15:0]   read_link;
  logic [7:0]    read_last;
  logic [1023:0] read_data;

  replay_window u_replay_window (
    .clk             (link_clk),
    .rst_n           (link_reset_n),
    .cfg_width       (field_width),
    .store_beat      (store_beat),
    .beat_link       (beat_link),
    .beat_last       (beat_last),
    .beat_entry      (beat_entry),
    .beat_data       (beat_data),
    .release_request (release_request),
    .release_entry   (release_entry),
    .read_active     (read_active),
    .read_link       (read_link),
    .read_last       (read_last),
    .read_data       (read_data)
  );

  // ==========================================================================
  // Classifier and repack
  // ==========================================================================

  logic [7:0]    slot_valid;
  logic [15:0]   slot_link;
  logic [15:0]   slot_class;
  logic [1023:0] slot_data;
  logic          slot_cancel;
  logic [2:0]    first_owed;
  logic          first_taken;
  logic [7:0]    slot_rwd;
  logic [7:0]    rwd_pairs;
  logic [3:0]    rwd_threes;
  logic [5:0]    rwd_quads;
  logic [191:0]  bank_select;
  logic [23:0]   bank_arrival;
  logic [1023:0] slot_beat;

  slot_classifier u_slot_classifier (
    .clk           (link_clk),
    .rst_n         (link_reset_n),
    .test_mode     (test_mode),
    .cfg_width     (link_width),
    .beat_link     (beat_link),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .bypass_first  (bypass_first),
    .bypass_second (bypass_second),
    .read_active   (read_active),
    .read_link     (read_link),
    .read_last     (read_last),
    .read_data     (read_data),
    .slot_valid    (slot_valid),
    .slot_link     (slot_link),
    .slot_class    (slot_class),
    .slot_data     (slot_data),
    .slot_cancel   (slot_cancel),
    .first_owed    (first_owed),
    .first_taken   (first_taken),
    .slot_rwd      (slot_rwd),
    .rwd_pairs     (rwd_pairs),
    .rwd_threes    (rwd_threes),
    .rwd_quads     (rwd_quads)
  );

  repack_crossbar u_repack_crossbar (
    .clk            (link_clk),
    .rst_n          (link_reset_n),
    .test_mode      (test_mode),
    .cfg_width      (link_width),
    .slot_valid     (slot_valid),
    .slot_link      (slot_link),
    .slot_class     (slot_class),
    .slot_data      (slot_data),
    .slot_cancel    (slot_cancel),
    .first_owed     (first_owed),
    .first_taken    (first_taken),
    .slot_rwd       (slot_rwd),
    .rwd_pairs      (rwd_pairs),
    .rwd_threes     (rwd_threes),
    .rwd_quads      (rwd_quads),
    .bank_select    (bank_select),
    .bank_arrival   (bank_arrival),
    .slot_beat      (slot_beat)
  );

  // ==========================================================================
  // Credit banks
  // ==========================================================================

  logic [7:0]    bank_read_enable;
  logic [55:0]   bank_read_row;
  logic [1023:0] bank_read_data;

  for (genvar bank = 0; bank < CREDIT_BANKS; bank++) begin : g_bank
    credit_write_bank u_credit_write_bank (
      .clk              (link_clk),
      .rst_n            (link_reset_n),
      .test_mode        (test_mode),
      .cfg_req_rows     (link_req_rows),
      .cfg_rwd_rows     (link_rwd_rows),
      .select           (bank_select[24*bank +: 24]),
      .arrival          (bank_arrival[3*bank +: 3]),
      .slot_beat        (slot_beat),
      .write_count_gray (write_count_gray[24*bank +: 24]),
      .read_clk         (fabric_clk),
      .read_enable      (bank_read_enable[bank]),
      .read_row         (bank_read_row[7*bank +: 7]),
      .read_data        (bank_read_data[128*bank +: 128])
    );
  end

  credit_read_side u_credit_read_side (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_reset_n),
    .fabric_pin_rst_n  (fabric_rst_n),
    .link_in_reset     (link_in_reset),
    .cfg_width         (field_width),
    .cfg_req_rows      (cfg_req_rows),
    .cfg_rwd_rows      (cfg_rwd_rows),
    .write_count_gray  (write_count_gray),
    .bank_read_enable  (bank_read_enable),
    .bank_read_row     (bank_read_row),
    .bank_read_data    (bank_read_data),
    .read_count_gray   (read_count_gray),
    .flush_active      (flush_active),
    .xbar_slot_valid   (xbar_slot_valid),
    .xbar_slot_data    (xbar_slot_data),
    .xbar_slot_link    (xbar_slot_link),
    .xbar_slot_class   (xbar_slot_class),
    .xbar_flush        (xbar_flush),
    .xbar_credit_valid (xbar_credit_valid),
    .xbar_credit_count (xbar_credit_count)
  );

endmodule
