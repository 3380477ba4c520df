// ============================================================================
// header_decode.sv : corrected flit header and credit return
// ============================================================================

module header_decode
  import kamenz_pkg::*;
  import flit_math_pkg::*;
(
  input  logic                                 link_clk,

  input  logic                                 check_valid,
  input  logic                                 check_last,
  input  logic                                 pair_complete,
  input  logic                                 locate_valid,
  input  logic [11:0]                          check_header,
  input  logic [15:0]                          check_credit,
  input  logic [1:0][POSITION_W-1:0]           error_index,
  input  logic [1:0]                           error_fix,
  input  logic [1:0][7:0]                      error_value,

  output logic [SEQ_W-1:0]                     flit_seq,
  output logic                                 flit_nop,
  output logic                                 flit_payload,
  output logic [15:0]                          flit_credit
);

  // Bytes 0 and 240 are in codeword 0, bytes 1 and 241 in codeword 1
  localparam logic [POSITION_W-1:0] HEADER_INDEX = '0;
  localparam logic [POSITION_W-1:0] CREDIT_INDEX = POSITION_W'((FLIT_BYTES - 16) / 3);

  // Headers are kept without the reserved bits: {sequence, type}
  logic [11:0] header_held;
  logic [11:0] header_raw;
  logic [15:0] credit_raw;
  logic [1:0]  header_hit;
  logic [11:0] header_fix;
  logic [15:0] credit_fix;

  always_ff @(posedge link_clk) begin
    if (check_valid && !check_last) begin
      header_held <= check_header;
    end
    if (pair_complete) begin
      header_raw <= header_held;
      credit_raw <= check_credit;
    end
  end

  // Byte corrections
  for (genvar codeword = 0; codeword < 2; codeword++) begin : g_fix
    assign header_hit[codeword]          = error_fix[codeword] && error_index[codeword] == HEADER_INDEX;
    assign credit_fix[8 * codeword +: 8] = (error_fix[codeword] && error_index[codeword] == CREDIT_INDEX) ? error_value[codeword] : 8'h00;
  end

  assign header_fix[11:4] = header_hit[1] ? error_value[1] : 8'h00;
  assign header_fix[3:0]  = header_hit[0] ? {error_value[0][7:6], error_value[0][1:0]} : 4'h0;

  // Decode
  always_ff @(posedge link_clk) begin
    if (locate_valid) begin
      flit_seq     <= header_raw[11:2] ^ header_fix[11:2];
      flit_nop     <= ((header_raw[1:0] ^ header_fix[1:0]) == FLIT_NOP);
      flit_payload <= ((header_raw[1:0] ^ header_fix[1:0]) == FLIT_PAYLOAD);
      flit_credit  <= credit_raw ^ credit_fix;
    end
  end

endmodule
