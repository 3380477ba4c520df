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

  logic [GRAY_W-1:0] count;
  logic [GRAY_W-1:0] count_next;
  logic [GRAY_W-1:0] gray_next;

  assign count_next = count + 1'b1;
  assign gray_next  = count_next ^ (count_next >> 1);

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
    end else if (read) begin
      count           <= count_next;
      read_count_gray <= gray_next;
    end
  end

  // Equal Gray codes mean equal counts, so no decode is needed. The write
  // count only grows, so a comparison one cycle old never offers a slot early.
  always_ff @(posedge fabric_clk) begin
    if (link_in_reset) begin
      available <= 1'b0;
    end else if (read) begin
      available <= write_count_gray != gray_next;
    end else begin
      available <= write_count_gray != read_count_gray;
    end
  end

  // ==========================================================================
  // Row within the queue
  // ==========================================================================

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || link_in_reset) begin
      row <= row_first;
    end else if (read) begin
      if (row == row_last) begin
        row <= row_first;
      end else begin
        row <= row + 1'b1;
      end
    end
  end

endmodule
