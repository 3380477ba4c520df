// ============================================================================
// read_allocator.sv : credit-bank read grants per fabric cycle
// ============================================================================

module read_allocator
  import kamenz_pkg::*;
(
  input  logic                         fabric_clk,
  input  logic                         fabric_rst_n,
  input  logic                         link_in_reset,
  input  logic                         open,
  input  logic [1:0]                   cfg_width,
  input  logic [3*CREDIT_BANKS-1:0]    available,
  input  logic [3*LINKS*8-1:0]         credit_limit,
  output logic [3*CREDIT_BANKS-1:0]    grant
);

  localparam int CLASSES = 3;
  localparam int BANKS   = CREDIT_BANKS;

  // ==========================================================================
  // Bank segments
  // ==========================================================================

  logic [BANKS-1:0] same_segment [BANKS];
  logic [BANKS-1:0] segment_start;
  logic [BANKS-1:0] segment_wrap [BANKS];
  logic [1:0]       bank_link [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        case (cfg_width)
          WIDTH_X16: same_segment[bank][other] = 1'b1;
          WIDTH_X8:  same_segment[bank][other] = (bank / 4) == (other / 4);
          default:   same_segment[bank][other] = (bank / 2) == (other / 2);
        endcase
        case (cfg_width)
          WIDTH_X16: segment_wrap[bank][other] = (bank == 0) && (other == 7);
          WIDTH_X8:  segment_wrap[bank][other] = (bank % 4 == 0) && (other == bank + 3);
          default:   segment_wrap[bank][other] = (bank % 2 == 0) && (other == bank + 1);
        endcase
      end
      case (cfg_width)
        WIDTH_X16: segment_start[bank] = bank == 0;
        WIDTH_X8:  segment_start[bank] = bank % 4 == 0;
        default:   segment_start[bank] = bank % 2 == 0;
      endcase
      case (cfg_width)
        WIDTH_X16: bank_link[bank] = 2'd0;
        WIDTH_X8:  bank_link[bank] = 2'(bank / 4);
        default:   bank_link[bank] = 2'(bank / 2);
      endcase
    end
  end

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  // One bit per link and class marks the bank holding the queue's next slot
  logic [3*BANKS-1:0] head;
  logic [3*BANKS-1:0] head_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        logic arrive;
        arrive = 1'b0;
        for (int other = 0; other < BANKS; other++) begin
          arrive = arrive | (segment_wrap[bank][other] & grant[CLASSES*other + cls]);
        end
        if (!segment_start[bank] && bank > 0) begin
          arrive = grant[CLASSES*(bank-1) + cls] & ~grant[CLASSES*bank + cls];
        end
        head_next[CLASSES*bank + cls] = (head[CLASSES*bank + cls] & ~grant[CLASSES*bank + cls]) | arrive;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || link_in_reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        head[CLASSES*bank +: CLASSES] <= {CLASSES{segment_start[bank]}};
      end
    end else begin
      head <= head_next;
    end
  end

  // ==========================================================================
  // Runs from each head
  // ==========================================================================

  // A queue may take the banks from its head up to the end of its segment
  // while each holds a slot and credits last. Runs never wrap, so the slots
  // of one queue sit on increasing lanes in slot order.
  logic [7:0]         bank_limit [BANKS][CLASSES];
  logic [3*BANKS-1:0] run;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        bank_limit[bank][cls] = credit_limit[8*(CLASSES*bank_link[bank] + cls) +: 8];
      end
    end
  end

  always_comb begin
    run = '0;
    for (int cls = 0; cls < CLASSES; cls++) begin
      for (int first = 0; first < BANKS; first++) begin
        logic filled;
        filled = head[CLASSES*first + cls];
        for (int bank = first; bank < BANKS; bank++) begin
          filled                  = filled & available[CLASSES*bank + cls] & same_segment[first][bank];
          run[CLASSES*bank + cls] = run[CLASSES*bank + cls] | (filled & bank_limit[first][cls][bank-first]);
        end
      end
    end
  end

  // ==========================================================================
  // Order between the classes of a link
  // ==========================================================================

  // The queue whose head is nearest the segment start goes first, lower class
  // on a tie. A queue is blocked when an earlier queue's run covers its head.
  // Later runs cannot reach back into an earlier one, so no run is cut short.
  logic [BANKS-1:0] head_before [CLASSES];
  logic             earlier [BANKS][CLASSES][CLASSES];
  logic             covers  [BANKS][CLASSES][CLASSES];
  logic [BANKS-1:0] blocked [CLASSES];

  always_comb begin
    for (int cls = 0; cls < CLASSES; cls++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        head_before[cls][bank] = 1'b0;
        for (int other = 0; other < bank; other++) begin
          head_before[cls][bank] = head_before[cls][bank] | (head[CLASSES*other + cls] & same_segment[bank][other]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int first = 0; first < CLASSES; first++) begin
        for (int second = 0; second < CLASSES; second++) begin
          earlier[bank][first][second] = 1'b0;
          covers[bank][first][second]  = 1'b0;
          for (int other = 0; other < BANKS; other++) begin
            if (first < second) begin
              earlier[bank][first][second] = earlier[bank][first][second] | (same_segment[bank][other] & head[CLASSES*other + second] & (head_before[first][other] | head[CLASSES*other + first]));
            end else begin
              earlier[bank][first][second] = earlier[bank][first][second] | (same_segment[bank][other] & head[CLASSES*other + second] & head_before[first][other]);
            end
            covers[bank][first][second] = covers[bank][first][second] | (same_segment[bank][other] & head[CLASSES*other + second] & run[CLASSES*other + first]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int cls = 0; cls < CLASSES; cls++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        blocked[cls][bank] = 1'b0;
        for (int ahead = 0; ahead < CLASSES; ahead++) begin
          if (ahead != cls) begin
            blocked[cls][bank] = blocked[cls][bank] | (earlier[bank][ahead][cls] & covers[bank][ahead][cls] & ~(earlier[bank][3-cls-ahead][ahead] & covers[bank][3-cls-ahead][ahead]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        grant[CLASSES*bank + cls] = open & run[CLASSES*bank + cls] & ~blocked[cls][bank];
      end
    end
  end

  // One read per bank and cycle
  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(grant[CLASSES*bank] & grant[CLASSES*bank + 1]) && !(grant[CLASSES*bank] & grant[CLASSES*bank + 2]) && !(grant[CLASSES*bank + 1] & grant[CLASSES*bank + 2]));
      end
    end
  end

endmodule
