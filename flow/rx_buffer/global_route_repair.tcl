# ============================================================================
# global_route_repair.tcl : repair on the first global route, then a second
#                           full global route
# ============================================================================

# Sourced after the flow's global route, whose own repair passes are
# skipped for this level (global_route.tcl sets SKIP_INCREMENTAL_REPAIR).
# The flow's incremental route after repair_design did not end within 67
# minutes on this level (run rx_buffer_route_9), while a full route of the
# same database takes about half an hour. The repairs therefore run on the
# first route's parasitics, the resizer's own incremental routing covering
# the nets it changes, and the database is then routed again in full, so
# that every net that legalization moved has a route of its own.

set ::rx_buffer_grt_start [clock seconds]

repair_design_helper
repair_timing_helper
detailed_placement
check_placement

# The second route, with the settings of the first
set route_args [concat [list -congestion_report_file $::env(REPORTS_DIR)/congestion_second_route.rpt] \
  $::env(GLOBAL_ROUTE_ARGS)]
global_route {*}$route_args
estimate_parasitics -global_routing

utl::info FLW 813 "grt: repair and second route took [expr {([clock seconds] - $::rx_buffer_grt_start) / 60}] min"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
