// ============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import kamenz_pkg::*;

  localparam int RESET_CYCLES  = 20;
  localparam int ENABLE_CYCLES = 10;
  localparam int RUN_CYCLES    = 400;

  localparam logic [11:0] REG_CTRL   = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;

  // LINK_ENABLE with the default width (x16) and replay threshold
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0605;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                        link_clk = 1'b0;
  logic                        fabric_clk = 1'b0;
  logic                        link_reset_drive;
  logic                        fabric_reset_drive;
  wire                         link_rst_n;
  wire                         fabric_rst_n;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]  scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;
  logic [1023:0]               phy_rx_data = '0;
  logic [15:0]                 phy_rx_valid = '0;
  logic [15:0]                 phy_rx_flit_start = '0;
  logic [3:0]                  tx_ack_valid;
  logic [39:0]                 tx_ack_seq;
  logic [3:0]                  tx_nak_valid;
  logic [39:0]                 tx_nak_seq;
  logic [3:0]                  tx_replay_valid;
  logic [39:0]                 tx_replay_seq;
  logic [3:0]                  tx_credit_valid;
  logic [47:0]                 tx_credit_count;
  logic [3:0]                  tx_rx_credit_valid;
  logic [63:0]                 tx_rx_credit;
  logic [7:0]                  xbar_slot_valid;
  logic [1023:0]               xbar_slot_data;
  logic [15:0]                 xbar_slot_link;
  logic [15:0]                 xbar_slot_class;
  logic [3:0]                  xbar_flush;
  logic [11:0]                 xbar_credit_valid = '0;
  logic [47:0]                 xbar_credit_count = '0;
  logic                        ahb_hsel = 1'b0;
  logic [11:0]                 ahb_haddr = '0;
  logic [1:0]                  ahb_htrans = 2'b00;
  logic                        ahb_hwrite = 1'b0;
  logic [2:0]                  ahb_hsize = 3'd2;
  logic [31:0]                 ahb_hwdata = '0;
  logic                        ahb_hready = 1'b1;
  logic [31:0]                 ahb_hrdata;
  logic                        ahb_hreadyout;
  logic                        ahb_hresp;

  // The reset pins pass through reset_x_pins, which a bad case replaces
  reset_x_pins u_pins (
    .link_reset_drive   (link_reset_drive),
    .fabric_reset_drive (fabric_reset_drive),
    .link_rst_n         (link_rst_n),
    .fabric_rst_n       (fabric_rst_n)
  );

  kamenz_rxp dut (
    .link_clk           (link_clk),
    .fabric_clk         (fabric_clk),
    .link_rst_n         (link_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_flit_start  (phy_rx_flit_start),
    .tx_ack_valid       (tx_ack_valid),
    .tx_ack_seq         (tx_ack_seq),
    .tx_nak_valid       (tx_nak_valid),
    .tx_nak_seq         (tx_nak_seq),
    .tx_replay_valid    (tx_replay_valid),
    .tx_replay_seq      (tx_replay_seq),
    .tx_credit_valid    (tx_credit_valid),
    .tx_credit_count    (tx_credit_count),
    .tx_rx_credit_valid (tx_rx_credit_valid),
    .tx_rx_credit       (tx_rx_credit),
    .xbar_slot_valid    (xbar_slot_valid),
    .xbar_slot_data     (xbar_slot_data),
    .xbar_slot_link     (xbar_slot_link),
    .xbar_slot_class    (xbar_slot_class),
    .xbar_flush         (xbar_flush),
    .xbar_credit_valid  (xbar_credit_valid),
    .xbar_credit_count  (xbar_credit_count),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.5 link_clk = ~link_clk;
  always #0.4545 fabric_clk = ~fabric_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Sampled at the falling edge of their own clock, from the end of reset
  logic checking = 1'b0;
  int   link_samples = 0;
  int   fabric_samples = 0;
  int   unknown_samples = 0;

  task automatic check_output(string name, logic [7:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_samples++;
        if (unknown_samples <= 20) begin
          $display("RESET_X: %s[%0d] is %b at %0t", name, bit_index, value[bit_index], $time);
        end
      end
    end
  endtask

  always @(negedge link_clk) begin
    if (checking) begin
      link_samples++;
      check_output("tx_ack_valid", tx_ack_valid, 4);
      check_output("tx_nak_valid", tx_nak_valid, 4);
      check_output("tx_replay_valid", tx_replay_valid, 4);
      check_output("tx_credit_valid", tx_credit_valid, 4);
      check_output("tx_rx_credit_valid", tx_rx_credit_valid, 4);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_samples++;
      check_output("xbar_slot_valid", xbar_slot_valid, 8);
      check_output("xbar_flush", xbar_flush, 4);
      check_output("ahb_hreadyout", ahb_hreadyout, 1);
      check_output("ahb_hresp", ahb_hresp, 1);
    end
  end

  // ==========================================================================
  // AHB-Lite
  // ==========================================================================

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_value);
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
    end
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
    end
    read_value = ahb_hrdata;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] unused;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    link_reset_drive   = 1'b0;
    fabric_reset_drive = 1'b0;
    repeat (RESET_CYCLES) @(posedge link_clk);

    // Both resets end together, and every control output must be known from
    // then on
    #0.2;
    link_reset_drive   = 1'b1;
    fabric_reset_drive = 1'b1;
    checking           = 1'b1;

    // Release the link domain, which a fabric reset leaves held
    repeat (ENABLE_CYCLES) @(posedge fabric_clk);
    ahb_transfer(1'b1, REG_CTRL, CTRL_ENABLE, unused);
    repeat (RUN_CYCLES) @(posedge link_clk);
    ahb_transfer(1'b0, REG_STATUS, '0, status);
    $display("RESET_X: STATUS reads %h after the link domain was enabled", status);

    if (link_samples == 0 || fabric_samples == 0) begin
      $display("RESET_X FAIL: no outputs were sampled");
      $fatal(1);
    end
    if (unknown_samples != 0) begin
      $display("RESET_X FAIL: %0d unknown control output bits over %0d link and %0d fabric cycles",
               unknown_samples, link_samples, fabric_samples);
      $fatal(1);
    end
    if (status[1:0] !== 2'b00) begin
      $display("RESET_X FAIL: STATUS %h, the link domain did not leave reset", status);
      $fatal(1);
    end
    $display("RESET_X PASS: control outputs known over %0d link and %0d fabric cycles after reset",
             link_samples, fabric_samples);
    $finish;
  end

  // Watchdog
  initial begin
    #10000;
    $display("RESET_X FAIL: watchdog, with %0d unknown control output bits seen", unknown_samples);
    $fatal(1);
  end

endmodule
