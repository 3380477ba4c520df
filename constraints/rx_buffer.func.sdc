# ============================================================================
# rx_buffer.func.sdc : receive buffer, functional mode
# ============================================================================

set sdc_mode func
source constraints/rx_buffer.sdc
