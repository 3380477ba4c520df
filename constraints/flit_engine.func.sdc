# ============================================================================
# flit_engine.func.sdc : flit engine, functional mode
# ============================================================================

set sdc_mode func
source constraints/flit_engine.sdc
