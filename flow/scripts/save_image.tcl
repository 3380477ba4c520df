# ============================================================================
# save_image.tcl : pictures of a placed or routed level
# ============================================================================

# IMAGE_STAGE names the database (default 3_place). With IMAGE_CONGESTION
# set, the level is routed globally here and the congestion map is saved.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

if {[info exists ::env(IMAGE_CONGESTION)]} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/image_congestion.rpt
}

gui::show "source flow/scripts/image_views.tcl" false
