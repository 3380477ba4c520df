# ============================================================================
# rx_buffer.shift.sdc : receive buffer, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/rx_buffer.sdc
