// ============================================================================
// open_fabric_reset.sv : reset pins with fabric_rst_n left undriven
// ============================================================================

module reset_x_pins (
  input  logic link_reset_drive,
  input  logic fabric_reset_drive,
  output wire  link_rst_n,
  output wire  fabric_rst_n
);

  assign link_rst_n = link_reset_drive;

endmodule
