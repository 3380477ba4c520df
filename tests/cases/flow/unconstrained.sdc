# ============================================================================
# unconstrained.sdc : engine clock without port budgets
# ============================================================================

create_clock -name link_clk -period 1000 [get_ports link_clk]
