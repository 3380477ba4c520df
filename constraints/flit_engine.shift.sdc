# ============================================================================
# flit_engine.shift.sdc : flit engine, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/flit_engine.sdc
