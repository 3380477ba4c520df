# ============================================================================
# report_timing.tcl : placed timing per clock and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set channel [open $report w]

# Slack per clock, setup at slow and hold at fast
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach {corner side} {slow max fast min} {
    set path [find_timing_paths -path_group $name -path_delay $side -corner $corner]
    set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    set total 0.0
    foreach end [find_timing_paths -path_group $name -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $end slack]}]
    }
    puts $channel [format "%-11s %-5s %-5s worst %10s  total %12.1f" $name $corner $side $slack $total]
  }
}
close $channel

# Worst paths in full
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/placed_paths_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/placed_paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/placed_electrical.rpt
puts [exec cat $report]
