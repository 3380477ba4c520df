# ============================================================================
# clock_skew.tcl : clock skew and insertion delay at registers
# ============================================================================

# SKEW_STAGE names the database (4_cts or later). A routed stage is timed
# with its extracted parasitics, which must exist. Registers are the level's
# own flops. Clock gates and macros are left out.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SKEW_STAGE)
load_design $stage.odb $stage.sdc

set spef $::env(RESULTS_DIR)/$stage.spef
if {[string match 6_* $stage] || [string match 5_* $stage]} {
  if {![file exists $spef]} {
    utl::error FLW 761 "clock skew: $spef is missing"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# Every clock must reach its registers through a net from its source port
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
      utl::error FLW 762 "clock skew: [get_name $clock] has no clock net at [get_full_name $source]"
    }
  }
}

# Latency of every register's active edge, per clock and corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set report $::env(REPORTS_DIR)/clock_skew_$stage.rpt
set channel [open $report w]
puts $channel [format "%-12s %-6s %9s %12s %12s %12s %10s" Clock Corner Registers "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latencies $name]} {
    close $channel
    utl::error FLW 763 "clock skew: $name reaches no register with a propagated latency"
  }
  set times {}
  dict for {pin corners} [dict get $latencies $name] {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $times {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-12s %-6s %9d %12.1f %12.1f %12.1f %10.1f" $name $corner [llength $values] $least $mean $most [expr {$most - $least}]]
  }
}
close $channel
puts [exec cat $report]
