// ============================================================================
// rx_control.sv : register block, status counters and credit release
// ============================================================================

module rx_control
  import kamenz_pkg::*;
(
  input  logic          link_clk,
  input  logic          fabric_clk,
  input  logic          link_rst_n,
  input  logic          fabric_rst_n,
  input  logic          link_pin_rst_n,
  input  logic          fabric_pin_rst_n,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  input  logic [19:0]   status_event,
  input  logic [191:0]  read_count_gray,
  input  logic          flush_active,

  output logic          cfg_link_enable,
  output logic [1:0]    cfg_width,
  output logic [5:0]    cfg_replay_threshold,
  output logic [7:0]    cfg_req_rows,
  output logic [7:0]    cfg_rwd_rows,
  output logic          link_in_reset,
  output logic [3:0]    tx_credit_valid,
  output logic [47:0]   tx_credit_count
);

  // ==========================================================================
  // Link reset status
  // ==========================================================================

  // The flag stays set for one cycle after the link reset ends, so that even
  // a one-cycle reset lasts longer than a fabric period and is always caught.
  logic link_reset_flag;
  logic link_reset_tail;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_reset_tail <= 1'b1;
      link_reset_flag <= 1'b1;
    end else begin
      link_reset_tail <= 1'b0;
      link_reset_flag <= link_reset_tail;
    end
  end

  // Not cleared by the fabric reset, so the status is right in the first
  // cycle after it
  sync_2ff #(
    .WIDTH (1)
  ) u_link_reset_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (link_reset_flag),
    .q     (link_in_reset)
  );

  // Read side's view of the link reset, returned to the credit release
  logic reset_echo_held;
  logic reset_echo;

  // The echo is held one cycle longer than the status. A synchronizer that
  // resolves late at both ends can shorten the status to one fabric cycle,
  // which the link clock could miss, and credit release would then never
  // restart.
  always_ff @(posedge fabric_clk) begin
    reset_echo_held <= link_in_reset;
    reset_echo      <= link_in_reset || reset_echo_held;
  end

  // ==========================================================================
  // Register block
  // ==========================================================================

  // The register block takes the pin's reset. It answers the first transfer
  // after a reset in the same cycle as the top's own logic would, and its
  // few flops sit beside the AHB-Lite pins.

  logic                    command_request;
  logic                    command_read;
  logic [LINKS*EVENTS-1:0] command_mask;
  logic                    command_acknowledge;
  logic [31:0]             counter_value;

  ahb_registers u_ahb_registers (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_pin_rst_n),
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
    .link_in_reset        (link_in_reset),
    .flush_active         (flush_active),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_width            (cfg_width),
    .cfg_replay_threshold (cfg_replay_threshold),
    .cfg_req_rows         (cfg_req_rows),
    .cfg_rwd_rows         (cfg_rwd_rows),
    .command_request      (command_request),
    .command_read         (command_read),
    .command_mask         (command_mask),
    .command_acknowledge  (command_acknowledge),
    .counter_value        (counter_value)
  );

  // ==========================================================================
  // Link domain
  // ==========================================================================

  status_counters u_status_counters (
    .link_clk            (link_clk),
    .link_rst_n          (link_rst_n),
    .link_pin_rst_n      (link_pin_rst_n),
    .status_event        (status_event),
    .command_request     (command_request),
    .command_read        (command_read),
    .command_mask        (command_mask),
    .command_acknowledge (command_acknowledge),
    .counter_value       (counter_value)
  );

  credit_release u_credit_release (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .link_pin_rst_n  (link_pin_rst_n),
    .cfg_width       (cfg_width),
    .read_count_gray (read_count_gray),
    .reset_echo      (reset_echo),
    .tx_credit_valid (tx_credit_valid),
    .tx_credit_count (tx_credit_count)
  );

endmodule
