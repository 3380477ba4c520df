// ============================================================================
// reset_x_pins.sv : reset pins of the four-state check
// ============================================================================

module reset_x_pins (
  input  logic link_reset_drive,
  input  logic fabric_reset_drive,
  output wire  link_rst_n,
  output wire  fabric_rst_n
);

  assign link_rst_n   = link_reset_drive;
  assign fabric_rst_n = fabric_reset_drive;

endmodule
