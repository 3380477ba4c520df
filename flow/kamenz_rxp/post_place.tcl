# ============================================================================
# post_place.tcl : receive port scan chains
# ============================================================================

set scan_chains {link_clk {80 86} fabric_clk {87 87}}
source flow/scripts/scan_stitch.tcl
