// ============================================================================
// credit_ram.sv : credit-buffer bank of two 128x64 register files
// ============================================================================

module credit_ram (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [127:0] read_data
);

  // Low half
  fakeregfile_128x64 u_macro_low (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[63:0])
  );

  // High half
  fakeregfile_128x64 u_macro_high (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[127:64])
  );

endmodule
