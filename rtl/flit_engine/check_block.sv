// ============================================================================
// check_block.sv : eight rows of a constant GF(2) matrix
// ============================================================================

module check_block
  import kamenz_pkg::*;
  import flit_math_pkg::*;
#(
  parameter int                 WIDTH  = BEAT_W,
  parameter logic [WIDTH*8-1:0] SLICES = '0
) (
  input  logic [WIDTH-1:0] vector,
  output logic [29:0]      marginals
);

  // Every input bit joins the accumulator of its own 8-bit column slice, so
  // each of the eight rows is then a sum of accumulators. Summing those by
  // slice nibble first shares the work between rows.
  localparam int CHUNKS = WIDTH / 64;

  logic [CHUNKS-1:0][255:1] chunk_sum;
  logic [255:1]             accumulator;
  logic [15:1]              high_sum;
  logic [15:1]              low_sum;

  // Pattern accumulators
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    localparam logic [256*64-1:0] MASKS = check_chunk_masks(SLICES[512 * chunk +: 512]);
    always_comb begin
      for (int pattern = 1; pattern < 256; pattern++) begin
        chunk_sum[chunk][pattern] = ^(vector[64 * chunk +: 64] & MASKS[64 * pattern +: 64]);
      end
    end
  end

  for (genvar pattern = 1; pattern < 256; pattern++) begin : g_pattern
    logic [CHUNKS-1:0] terms;
    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_term
      assign terms[chunk] = chunk_sum[chunk][pattern];
    end
    assign accumulator[pattern] = ^terms;
  end

  // Nibble marginals
  always_comb begin
    logic [15:0] same_low;
    for (int nibble = 1; nibble < 16; nibble++) begin
      high_sum[nibble] = ^accumulator[16 * nibble +: 16];
      for (int other = 0; other < 16; other++) begin
        same_low[other] = accumulator[16 * other + nibble];
      end
      low_sum[nibble] = ^same_low;
    end
  end

  assign marginals = {high_sum[15:1], low_sum[15:1]};

endmodule
