# ============================================================================
# flit_engine.views.sdc : flit engine clock for its timing views
# ============================================================================

# The views carry the engine's own arcs only. The top sets drivers, loads,
# uncertainty and derates on its side of the pins, so none of them appear
# here. A driving cell on link_clk would add about 25 ps to every arc.
create_clock -name link_clk -period 1000 [get_ports link_clk]
