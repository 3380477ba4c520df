// ============================================================================
// link_outputs.sv : engine to link mapping and transmit-layer registers
// ============================================================================

module link_outputs
  import kamenz_pkg::*;
(
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic [1:0]             cfg_width,
  input  logic [3:0]             engine_release_valid,
  input  logic [3:0][SEQ_W-1:0]  engine_release_seq,
  input  logic [3:0]             engine_ack_valid,
  input  logic [3:0][SEQ_W-1:0]  engine_ack_seq,
  input  logic [3:0]             engine_nak_valid,
  input  logic [3:0][SEQ_W-1:0]  engine_nak_seq,
  input  logic [3:0]             engine_replay_valid,
  input  logic [3:0][SEQ_W-1:0]  engine_replay_seq,
  input  logic [3:0]             engine_rx_credit_valid,
  input  logic [3:0][15:0]       engine_rx_credit,
  input  logic [3:0][EVENTS-1:0] engine_status_event,
  input  logic [3:0]             buffer_credit_valid,
  input  logic [3:0][11:0]       buffer_credit_count,
  output logic [3:0]             release_valid,
  output logic [3:0][SEQ_W-1:0]  release_seq,
  output logic [3:0][EVENTS-1:0] status_event,
  output logic [3:0]             tx_ack_valid,
  output logic [3:0][SEQ_W-1:0]  tx_ack_seq,
  output logic [3:0]             tx_nak_valid,
  output logic [3:0][SEQ_W-1:0]  tx_nak_seq,
  output logic [3:0]             tx_replay_valid,
  output logic [3:0][SEQ_W-1:0]  tx_replay_seq,
  output logic [3:0]             tx_rx_credit_valid,
  output logic [3:0][15:0]       tx_rx_credit,
  output logic [3:0]             tx_credit_valid,
  output logic [3:0][11:0]       tx_credit_count
);

  // ==========================================================================
  // Width
  // ==========================================================================

  // WIDTH crosses from the fabric clock into this register, a short wire
  // from its users, as in the receive buffer (specification section 11). It
  // changes only while the link domain is held in reset (section 12.3), and
  // that domain leaves reset at least two link cycles after the field has
  // crossed, so one stage is enough.
  logic [1:0] width_q;
  logic       width_x8;
  logic       width_x4;

  always_ff @(posedge link_clk) begin
    width_q <= cfg_width;
  end

  assign width_x8  = (width_q == WIDTH_X8);
  assign width_x4  = (width_q == WIDTH_X4);

  // Pulses are forced low on links that the width leaves unused, while words
  // only follow the same select.
  typedef struct packed {
    logic              release_valid;
    logic              ack_valid;
    logic              nak_valid;
    logic              replay_valid;
    logic              rx_credit_valid;
    logic [EVENTS-1:0] status_event;
  } link_pulse_t;

  typedef struct packed {
    logic [SEQ_W-1:0] release_seq;
    logic [SEQ_W-1:0] ack_seq;
    logic [SEQ_W-1:0] nak_seq;
    logic [SEQ_W-1:0] replay_seq;
    logic [15:0]      rx_credit;
  } link_word_t;

  link_pulse_t [3:0] engine_pulse;
  link_word_t  [3:0] engine_word;
  link_pulse_t [3:0] link_pulse;
  link_word_t  [3:0] link_word;
  link_pulse_t [3:0] link_pulse_q;
  link_word_t  [3:0] link_word_q;

  // ==========================================================================
  // Engine bundles
  // ==========================================================================

  for (genvar e = 0; e < 4; e++) begin : g_engine
    assign engine_pulse[e].release_valid   = engine_release_valid[e];
    assign engine_pulse[e].ack_valid       = engine_ack_valid[e];
    assign engine_pulse[e].nak_valid       = engine_nak_valid[e];
    assign engine_pulse[e].replay_valid    = engine_replay_valid[e];
    assign engine_pulse[e].rx_credit_valid = engine_rx_credit_valid[e];
    assign engine_pulse[e].status_event    = engine_status_event[e];
    assign engine_word[e].release_seq      = engine_release_seq[e];
    assign engine_word[e].ack_seq          = engine_ack_seq[e];
    assign engine_word[e].nak_seq          = engine_nak_seq[e];
    assign engine_word[e].replay_seq       = engine_replay_seq[e];
    assign engine_word[e].rx_credit        = engine_rx_credit[e];
  end

  // ==========================================================================
  // Engine to link
  // ==========================================================================

  // Link 0 is engine 0 at every width, link 1 is engine 2 at x8 and engine 1
  // at x4, and links 2 and 3 exist only at x4.
  assign link_pulse[0] = engine_pulse[0];
  assign link_pulse[1] = width_x8 ? engine_pulse[2] : (width_x4 ? engine_pulse[1] : '0);
  assign link_pulse[2] = width_x4 ? engine_pulse[2] : '0;
  assign link_pulse[3] = width_x4 ? engine_pulse[3] : '0;

  assign link_word[0] = engine_word[0];
  assign link_word[1] = width_x8 ? engine_word[2] : engine_word[1];
  assign link_word[2] = engine_word[2];
  assign link_word[3] = engine_word[3];

  // ==========================================================================
  // Link registers
  // ==========================================================================

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_pulse_q    <= '0;
      tx_credit_valid <= '0;
    end else begin
      link_pulse_q    <= link_pulse;
      tx_credit_valid <= buffer_credit_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    link_word_q     <= link_word;
    tx_credit_count <= buffer_credit_count;
  end

  for (genvar k = 0; k < 4; k++) begin : g_link
    assign release_valid[k]      = link_pulse_q[k].release_valid;
    assign tx_ack_valid[k]       = link_pulse_q[k].ack_valid;
    assign tx_nak_valid[k]       = link_pulse_q[k].nak_valid;
    assign tx_replay_valid[k]    = link_pulse_q[k].replay_valid;
    assign tx_rx_credit_valid[k] = link_pulse_q[k].rx_credit_valid;
    assign status_event[k]       = link_pulse_q[k].status_event;
    assign release_seq[k]        = link_word_q[k].release_seq;
    assign tx_ack_seq[k]         = link_word_q[k].ack_seq;
    assign tx_nak_seq[k]         = link_word_q[k].nak_seq;
    assign tx_replay_seq[k]      = link_word_q[k].replay_seq;
    assign tx_rx_credit[k]       = link_word_q[k].rx_credit;
  end

endmodule
