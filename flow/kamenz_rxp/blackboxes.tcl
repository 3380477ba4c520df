# ============================================================================
# blackboxes.tcl : strip parameters from the partition black boxes
# ============================================================================

# The black-boxed receive buffer keeps its credit-bank genvar as an
# instance parameter, which OpenSTA's netlist reader refuses.
setparam -unset bank t:rx_buffer
