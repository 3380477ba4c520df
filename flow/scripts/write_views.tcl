# ============================================================================
# write_views.tcl : routed LEF and one corner's Liberty
# ============================================================================

# One corner is loaded in each session (CORNERS names it). With several,
# every view gets the slow corner's clock-to-output, which hides hold at the
# level above.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 751 "views: name exactly one corner, not '$corner'"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)

# Extracted parasitics of the routed level
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 752 "views: $spef is missing"
}
read_spef $spef
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
