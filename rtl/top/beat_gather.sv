// ============================================================================
// beat_gather.sv : lane unstripe into one engine's beat register
// ============================================================================

module beat_gather
  import kamenz_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                    link_clk,
  input  logic                    link_rst_n,
  input  logic [1:0]              cfg_width,
  input  logic                    test_mode,
  input  logic [LANES*LANE_W-1:0] lane_data,
  input  logic                    lane_valid,
  input  logic                    lane_flit_start,
  output logic                    beat_valid,
  output logic                    beat_last,
  output logic [BEAT_W-1:0]       beat
);

  localparam int BASE_LANE = 4 * ENGINE;
  localparam bit RUNS_X16  = (ENGINE == 0);
  localparam bit RUNS_X8   = (ENGINE % 2 == 0);
  localparam int QUARTER_W = BEAT_W / 4;

  // ==========================================================================
  // Width
  // ==========================================================================

  // WIDTH crosses from the fabric clock into this register, a short wire
  // from its users, as in the receive buffer (specification section 11). It
  // changes only while the link domain is held in reset (section 12.3), and
  // that domain leaves reset at least two link cycles after the field has
  // crossed, so one stage is enough.
  logic [1:0] width_q;
  logic       width_x16;
  logic       width_x8;
  logic       width_x4;

  always_ff @(posedge link_clk) begin
    width_q <= cfg_width;
  end

  assign width_x16 = (width_q == WIDTH_X16);
  assign width_x8  = (width_q == WIDTH_X8);
  assign width_x4  = (width_q == WIDTH_X4);

  // ==========================================================================
  // Flit-start alignment
  // ==========================================================================

  logic       link_active;
  logic       in_flit_q;
  logic [2:0] word_count_q;
  logic       word_valid;
  logic       word_start;
  logic       word_take;
  logic [2:0] word_index;
  logic       beat_complete;
  logic       beat_second;
  logic [3:0] quarter_select;
  logic [3:0] quarter_write;

  assign link_active = width_x4 | (RUNS_X8 & width_x8) | (RUNS_X16 & width_x16);

  // A flit start always restarts at word 0, which drops a partial flit
  assign word_valid = link_active & lane_valid;
  assign word_start = word_valid & lane_flit_start;
  assign word_take  = word_start | (word_valid & in_flit_q);
  assign word_index = word_start ? 3'd0 : word_count_q;

  // Word position within the beat
  always_comb begin
    beat_complete  = (word_index[1:0] == 2'd3);
    beat_second    = word_index[2];
    quarter_select = 4'b0001 << word_index[1:0];
    if (RUNS_X8 && width_x8) begin
      beat_complete  = word_index[0];
      beat_second    = word_index[1];
      quarter_select = word_index[0] ? 4'b1100 : 4'b0011;
    end
    if (RUNS_X16 && width_x16) begin
      beat_complete  = 1'b1;
      beat_second    = word_index[0];
      quarter_select = 4'b1111;
    end
  end

  assign quarter_write = quarter_select & {4{word_take}};

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      in_flit_q <= 1'b0;
    end else if (word_take) begin
      in_flit_q <= ~(beat_complete & beat_second);
    end
  end

  always_ff @(posedge link_clk) begin
    if (word_take) begin
      word_count_q <= word_index + 3'd1;
    end
  end

  // ==========================================================================
  // Beat handshake to the engine
  // ==========================================================================

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= word_take & beat_complete;
      beat_last  <= word_take & beat_complete & beat_second;
    end
  end

  // ==========================================================================
  // Lane to beat byte mapping
  // ==========================================================================

  // Beat byte n of a link W lanes wide comes from lane (base + n mod W), at
  // lane-word byte (n mod 8W) div W. The mapping depends only on the width,
  // and the quarter enables place each word in its part of the beat.
  logic [BEAT_W-1:0] beat_source;

  for (genvar n = 0; n < BEAT_BYTES; n++) begin : g_byte
    localparam int X4_LANE = BASE_LANE + n % 4;
    localparam int X4_BYTE = (n % 32) / 4;

    logic [7:0] x4_byte;

    assign x4_byte = lane_data[LANE_W*X4_LANE + 8*X4_BYTE +: 8];

    if (RUNS_X16) begin : g_x16
      localparam int X8_LANE  = BASE_LANE + n % 8;
      localparam int X8_BYTE  = (n % 64) / 8;
      localparam int X16_LANE = n % 16;
      localparam int X16_BYTE = n / 16;

      logic [7:0] x8_byte;
      logic [7:0] x16_byte;

      assign x8_byte  = lane_data[LANE_W*X8_LANE + 8*X8_BYTE +: 8];
      assign x16_byte = lane_data[LANE_W*X16_LANE + 8*X16_BYTE +: 8];
      assign beat_source[8*n +: 8] = width_x16 ? x16_byte : (width_x8 ? x8_byte : x4_byte);
    end else if (RUNS_X8) begin : g_x8
      localparam int X8_LANE = BASE_LANE + n % 8;
      localparam int X8_BYTE = (n % 64) / 8;

      logic [7:0] x8_byte;

      assign x8_byte = lane_data[LANE_W*X8_LANE + 8*X8_BYTE +: 8];
      assign beat_source[8*n +: 8] = width_x8 ? x8_byte : x4_byte;
    end else begin : g_x4
      assign beat_source[8*n +: 8] = x4_byte;
    end
  end

  // ==========================================================================
  // Beat register, gated by quarter
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : g_quarter
    logic                 quarter_clk;
    logic [QUARTER_W-1:0] quarter_q;

    clock_gate u_quarter_gate (
      .clk_in    (link_clk),
      .enable    (quarter_write[p]),
      .test_mode (test_mode),
      .clk_out   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter_q <= beat_source[QUARTER_W*p +: QUARTER_W];
    end

    assign beat[QUARTER_W*p +: QUARTER_W] = quarter_q;
  end

endmodule
