# ============================================================================
# global_route.tcl : receive buffer layer adjustments for global routing
# ============================================================================

# The platform derates M2 to M6 by 25% alike. Over the macro rows only M5
# and M6 are free, they carry every net between the macros' pins and the
# band, and no cell pin is reached on them, so they are offered more. M2
# keeps a little more back for pin access in the band. On the placement
# of run rx_buffer_place_8, five extra iterations left 2,908 overflow with
# these values against 11,201 with the stock ones.
#
# The router counts only about half of M5's tracks in a tile over a macro
# (5 of 11.9 at 0.10), though the register files block nothing above M4.
# At the rows' band ends, where every net of a pair climbs to its pin, that
# left 979 tracks of vertical overflow after 20 iterations (run
# rx_buffer_route_4). M5 is therefore not derated at all, which still
# leaves the detailed router half of M5 over the macros. With M3 at 0.20,
# 15 iterations on that tree's database left 262, most of it in the pin
# channels, which hold no cells and need M3 only for routing, so M3 gives
# up 0.15.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.00
set_global_routing_layer_adjustment M6 0.10
