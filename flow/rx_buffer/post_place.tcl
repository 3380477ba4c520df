# ============================================================================
# post_place.tcl : receive buffer scan chains
# ============================================================================

set scan_chains {link_clk {0 11} fabric_clk {12 15}}
source flow/scripts/scan_stitch.tcl
