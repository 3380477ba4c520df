# ============================================================================
# global_route.tcl : placed top routed globally, with its pictures
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(FASTROUTE_TCL)
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set stem [expr {[info exists ::env(ROUTE_STEM)] ? $::env(ROUTE_STEM) : "top_route"}]
global_route -allow_congestion -verbose -congestion_iterations $iterations \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/${stem}.guide

# Overflowed tiles by region
source flow/kamenz_rxp/congestion_regions.tcl
congestion_regions $::env(REPORTS_DIR)/${stem}_congestion.rpt $::env(REPORTS_DIR)/${stem}_regions.rpt

# Placement and congestion pictures of this route
if {[info exists ::env(IMAGE_CONGESTION)]} {
  gui::show "source flow/scripts/image_views.tcl" false
}
