// ============================================================================
// syndrome_locate.sv : FEC syndromes, logarithms and error location
// ============================================================================

module syndrome_locate
  import kamenz_pkg::*;
  import flit_math_pkg::*;
(
  input  logic                               link_clk,

  input  logic                               check_valid,
  input  logic                               check_last,
  input  logic                               pair_complete,
  input  logic                               syndrome_valid,
  input  logic [CODEWORDS-1:0][7:0]          byte_sum,
  input  logic [CODEWORDS-1:0][7:0]          weighted_sum,

  output logic [CODEWORDS-1:0][POSITION_W-1:0] error_index,
  output logic [CODEWORDS-1:0]               error_fix,
  output logic [CODEWORDS-1:0]               error_bad,
  output logic [CODEWORDS-1:0][7:0]          error_value
);

  // Codeword k holds the weighted sum V = S1 * alpha^-(n-1) over both
  // beats. Beat 0's part is kept multiplied by alpha^(42 + shift), so
  // that beat 1's part adds unweighted and U = alpha^(42 + shift) * V.
  // The symbol index of a single error is then
  // log(S0) - log(U) + 42 + shift, modulo 255.
  localparam logic [2047:0] LOG_TABLE = gf_log_table(0);

  logic [CODEWORDS-1:0][7:0] held_plain;
  logic [CODEWORDS-1:0][7:0] held_weighted;
  logic [CODEWORDS-1:0][7:0] weighted_lift;
  logic [CODEWORDS-1:0][7:0] plain_syndrome;
  logic [CODEWORDS-1:0][7:0] lifted_syndrome;
  logic [CODEWORDS-1:0][7:0] plain_log;
  logic [CODEWORDS-1:0][7:0] lifted_log;
  logic [CODEWORDS-1:0]      plain_zero;
  logic [CODEWORDS-1:0]      lifted_zero;
  logic [CODEWORDS-1:0][7:0] syndrome_value;

  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_codeword
    localparam int          RESIDUE    = beat1_residue(codeword);
    localparam int          LIFT       = BEAT1_OFFSET + beat1_shift(RESIDUE);
    localparam logic [63:0] LIFT_MATRIX = gf_constant_matrix(gf_alpha_power(LIFT));
    localparam logic [2047:0] OFFSET_LOG_TABLE = gf_log_table(LIFT);
    localparam int          LENGTH     = codeword_length(codeword);

    logic [8:0] log_difference;
    logic [7:0] symbol_index;
    logic       in_range;
    logic       clean;

    // Beat 0 lifted
    for (genvar row = 0; row < 8; row++) begin : g_lift
      localparam logic [7:0] MASK = gf_matrix_row(LIFT_MATRIX, row);
      assign weighted_lift[codeword][row] = ^(weighted_sum[codeword] & MASK);
    end

    // Both beats
    assign plain_syndrome[codeword]  = held_plain[codeword] ^ byte_sum[RESIDUE];
    assign lifted_syndrome[codeword] = held_weighted[codeword] ^ weighted_sum[RESIDUE];

    always_ff @(posedge link_clk) begin
      if (check_valid && !check_last) begin
        held_plain[codeword]    <= byte_sum[codeword];
        held_weighted[codeword] <= weighted_lift[codeword];
      end
      if (pair_complete) begin
        plain_log[codeword]      <= OFFSET_LOG_TABLE[8 * plain_syndrome[codeword] +: 8];
        lifted_log[codeword]     <= LOG_TABLE[8 * lifted_syndrome[codeword] +: 8];
        plain_zero[codeword]     <= (plain_syndrome[codeword] == 8'h00);
        lifted_zero[codeword]    <= (lifted_syndrome[codeword] == 8'h00);
        syndrome_value[codeword] <= plain_syndrome[codeword];
      end
    end

    // Locate
    assign log_difference = {1'b0, plain_log[codeword]} - {1'b0, lifted_log[codeword]};
    assign symbol_index   = log_difference[8] ? log_difference[7:0] - 8'd1 : log_difference[7:0];
    assign in_range       = (symbol_index < 8'(LENGTH));
    assign clean          = plain_zero[codeword] && lifted_zero[codeword];

    always_ff @(posedge link_clk) begin
      if (syndrome_valid) begin
        error_index[codeword] <= symbol_index[POSITION_W-1:0];
        error_fix[codeword]   <= !plain_zero[codeword] && !lifted_zero[codeword] && in_range;
        error_bad[codeword]   <= !clean && !(!plain_zero[codeword] && !lifted_zero[codeword] && in_range);
        error_value[codeword] <= syndrome_value[codeword];
      end
    end
  end

endmodule
