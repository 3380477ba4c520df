# ============================================================================
# kamenz_rxp.func.sdc : receive port, functional mode
# ============================================================================

set sdc_mode func
source constraints/kamenz_rxp.sdc
