# ============================================================================
# global_route.tcl : receive buffer layer adjustments for global routing
# ============================================================================

# The platform derates M2 to M6 by 25% alike. Over the macro rows only M5
# and M6 are free, they carry every net between the macros' pins and the
# band, and no cell pin is reached on them, so they are offered more. M2
# keeps a little more back for pin access in the band. On the placement
# of run rx_buffer_place_8, five extra iterations left 2,908 overflow with
# these values against 11,201 with the stock ones.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
