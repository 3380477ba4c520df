// ============================================================================
// queue_read_pointer.sv : read count and row of one bank queue
// ============================================================================

module queue_read_pointer
  import kamenz_pkg::*;
(
  input  logic              fabric_clk,
  input  logic              fabric_rst_n,
  input  logic              link_in_reset,
  input  logic              read,
  input  logic [GRAY_W-1:0] write_count_gray,
  input  logic [6:0]        row_first,
  input  logic [6:0]        row_last,
  output logic              available,
  output logic [6:0]        row,
  output logic [GRAY_W-1:0] read_count_gray
);

  // The registers take the grant one cycle late, from read_sent, so that the
  // grant itself drives few loads. The current values are formed from the
  // registers and read_sent ahead of the allocation. Each queue registers
  // its own grant, so the copy drives only this queue's logic.
  logic              read_sent;
  logic [GRAY_W-1:0] count;
  logic [GRAY_W-1:0] count_current;
  logic [GRAY_W-1:0] count_after;
  logic [GRAY_W-1:0] gray_current;
  logic [GRAY_W-1:0] gray_after;
  logic [6:0]        row_stored;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      read_sent <= 1'b0;
    end else begin
      read_sent <= read;
    end
  end

  assign count_current = count + GRAY_W'(read_sent);
  assign count_after   = count_current + 1'b1;
  assign gray_current  = count_current ^ (count_current >> 1);
  assign gray_after    = count_after ^ (count_after >> 1);

  // ==========================================================================
  // Read count
  // ==========================================================================

  // The count is cleared only while the link domain is in reset. A fabric
  // reset alone leaves it unchanged until the link reset that follows, so the
  // link side never samples it in mid-jump while its credit release runs.
  always_ff @(posedge fabric_clk) begin
    if (link_in_reset) begin
      count           <= '0;
      read_count_gray <= '0;
    end else begin
      count           <= count_current;
      read_count_gray <= gray_current;
    end
  end

  // Equal Gray codes mean equal counts, so no decode is needed. The write
  // count only grows, so a comparison one cycle old never offers a slot early.
  // Both outcomes of this cycle's grant are registered, and a copy of the
  // grant one cycle later picks one. The grant then reaches no comparison,
  // which keeps the allocation loop to one mux.
  //
  // read_pick is that copy. It drives the mux alone, because read_sent also
  // drives the count and row adders. It has no reset, so that synthesis
  // cannot merge it with read_sent. The grant is low while the fabric reset
  // is asserted, so read_pick equals read_sent from the reset's first edge on.
  logic read_pick;
  logic available_if_read;
  logic available_if_idle;

  always_ff @(posedge fabric_clk) begin
    read_pick <= read;
  end

  always_ff @(posedge fabric_clk) begin
    if (link_in_reset) begin
      available_if_read <= 1'b0;
      available_if_idle <= 1'b0;
    end else begin
      available_if_read <= write_count_gray != gray_after;
      available_if_idle <= write_count_gray != gray_current;
    end
  end

  assign available = read_pick ? available_if_read : available_if_idle;

  // ==========================================================================
  // Row within the queue
  // ==========================================================================

  always_comb begin
    row = row_stored;
    if (read_sent && (row_stored == row_last)) begin
      row = row_first;
    end else if (read_sent) begin
      row = row_stored + 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || link_in_reset) begin
      row_stored <= row_first;
    end else begin
      row_stored <= row;
    end
  end

endmodule
