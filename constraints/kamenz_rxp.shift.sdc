# ============================================================================
# kamenz_rxp.shift.sdc : receive port, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/kamenz_rxp.sdc
