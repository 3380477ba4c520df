// ============================================================================
// crc_fixup.sv : CRC check of the corrected flit
// ============================================================================

module crc_fixup
  import kamenz_pkg::*;
  import flit_math_pkg::*;
(
  input  logic                                 link_clk,
  input  logic                                 test_mode,

  input  logic                                 locate_valid,
  input  logic                                 remainder_valid,
  input  logic [63:0]                          crc_residual,
  input  logic [CODEWORDS-1:0][POSITION_W-1:0] error_index,
  input  logic [CODEWORDS-1:0]                 error_fix,
  input  logic [CODEWORDS-1:0][7:0]            error_value,

  output logic                                 crc_match
);

  // The CRC is linear, so the remainder of the corrected flit is the raw
  // remainder plus that of the error pattern. Each corrected byte adds
  // its value times x^(8 * (255 - byte) + 64). The power comes from a
  // table indexed by symbol, which keeps the check off the beat path.
  logic                       remainder_clk;
  logic                       mismatch_clk;
  logic [CODEWORDS-1:0][63:0] error_remainder;
  logic [CODEWORDS-1:0][7:0]  error_scale;
  logic [63:0]                residual_fixed;
  logic [63:0]                stored_fix;
  logic [CODEWORDS-1:0][63:0] error_crc;
  logic [63:0]                mismatch;

  // Stored CRC bytes that were corrected
  always_comb begin
    stored_fix = '0;
    for (int index = 0; index < CRC_BYTES; index++) begin
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        if ((CRC_END_BYTE + index) % 3 == codeword) begin
          if (error_fix[codeword] && error_index[codeword] == POSITION_W'((CRC_END_BYTE + index) / 3)) begin
            stored_fix[8 * (CRC_BYTES - 1 - index) +: 8] = error_value[codeword];
          end
        end
      end
    end
  end

  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_codeword
    localparam logic [128*64-1:0] ERROR_TABLE = crc_error_table(codeword);

    logic [70:0] product;

    always_ff @(posedge remainder_clk) begin
      error_remainder[codeword] <= ERROR_TABLE[64 * error_index[codeword] +: 64];
      error_scale[codeword]     <= error_fix[codeword] ? error_value[codeword] : 8'h00;
    end

    // Carry-less product
    always_comb begin
      logic [7:0] terms;
      for (int degree = 0; degree < 71; degree++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (degree - bit_index >= 0 && degree - bit_index < 64) begin
            terms[bit_index] = error_scale[codeword][bit_index] & error_remainder[codeword][degree - bit_index];
          end else begin
            terms[bit_index] = 1'b0;
          end
        end
        product[degree] = ^terms;
      end
    end

    // Reduction of degrees 64 to 70
    for (genvar row = 0; row < 64; row++) begin : g_reduce
      logic [6:0] mask;
      for (genvar degree = 64; degree < 71; degree++) begin : g_degree
        localparam logic [63:0] POWER = crc_x_power(degree);
        assign mask[degree - 64] = POWER[row];
      end
      assign error_crc[codeword][row] = product[row] ^ (^(product[70:64] & mask));
    end
  end

  // Stage registers
  clock_gate u_remainder_gate (
    .clk_in    (link_clk),
    .enable    (locate_valid),
    .test_mode (test_mode),
    .clk_out   (remainder_clk)
  );

  clock_gate u_mismatch_gate (
    .clk_in    (link_clk),
    .enable    (remainder_valid),
    .test_mode (test_mode),
    .clk_out   (mismatch_clk)
  );

  always_ff @(posedge remainder_clk) begin
    residual_fixed <= crc_residual ^ stored_fix;
  end

  always_ff @(posedge mismatch_clk) begin
    mismatch <= residual_fixed ^ error_crc[0] ^ error_crc[1] ^ error_crc[2];
  end

  assign crc_match = (mismatch == 64'h0);

endmodule
