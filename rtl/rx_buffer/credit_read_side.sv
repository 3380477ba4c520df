// ============================================================================
// credit_read_side.sv : credit-buffer read side and crossbar port
// ============================================================================

module credit_read_side
  import kamenz_pkg::*;
(
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          fabric_pin_rst_n,
  input  logic          link_in_reset,
  input  logic [1:0]    cfg_width,
  input  logic [7:0]    cfg_req_rows,
  input  logic [7:0]    cfg_rwd_rows,
  input  logic [191:0]  write_count_gray,
  output logic [7:0]    bank_read_enable,
  output logic [55:0]   bank_read_row,
  input  logic [1023:0] bank_read_data,
  output logic [191:0]  read_count_gray,
  output logic          flush_active,
  output logic [7:0]    xbar_slot_valid,
  output logic [1023:0] xbar_slot_data,
  output logic [15:0]   xbar_slot_link,
  output logic [15:0]   xbar_slot_class,
  output logic [3:0]    xbar_flush,
  input  logic [11:0]   xbar_credit_valid,
  input  logic [47:0]   xbar_credit_count
);

  localparam int CLASSES       = 3;
  localparam int BANKS         = CREDIT_BANKS;
  localparam int QUEUES        = CLASSES * BANKS;
  localparam int REOPEN_CYCLES = 6;

  // ==========================================================================
  // Port state
  // ==========================================================================

  // After a fabric reset the port stays closed until the link reset that the
  // cleared LINK_ENABLE causes has been seen and has ended. The reopen delay
  // keeps flush_active high for several link cycles, lets the cleared read
  // counts settle in the link domain before it may release credits again,
  // and keeps this reopening apart from an earlier one in the link side's
  // view.
  logic       wait_for_link_reset;
  logic [2:0] reopen_count;
  logic       port_closed;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      wait_for_link_reset <= 1'b1;
      reopen_count        <= 3'(REOPEN_CYCLES);
    end else begin
      if (link_in_reset) begin
        wait_for_link_reset <= 1'b0;
      end
      if (wait_for_link_reset || link_in_reset) begin
        reopen_count <= 3'(REOPEN_CYCLES);
      end else if (reopen_count != 3'd0) begin
        reopen_count <= reopen_count - 1'b1;
      end
    end
  end

  // link_in_reset closes the port in the cycle it arrives. The write counts
  // that the same link reset clears need one more register stage to reach
  // the allocation, so a count caught in mid-jump is never acted on.
  assign port_closed = !fabric_rst_n || wait_for_link_reset || link_in_reset || (reopen_count != 3'd0);

  // Registers seen at the ports, flush_active through STATUS, are held in
  // reset from the pin's reset until the registered one ends
  logic port_rst_n;

  assign port_rst_n = fabric_rst_n && fabric_pin_rst_n;

  always_ff @(posedge fabric_clk) begin
    if (!port_rst_n) begin
      flush_active <= 1'b1;
    end else begin
      flush_active <= port_closed;
    end
  end

  // ==========================================================================
  // Write count synchronizers
  // ==========================================================================

  logic [191:0] write_count_sync;

  sync_2ff #(
    .WIDTH (192)
  ) u_write_count_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n && !link_in_reset),
    .d     (write_count_gray),
    .q     (write_count_sync)
  );

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  logic [6:0]        row_first [CLASSES];
  logic [6:0]        row_last  [CLASSES];
  logic [QUEUES-1:0] available;
  logic [QUEUES-1:0] grant;
  logic [QUEUES-1:0] grant_sent;
  logic [6:0]        row [QUEUES];

  assign row_first[0] = 7'd0;
  assign row_first[1] = 7'(cfg_req_rows);
  assign row_first[2] = 7'(cfg_req_rows + cfg_rwd_rows);
  assign row_last[0]  = 7'(cfg_req_rows - 8'd1);
  assign row_last[1]  = 7'(cfg_req_rows + cfg_rwd_rows - 8'd1);
  assign row_last[2]  = 7'(CREDIT_DEPTH - 1);

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    queue_read_pointer u_pointer (
      .fabric_clk       (fabric_clk),
      .fabric_rst_n     (fabric_rst_n),
      .link_in_reset    (link_in_reset),
      .read             (grant[queue]),
      .write_count_gray (write_count_sync[GRAY_W*queue +: GRAY_W]),
      .row_first        (row_first[queue % CLASSES]),
      .row_last         (row_last[queue % CLASSES]),
      .available        (available[queue]),
      .row              (row[queue]),
      .read_count_gray  (read_count_gray[GRAY_W*queue +: GRAY_W])
    );
  end

  // ==========================================================================
  // Allocation and crossbar credits
  // ==========================================================================

  logic [3*LINKS*8-1:0] credit_limit;

  read_allocator u_read_allocator (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .link_in_reset (link_in_reset),
    .open          (!port_closed),
    .cfg_width     (cfg_width),
    .available     (available),
    .credit_limit  (credit_limit),
    .grant         (grant)
  );

  crossbar_credits u_crossbar_credits (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .fabric_pin_rst_n  (fabric_pin_rst_n),
    .cfg_width         (cfg_width),
    .xbar_credit_valid (xbar_credit_valid),
    .xbar_credit_count (xbar_credit_count),
    .grant             (grant),
    .credit_limit      (credit_limit)
  );

  // ==========================================================================
  // Macro read
  // ==========================================================================

  logic [6:0] row_selected [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      row_selected[bank] = '0;
      for (int cls = 0; cls < CLASSES; cls++) begin
        row_selected[bank] = row_selected[bank] | ({7{grant[CLASSES*bank + cls]}} & row[CLASSES*bank + cls]);
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      grant_sent <= '0;
    end else begin
      grant_sent <= grant;
    end
  end

  always_ff @(posedge fabric_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read_row[7*bank +: 7] <= row_selected[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read_enable[bank] = grant_sent[CLASSES*bank +: CLASSES] != '0;
    end
  end

  // ==========================================================================
  // Lane pipeline
  // ==========================================================================

  // Lane i carries bank i. A flush reaches xbar_flush with the same delay as
  // a grant reaches xbar_slot_valid, so slots already read leave before the
  // flush and every credit they took is returned by the crossbar.
  logic [7:0]  read_valid;
  logic [15:0] read_class;
  logic [15:0] bank_link;
  logic        closed_read;
  logic        closed_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      case (cfg_width)
        WIDTH_X16: bank_link[2*bank +: 2] = 2'd0;
        WIDTH_X8:  bank_link[2*bank +: 2] = 2'(bank / 4);
        default:   bank_link[2*bank +: 2] = 2'(bank / 2);
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      read_valid  <= '0;
      closed_read <= 1'b1;
      closed_data <= 1'b1;
    end else begin
      read_valid  <= bank_read_enable;
      closed_read <= port_closed;
      closed_data <= closed_read;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!port_rst_n) begin
      xbar_slot_valid <= '0;
      xbar_flush      <= '1;
    end else begin
      xbar_slot_valid <= read_valid;
      xbar_flush      <= {LINKS{closed_data}};
    end
  end

  always_ff @(posedge fabric_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_class[2*bank +: 2] <= {grant_sent[CLASSES*bank + 2], grant_sent[CLASSES*bank + 1]};
    end
    xbar_slot_class <= read_class;
    xbar_slot_link  <= bank_link;
    xbar_slot_data  <= bank_read_data;
  end

  // A slot and a flush never meet on the port
  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      assert (!(closed_data && (read_valid != '0)));
    end
  end

endmodule
