// ============================================================================
// crossbar_credits.sv : crossbar credit counters per link and class
// ============================================================================

module crossbar_credits
  import kamenz_pkg::*;
(
  input  logic                      fabric_clk,
  input  logic                      fabric_rst_n,
  input  logic                      fabric_pin_rst_n,
  input  logic [1:0]                cfg_width,
  input  logic [3*LINKS-1:0]        xbar_credit_valid,
  input  logic [4*3*LINKS-1:0]      xbar_credit_count,
  input  logic [3*CREDIT_BANKS-1:0] grant,
  output logic [3*LINKS*8-1:0]      credit_limit
);

  localparam int CLASSES  = 3;
  localparam int QUEUES   = CLASSES * LINKS;
  localparam int CREDIT_W = 10;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The return is also kept as a thermometer, so that it can join the read
  // limit in the cycle after it arrives. This register takes the pin's
  // reset, so a return in the first cycle after the reset is counted.
  logic [QUEUES-1:0]   return_valid;
  logic [4*QUEUES-1:0] return_count;
  logic [8*QUEUES-1:0] return_level;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_pin_rst_n) begin
      return_valid <= '0;
      return_level <= '0;
    end else begin
      return_valid <= xbar_credit_valid;
      for (int queue = 0; queue < QUEUES; queue++) begin
        for (int level = 0; level < 8; level++) begin
          return_level[8*queue + level] <= xbar_credit_valid[queue] && (xbar_credit_count[4*queue +: 4] > 4'(level));
        end
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    return_count <= xbar_credit_count;
  end

  // ==========================================================================
  // Slots sent per link and class
  // ==========================================================================

  // The grants are registered here rather than taken from the read side's
  // copy, whose other loads lie along the credit macro row
  logic [3*CREDIT_BANKS-1:0] sent;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      sent <= '0;
    end else begin
      sent <= grant;
    end
  end

  logic [1:0] pair_sum [4][CLASSES];
  logic [2:0] quad_sum [2][CLASSES];
  logic [3:0] all_sum  [CLASSES];
  logic [3:0] sent_count [QUEUES];

  always_comb begin
    for (int cls = 0; cls < CLASSES; cls++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum[pair][cls] = 2'(sent[CLASSES*(2*pair) + cls]) + 2'(sent[CLASSES*(2*pair+1) + cls]);
      end
      for (int quad = 0; quad < 2; quad++) begin
        quad_sum[quad][cls] = 3'(pair_sum[2*quad][cls]) + 3'(pair_sum[2*quad+1][cls]);
      end
      all_sum[cls] = 4'(quad_sum[0][cls]) + 4'(quad_sum[1][cls]);
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        case (cfg_width)
          WIDTH_X16: sent_count[CLASSES*link + cls] = (link == 0) ? all_sum[cls] : 4'd0;
          WIDTH_X8:  sent_count[CLASSES*link + cls] = (link < 2) ? 4'(quad_sum[link % 2][cls]) : 4'd0;
          default:   sent_count[CLASSES*link + cls] = 4'(pair_sum[link][cls]);
        endcase
      end
    end
  end

  // ==========================================================================
  // Credit counters and read limits
  // ==========================================================================

  // The counter lags the grants by one cycle, so the limit for the next
  // cycle assumes that the current cycle uses its whole limit. This keeps
  // the subtraction out of the allocation path. The registered return is
  // added to the limit on its way to the allocator, so a returned credit is
  // used one cycle earlier than the counter could offer it.
  logic [CREDIT_W-1:0] credit [QUEUES];
  logic [3:0]          limit_count [QUEUES];
  logic [7:0]          limit_level [QUEUES];
  logic [4:0]          used_count [QUEUES];
  logic [CREDIT_W-1:0] credit_next [QUEUES];
  logic [CREDIT_W:0]   spare [QUEUES];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      used_count[queue]  = 5'(limit_count[queue]) + (return_valid[queue] ? 5'(return_count[4*queue +: 4]) : 5'd0);
      if (used_count[queue] > 5'd8) begin
        used_count[queue] = 5'd8;
      end
      credit_next[queue] = credit[queue] + (return_valid[queue] ? CREDIT_W'(return_count[4*queue +: 4]) : '0) - CREDIT_W'(sent_count[queue]);
      spare[queue]       = {1'b0, credit_next[queue]} - (CREDIT_W+1)'(used_count[queue]);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        credit[queue]      <= '0;
        limit_count[queue] <= '0;
        limit_level[queue] <= '0;
      end
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        credit[queue] <= credit_next[queue];
        if (spare[queue][CREDIT_W:3] != '0) begin
          limit_count[queue] <= 4'd8;
        end else begin
          limit_count[queue] <= 4'(spare[queue][2:0]);
        end
        for (int more = 0; more < 8; more++) begin
          limit_level[queue][more] <= (spare[queue][CREDIT_W:3] != '0) || (spare[queue][2:0] > 3'(more));
        end
      end
    end
  end

  // Limit plus return, as thermometers: at least more+1 credits when either
  // part alone has them or the two together do
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int more = 0; more < 8; more++) begin
        credit_limit[8*queue + more] = limit_level[queue][more] | return_level[8*queue + more];
        for (int part = 0; part < more; part++) begin
          credit_limit[8*queue + more] = credit_limit[8*queue + more] | (limit_level[queue][part] & return_level[8*queue + more - 1 - part]);
        end
      end
    end
  end

  // No queue sends past its credits, and no return overflows the counter
  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        assert (!spare[queue][CREDIT_W]);
        assert ({1'b0, credit[queue]} + (CREDIT_W+1)'(return_count[4*queue +: 4]) < (CREDIT_W+1)'(1 << CREDIT_W) || !return_valid[queue]);
      end
    end
  end

endmodule
