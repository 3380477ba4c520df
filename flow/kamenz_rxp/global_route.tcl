# ============================================================================
# global_route.tcl : placed top routed globally, with its pictures
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(FASTROUTE_TCL)
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set stem [expr {[info exists ::env(ROUTE_STEM)] ? $::env(ROUTE_STEM) : "top_route"}]
set report $::env(REPORTS_DIR)/${stem}_congestion.rpt

# The router writes no congestion report when no tile overflows, so an
# older report of the same name would be read as this route's
file delete -force $report
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $iterations \
  -congestion_report_file $report \
  -guide_file $::env(RESULTS_DIR)/${stem}.guide
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
  utl::error FLW 794 "global route: no total overflow in the router's final report"
}

# Placement and congestion pictures of this route
if {[info exists ::env(IMAGE_CONGESTION)]} {
  gui::show "source flow/scripts/image_views.tcl" false
}

# Overflowed tiles by region
source flow/kamenz_rxp/congestion_regions.tcl
congestion_regions $report $::env(REPORTS_DIR)/${stem}_regions.rpt $overflow
