# ============================================================================
# post_place.tcl : flit engine scan chains and spares
# ============================================================================

set scan_chains {link_clk {0 15}}
source flow/scripts/scan_stitch.tcl

source flow/flit_engine/spares.tcl
