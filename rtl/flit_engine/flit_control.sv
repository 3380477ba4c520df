// ============================================================================
// flit_control.sv : flit tracking through the engine pipeline
// ============================================================================

module flit_control
  import kamenz_pkg::*;
(
  input  logic       link_clk,
  input  logic       link_rst_n,
  input  logic [1:0] cfg_width,

  input  logic       check_valid,
  input  logic       check_last,

  output logic       pair_complete,
  output logic       syndrome_valid,
  output logic       locate_valid,
  output logic       first_load,
  output logic       second_soon,
  output logic       second_load
);

  logic       first_seen;
  logic [3:1] first_delay;

  // A beat 1 makes a flit only after a beat 0
  assign pair_complete = check_valid && check_last && first_seen;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      first_seen     <= 1'b0;
      syndrome_valid <= 1'b0;
      locate_valid   <= 1'b0;
      first_load     <= 1'b0;
      first_delay    <= '0;
      second_load    <= 1'b0;
    end else begin
      if (check_valid) begin
        first_seen <= !check_last;
      end
      syndrome_valid <= pair_complete;
      locate_valid   <= syndrome_valid;
      first_load     <= locate_valid;
      first_delay    <= {first_delay[2:1], first_load};
      second_load    <= second_soon;
    end
  end

  // Beat 1 leaves 16/W cycles after beat 0, and is announced a cycle ahead
  always_comb begin
    case (cfg_width)
      WIDTH_X16: second_soon = first_load;
      WIDTH_X8:  second_soon = first_delay[1];
      default:   second_soon = first_delay[3];
    endcase
  end

endmodule
