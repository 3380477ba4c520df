// ============================================================================
// output_stage.sv : engine output register and merge handshake
// ============================================================================

module output_stage
  import kamenz_pkg::*;
(
  input  logic              link_clk,
  input  logic              link_rst_n,
  input  logic              test_mode,

  input  logic              first_load,
  input  logic              second_load,
  input  logic [BEAT_W-1:0] corrected_beat,
  input  logic [SEQ_W-1:0]  flit_seq,
  input  logic [1:0]        first_action,
  input  logic [1:0]        final_action,
  input  logic              final_good,

  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_last,
  output logic [BEAT_W-1:0] out_beat,
  output logic [SEQ_W-1:0]  out_seq,
  output logic [1:0]        out_action,
  output logic              out_good
);

  logic beat_clk;
  logic load;

  assign load = first_load || second_load;

  // Beat register
  clock_gate u_beat_gate (
    .clk_in    (link_clk),
    .enable    (load),
    .test_mode (test_mode),
    .clk_out   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_beat <= corrected_beat;
  end

  // Flit fields
  always_ff @(posedge link_clk) begin
    if (load) begin
      out_seq <= flit_seq;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      out_last   <= 1'b0;
      out_action <= ACTION_DROP;
      out_good   <= 1'b0;
    end else if (load) begin
      out_last   <= second_load;
      out_action <= second_load ? final_action : first_action;
      out_good   <= second_load && final_good;
    end
  end

  // Handshake
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The merge grants a slot at least every 16/W cycles, as often as beats
  // are loaded here, so a held beat has always left before the next load.
  always_ff @(posedge link_clk) begin
    if (link_rst_n && load) begin
      held_beat_not_overwritten : assert (!(out_valid && !out_ready));
    end
  end

endmodule
