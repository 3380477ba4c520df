# ============================================================================
# detail_route.mk : receive buffer detailed-route settings
# ============================================================================

# Read by flow/flow.mk and passed to the flow's route and finishing stages.
# The file is an input of the route stage only (flow/scripts/stage_stamps.py).

# On the outline of 192.24 um the detailed route did not converge (runs
# rx_buffer_route_11 and rx_buffer_route_12: 121,022, 76,177 and 73,415
# violations in three iterations), and it was bounded at three iterations
# to reach a routed database. The outline is now 248.4 um wide (config.mk)
# and the route runs to the flow's own end. The antenna repair after the
# route would start the detailed route again from its first iteration; it
# stays out, and sign-off's antenna check reports what the repair during
# global routing leaves.
flow_rx_buffer_route = SKIP_ANTENNA_REPAIR_POST_DRT=1
