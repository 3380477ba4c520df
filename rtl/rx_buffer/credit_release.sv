// ============================================================================
// credit_release.sv : slots drained per link and class, to transmit
// ============================================================================

module credit_release
  import kamenz_pkg::*;
(
  input  logic                      link_clk,
  input  logic                      link_rst_n,
  input  logic                      link_pin_rst_n,
  input  logic [1:0]                cfg_width,
  input  logic [GRAY_W*3*CREDIT_BANKS-1:0] read_count_gray,
  input  logic                      reset_echo,
  output logic [LINKS-1:0]          tx_credit_valid,
  output logic [12*LINKS-1:0]       tx_credit_count
);

  localparam int CLASSES = 3;
  localparam int BANKS   = CREDIT_BANKS;
  localparam int QUEUES  = CLASSES * BANKS;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic [GRAY_W*QUEUES-1:0] read_count_sync;
  logic                     echo_sync;

  sync_2ff #(
    .WIDTH (GRAY_W * QUEUES)
  ) u_read_count_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (read_count_gray),
    .q     (read_count_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_echo_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (reset_echo),
    .q     (echo_sync)
  );

  // ==========================================================================
  // Release enable
  // ==========================================================================

  // After a link reset nothing is released until the read side's own view of
  // the link reset has come back set and then clear. Only a link reset sets
  // it, and the read counts are cleared while it is set and stay at zero for
  // the reopen delay after it falls, so the first difference is taken from
  // zero. A reopening of the port cannot stand in for this, because it may
  // belong to an earlier flush that ended before this reset was seen.
  logic echo_seen;
  logic release_enable;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      echo_seen      <= 1'b0;
      release_enable <= 1'b0;
    end else begin
      if (echo_sync) begin
        echo_seen <= 1'b1;
      end
      if (echo_seen && !echo_sync) begin
        release_enable <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slots drained per bank queue
  // ==========================================================================

  // A read count advances by at most two between link cycles, and by a few
  // more across the reopening, so three bits of the binary count suffice.
  logic [2:0] count_low [QUEUES];
  logic [2:0] count_previous [QUEUES];
  logic [2:0] drained [QUEUES];

  always_ff @(posedge link_clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      count_low[queue][2] <= ^read_count_sync[GRAY_W*queue + 2 +: GRAY_W-2];
      count_low[queue][1] <= ^read_count_sync[GRAY_W*queue + 1 +: GRAY_W-1];
      count_low[queue][0] <= ^read_count_sync[GRAY_W*queue +: GRAY_W];
    end
  end

  always_ff @(posedge link_clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (!link_rst_n || !release_enable) begin
        count_previous[queue] <= '0;
      end else begin
        count_previous[queue] <= count_low[queue];
      end
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      drained[queue] = release_enable ? count_low[queue] - count_previous[queue] : 3'd0;
    end
  end

  // ==========================================================================
  // Sums per link and class
  // ==========================================================================

  // Own copy of the static width, so the crossing ends in one register
  logic [1:0] link_width;

  always_ff @(posedge link_clk) begin
    link_width <= cfg_width;
  end

  logic [3:0] pair_sum [4][CLASSES];
  logic [4:0] quad_sum [2][CLASSES];
  logic [5:0] all_sum  [CLASSES];
  logic [5:0] link_sum [LINKS][CLASSES];

  always_comb begin
    for (int cls = 0; cls < CLASSES; cls++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum[pair][cls] = 4'(drained[CLASSES*(2*pair) + cls]) + 4'(drained[CLASSES*(2*pair+1) + cls]);
      end
      for (int quad = 0; quad < 2; quad++) begin
        quad_sum[quad][cls] = 5'(pair_sum[2*quad][cls]) + 5'(pair_sum[2*quad+1][cls]);
      end
      all_sum[cls] = 6'(quad_sum[0][cls]) + 6'(quad_sum[1][cls]);
    end
  end

  always_ff @(posedge link_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        if (!link_rst_n) begin
          link_sum[link][cls] <= '0;
        end else begin
          case (link_width)
            WIDTH_X16: link_sum[link][cls] <= (link == 0) ? all_sum[cls] : 6'd0;
            WIDTH_X8:  link_sum[link][cls] <= (link < 2) ? 6'(quad_sum[link % 2][cls]) : 6'd0;
            default:   link_sum[link][cls] <= 6'(pair_sum[link][cls]);
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Release to the transmit layer
  // ==========================================================================

  // A field holds at most 15, so a larger count is carried into the next
  // cycles. The crossbar drains at most 8.8 slots per link cycle on average,
  // so the carry stays small.
  logic [7:0] carry [LINKS][CLASSES];
  logic [7:0] total [LINKS][CLASSES];
  logic [3:0] release_count [LINKS][CLASSES];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        total[link][cls] = carry[link][cls] + 8'(link_sum[link][cls]);
        if (total[link][cls] > 8'd15) begin
          release_count[link][cls] = 4'd15;
        end else begin
          release_count[link][cls] = total[link][cls][3:0];
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        if (!link_rst_n) begin
          carry[link][cls] <= '0;
        end else begin
          carry[link][cls] <= total[link][cls] - 8'(release_count[link][cls]);
        end
      end
    end
  end

  // The port register is held in reset from the pin's reset until the
  // registered one ends, so nothing computed in the cycle between them
  // leaves the partition
  always_ff @(posedge link_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!link_rst_n || !link_pin_rst_n) begin
        tx_credit_valid[link]          <= 1'b0;
        tx_credit_count[12*link +: 12] <= '0;
      end else begin
        tx_credit_valid[link] <= (release_count[link][0] != 4'd0) || (release_count[link][1] != 4'd0) || (release_count[link][2] != 4'd0);
        for (int cls = 0; cls < CLASSES; cls++) begin
          tx_credit_count[12*link + 4*cls +: 4] <= release_count[link][cls];
        end
      end
    end
  end

  // The carry never wraps
  always @(posedge link_clk) begin
    if (link_rst_n) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int cls = 0; cls < CLASSES; cls++) begin
          assert (9'(carry[link][cls]) + 9'(link_sum[link][cls]) < 9'd256);
        end
      end
    end
  end

endmodule
