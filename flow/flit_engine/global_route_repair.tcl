# ============================================================================
# global_route_repair.tcl : repair on the first global route, then a second
#                           full global route
# ============================================================================

set ::engine_grt_start [clock seconds]

repair_design_helper
repair_timing_helper
detailed_placement
check_placement

# Second route, with the settings of the first
set route_args [concat [list -congestion_report_file $::env(REPORTS_DIR)/congestion_second_route.rpt] \
  $::env(GLOBAL_ROUTE_ARGS)]
global_route {*}$route_args
estimate_parasitics -global_routing

utl::info FLW 854 "grt: repair and second route took [expr {([clock seconds] - $::engine_grt_start) / 60}] min"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
