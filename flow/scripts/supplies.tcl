# ============================================================================
# supplies.tcl : connect supplies of cells added since the grid
# ============================================================================

# Port buffers, repair buffers, ties and spares come after pdngen and have
# floating supply pins until the global connection rules run again.
global_connect
