// ============================================================================
// kamenz_rxp.sv : Kamenz-RXP receive port top level
// ============================================================================

module kamenz_rxp
  import kamenz_pkg::*;
(
  input  logic                       link_clk,
  input  logic                       fabric_clk,
  input  logic                       link_rst_n,
  input  logic                       fabric_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,
  input  logic [LANES*LANE_W-1:0]    phy_rx_data,
  input  logic [LANES-1:0]           phy_rx_valid,
  input  logic [LANES-1:0]           phy_rx_flit_start,
  output logic [LINKS-1:0]           tx_ack_valid,
  output logic [LINKS*SEQ_W-1:0]     tx_ack_seq,
  output logic [LINKS-1:0]           tx_nak_valid,
  output logic [LINKS*SEQ_W-1:0]     tx_nak_seq,
  output logic [LINKS-1:0]           tx_replay_valid,
  output logic [LINKS*SEQ_W-1:0]     tx_replay_seq,
  output logic [LINKS-1:0]           tx_credit_valid,
  output logic [LINKS*12-1:0]        tx_credit_count,
  output logic [LINKS-1:0]           tx_rx_credit_valid,
  output logic [LINKS*16-1:0]        tx_rx_credit,
  output logic [7:0]                 xbar_slot_valid,
  output logic [8*SLOT_W-1:0]        xbar_slot_data,
  output logic [15:0]                xbar_slot_link,
  output logic [15:0]                xbar_slot_class,
  output logic [LINKS-1:0]           xbar_flush,
  input  logic [11:0]                xbar_credit_valid,
  input  logic [47:0]                xbar_credit_count,
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp
);

  localparam int RXBUF_SCAN_BASE = 4 * ENGINE_SCAN_CHAINS;
  localparam int OWN_SCAN_BASE   = RXBUF_SCAN_BASE + RXBUF_SCAN_CHAINS;

  // ==========================================================================
  // Resets and static configuration
  // ==========================================================================

  logic       cfg_link_enable;
  logic [1:0] cfg_width;
  logic [5:0] cfg_replay_threshold;
  logic       link_reset_request_n;
  logic       link_reset_n;
  logic       fabric_reset_n;

  // The enable is a fabric-clock register, so it enters the link reset
  // synchronizer as an asynchronous input just like the pin.
  assign link_reset_request_n = link_rst_n & cfg_link_enable;

  reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (link_reset_request_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // Width and threshold change only while the link domain is held in reset
  // (specification section 12.3). Each user registers them on the link clock
  // beside itself: the engines at their pins, and here each beat gather, the
  // return merge and the link outputs (section 11).

  // ==========================================================================
  // Lane input registers
  // ==========================================================================

  // Lanes of one link are deskewed, so only the valid and flit start of each
  // x4 group's first lane (0, 4, 8, 12) are used.
  logic [LANES*LANE_W-1:0] lane_data_q;
  logic [3:0]              lane_valid_q;
  logic [3:0]              lane_start_q;

  always_ff @(posedge link_clk) begin
    lane_data_q <= phy_rx_data;
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= {phy_rx_valid[12], phy_rx_valid[8], phy_rx_valid[4], phy_rx_valid[0]};
    end
  end

  always_ff @(posedge link_clk) begin
    lane_start_q <= {phy_rx_flit_start[12], phy_rx_flit_start[8], phy_rx_flit_start[4], phy_rx_flit_start[0]};
  end

  // ==========================================================================
  // Unstripe and beat assembly
  // ==========================================================================

  logic [3:0]             engine_in_valid;
  logic [3:0]             engine_in_last;
  logic [3:0][BEAT_W-1:0] engine_in_beat;

  for (genvar e = 0; e < 4; e++) begin : g_gather
    beat_gather #(
      .ENGINE (e)
    ) u_gather (
      .link_clk        (link_clk),
      .link_rst_n      (link_reset_n),
      .cfg_width       (cfg_width),
      .test_mode       (test_mode),
      .lane_data       (lane_data_q),
      .lane_valid      (lane_valid_q[e]),
      .lane_flit_start (lane_start_q[e]),
      .beat_valid      (engine_in_valid[e]),
      .beat_last       (engine_in_last[e]),
      .beat            (engine_in_beat[e])
    );
  end

  // ==========================================================================
  // Flit engines
  // ==========================================================================

  logic [3:0]              engine_out_valid;
  logic [3:0]              engine_out_ready;
  logic [3:0]              engine_out_last;
  logic [3:0][BEAT_W-1:0]  engine_out_beat;
  logic [3:0][SEQ_W-1:0]   engine_out_seq;
  logic [3:0][1:0]         engine_out_action;
  logic [3:0]              engine_out_good;
  logic [3:0]              engine_release_valid;
  logic [3:0][SEQ_W-1:0]   engine_release_seq;
  logic [3:0]              engine_ack_valid;
  logic [3:0][SEQ_W-1:0]   engine_ack_seq;
  logic [3:0]              engine_nak_valid;
  logic [3:0][SEQ_W-1:0]   engine_nak_seq;
  logic [3:0]              engine_replay_valid;
  logic [3:0][SEQ_W-1:0]   engine_replay_seq;
  logic [3:0]              engine_rx_credit_valid;
  logic [3:0][15:0]        engine_rx_credit;
  logic [3:0][EVENTS-1:0]  engine_status_event;

  flit_engine u_engine0 (
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .cfg_width            (cfg_width),
    .cfg_replay_threshold (cfg_replay_threshold),
    .in_valid             (engine_in_valid[0]),
    .in_last              (engine_in_last[0]),
    .in_beat              (engine_in_beat[0]),
    .out_valid            (engine_out_valid[0]),
    .out_ready            (engine_out_ready[0]),
    .out_last             (engine_out_last[0]),
    .out_beat             (engine_out_beat[0]),
    .out_seq              (engine_out_seq[0]),
    .out_action           (engine_out_action[0]),
    .out_good             (engine_out_good[0]),
    .release_valid        (engine_release_valid[0]),
    .release_seq          (engine_release_seq[0]),
    .tx_ack_valid         (engine_ack_valid[0]),
    .tx_ack_seq           (engine_ack_seq[0]),
    .tx_nak_valid         (engine_nak_valid[0]),
    .tx_nak_seq           (engine_nak_seq[0]),
    .tx_replay_valid      (engine_replay_valid[0]),
    .tx_replay_seq        (engine_replay_seq[0]),
    .tx_rx_credit_valid   (engine_rx_credit_valid[0]),
    .tx_rx_credit         (engine_rx_credit[0]),
    .status_event         (engine_status_event[0])
  );

  flit_engine u_engine1 (
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .cfg_width            (cfg_width),
    .cfg_replay_threshold (cfg_replay_threshold),
    .in_valid             (engine_in_valid[1]),
    .in_last              (engine_in_last[1]),
    .in_beat              (engine_in_beat[1]),
    .out_valid            (engine_out_valid[1]),
    .out_ready            (engine_out_ready[1]),
    .out_last             (engine_out_last[1]),
    .out_beat             (engine_out_beat[1]),
    .out_seq              (engine_out_seq[1]),
    .out_action           (engine_out_action[1]),
    .out_good             (engine_out_good[1]),
    .release_valid        (engine_release_valid[1]),
    .release_seq          (engine_release_seq[1]),
    .tx_ack_valid         (engine_ack_valid[1]),
    .tx_ack_seq           (engine_ack_seq[1]),
    .tx_nak_valid         (engine_nak_valid[1]),
    .tx_nak_seq           (engine_nak_seq[1]),
    .tx_replay_valid      (engine_replay_valid[1]),
    .tx_replay_seq        (engine_replay_seq[1]),
    .tx_rx_credit_valid   (engine_rx_credit_valid[1]),
    .tx_rx_credit         (engine_rx_credit[1]),
    .status_event         (engine_status_event[1])
  );

  flit_engine u_engine2 (
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .cfg_width            (cfg_width),
    .cfg_replay_threshold (cfg_replay_threshold),
    .in_valid             (engine_in_valid[2]),
    .in_last              (engine_in_last[2]),
    .in_beat              (engine_in_beat[2]),
    .out_valid            (engine_out_valid[2]),
    .out_ready            (engine_out_ready[2]),
    .out_last             (engine_out_last[2]),
    .out_beat             (engine_out_beat[2]),
    .out_seq              (engine_out_seq[2]),
    .out_action           (engine_out_action[2]),
    .out_good             (engine_out_good[2]),
    .release_valid        (engine_release_valid[2]),
    .release_seq          (engine_release_seq[2]),
    .tx_ack_valid         (engine_ack_valid[2]),
    .tx_ack_seq           (engine_ack_seq[2]),
    .tx_nak_valid         (engine_nak_valid[2]),
    .tx_nak_seq           (engine_nak_seq[2]),
    .tx_replay_valid      (engine_replay_valid[2]),
    .tx_replay_seq        (engine_replay_seq[2]),
    .tx_rx_credit_valid   (engine_rx_credit_valid[2]),
    .tx_rx_credit         (engine_rx_credit[2]),
    .status_event         (engine_status_event[2])
  );

  flit_engine u_engine3 (
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .cfg_width            (cfg_width),
    .cfg_replay_threshold (cfg_replay_threshold),
    .in_valid             (engine_in_valid[3]),
    .in_last              (engine_in_last[3]),
    .in_beat              (engine_in_beat[3]),
    .out_valid            (engine_out_valid[3]),
    .out_ready            (engine_out_ready[3]),
    .out_last             (engine_out_last[3]),
    .out_beat             (engine_out_beat[3]),
    .out_seq              (engine_out_seq[3]),
    .out_action           (engine_out_action[3]),
    .out_good             (engine_out_good[3]),
    .release_valid        (engine_release_valid[3]),
    .release_seq          (engine_release_seq[3]),
    .tx_ack_valid         (engine_ack_valid[3]),
    .tx_ack_seq           (engine_ack_seq[3]),
    .tx_nak_valid         (engine_nak_valid[3]),
    .tx_nak_seq           (engine_nak_seq[3]),
    .tx_replay_valid      (engine_replay_valid[3]),
    .tx_replay_seq        (engine_replay_seq[3]),
    .tx_rx_credit_valid   (engine_rx_credit_valid[3]),
    .tx_rx_credit         (engine_rx_credit[3]),
    .status_event         (engine_status_event[3])
  );

  // ==========================================================================
  // Return merge
  // ==========================================================================

  logic              merge_valid;
  logic [1:0]        merge_link;
  logic              merge_last;
  logic [BEAT_W-1:0] merge_beat;
  logic [SEQ_W-1:0]  merge_seq;
  logic [1:0]        merge_action;
  logic              merge_good;

  return_merge u_return_merge (
    .link_clk      (link_clk),
    .link_rst_n    (link_reset_n),
    .cfg_width     (cfg_width),
    .test_mode     (test_mode),
    .engine_valid  (engine_out_valid),
    .engine_last   (engine_out_last),
    .engine_beat   (engine_out_beat),
    .engine_seq    (engine_out_seq),
    .engine_action (engine_out_action),
    .engine_good   (engine_out_good),
    .engine_ready  (engine_out_ready),
    .merge_valid   (merge_valid),
    .merge_link    (merge_link),
    .merge_last    (merge_last),
    .merge_beat    (merge_beat),
    .merge_seq     (merge_seq),
    .merge_action  (merge_action),
    .merge_good    (merge_good)
  );

  // ==========================================================================
  // Link outputs
  // ==========================================================================

  logic [3:0]                    release_valid;
  logic [LINKS*SEQ_W-1:0]        release_seq;
  logic [LINKS*EVENTS-1:0]       status_event;
  logic [LINKS-1:0]              buffer_credit_valid;
  logic [LINKS*12-1:0]           buffer_credit_count;

  link_outputs u_link_outputs (
    .link_clk               (link_clk),
    .link_rst_n             (link_reset_n),
    .cfg_width              (cfg_width),
    .engine_release_valid   (engine_release_valid),
    .engine_release_seq     (engine_release_seq),
    .engine_ack_valid       (engine_ack_valid),
    .engine_ack_seq         (engine_ack_seq),
    .engine_nak_valid       (engine_nak_valid),
    .engine_nak_seq         (engine_nak_seq),
    .engine_replay_valid    (engine_replay_valid),
    .engine_replay_seq      (engine_replay_seq),
    .engine_rx_credit_valid (engine_rx_credit_valid),
    .engine_rx_credit       (engine_rx_credit),
    .engine_status_event    (engine_status_event),
    .buffer_credit_valid    (buffer_credit_valid),
    .buffer_credit_count    (buffer_credit_count),
    .release_valid          (release_valid),
    .release_seq            (release_seq),
    .status_event           (status_event),
    .tx_ack_valid           (tx_ack_valid),
    .tx_ack_seq             (tx_ack_seq),
    .tx_nak_valid           (tx_nak_valid),
    .tx_nak_seq             (tx_nak_seq),
    .tx_replay_valid        (tx_replay_valid),
    .tx_replay_seq          (tx_replay_seq),
    .tx_rx_credit_valid     (tx_rx_credit_valid),
    .tx_rx_credit           (tx_rx_credit),
    .tx_credit_valid        (tx_credit_valid),
    .tx_credit_count        (tx_credit_count)
  );

  // ==========================================================================
  // Receive buffer
  // ==========================================================================

  rx_buffer u_rx_buffer (
    .link_clk             (link_clk),
    .fabric_clk           (fabric_clk),
    .link_rst_n           (link_reset_n),
    .fabric_rst_n         (fabric_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[RXBUF_SCAN_BASE +: RXBUF_SCAN_CHAINS]),
    .scan_out             (scan_out[RXBUF_SCAN_BASE +: RXBUF_SCAN_CHAINS]),
    .merge_valid          (merge_valid),
    .merge_link           (merge_link),
    .merge_last           (merge_last),
    .merge_beat           (merge_beat),
    .merge_seq            (merge_seq),
    .merge_action         (merge_action),
    .merge_good           (merge_good),
    .release_valid        (release_valid),
    .release_seq          (release_seq),
    .status_event         (status_event),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_width            (cfg_width),
    .cfg_replay_threshold (cfg_replay_threshold),
    .tx_credit_valid      (buffer_credit_valid),
    .tx_credit_count      (buffer_credit_count),
    .xbar_slot_valid      (xbar_slot_valid),
    .xbar_slot_data       (xbar_slot_data),
    .xbar_slot_link       (xbar_slot_link),
    .xbar_slot_class      (xbar_slot_class),
    .xbar_flush           (xbar_flush),
    .xbar_credit_valid    (xbar_credit_valid),
    .xbar_credit_count    (xbar_credit_count),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp)
  );

  // Own chains are stitched by the flow
  assign scan_out[OWN_SCAN_BASE +: TOP_OWN_SCAN_CHAINS] = '0;

endmodule
