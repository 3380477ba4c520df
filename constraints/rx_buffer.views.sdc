# ============================================================================
# rx_buffer.views.sdc : receive buffer clocks for its timing views
# ============================================================================

# The views carry the receive buffer's own arcs only. The top sets drivers,
# loads, uncertainty and derates on its side of the pins, so none of them
# appear here. A driving cell on a clock port would add about 25 ps to every
# arc. The periods are those of the func mode (rx_buffer.sdc).
create_clock -name link_clk   -period 1000 [get_ports link_clk]
create_clock -name fabric_clk -period 909  [get_ports fabric_clk]
