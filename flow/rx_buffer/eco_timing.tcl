# ============================================================================
# eco_timing.tcl : extracted timing before and after the receive buffer ECO
# ============================================================================

# ECO_SOURCE names the database (5_route before the ECO, 6_final after it)
# and ECO_TITLE the SPEF and the reports
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)
set title $::env(ECO_TITLE)
load_design $source.odb $source.sdc
if {![design_is_routed]} {
  utl::error FLW 811 "eco timing: $source.odb is not routed"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read once for each corner, because a single read left fast-corner
# hold apart from sign-off's.
set spef $::env(OBJECTS_DIR)/6_eco_$title.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Budgets count from the mean clock arrival, which moves with the
# extracted clock wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack and electrical checks at each corner
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
    set failing [llength [find_timing_paths -path_delay $min_max -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    utl::info FLW 812 [format "eco %-6s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d endpoints" \
      $title $corner $check $worst $total $failing]
  }

  set report $::env(REPORTS_DIR)/6_eco_${title}_${corner}_electrical.rpt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set check ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
      set check $name
    } elseif {$check ne "" && [string match "*(VIOLATED)*" $line]} {
      dict incr counts $check
    }
  }
  close $stream
  utl::info FLW 813 [format "eco %-6s %-4s max slew %4d  max capacitance %4d  max fanout %4d" \
    $title $corner [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_eco_${title}_setup.rpt
report_checks -path_delay min -scenes $fast -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_eco_${title}_hold.rpt
report_design_area
