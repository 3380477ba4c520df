# ============================================================================
# own_timing.tcl : placed timing of the top's own paths
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# Paths that start and end at the top's own registers and ports. The
# partitions' pins are left out, because their placed views carry clock
# nets without a tree.
proc own_pins {pins} {
  set own {}
  foreach pin $pins {
    if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] name] ni {flit_engine rx_buffer}} {
      lappend own $pin
    }
  }
  return $own
}
set starts [concat [all_inputs] [own_pins [all_registers -clock_pins]]]
set ends   [concat [all_outputs] [own_pins [all_registers -data_pins]]]

proc value_or_zero {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set report $::env(REPORTS_DIR)/own_timing.rpt
set channel [open $report w]
foreach {corner side} {slow max fast min} {
  set paths [find_timing_paths -from $starts -to $ends -path_delay $side -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 100000]
  set worst {}
  set total {}
  set failing {}
  foreach path $paths {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      dict incr failing $clock
      dict set total $clock [expr {[value_or_zero $total $clock] + $slack}]
      puts $channel [format "%-5s %-10s %9.1f  %s -> %s" $corner $clock $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  dict for {clock slack} $worst {
    puts $channel [format "summary %-5s %-10s worst %9.1f  total %10.1f  failing %d" $corner $clock $slack \
      [value_or_zero $total $clock] [value_or_zero $failing $clock]]
  }
}
close $channel

report_checks -from $starts -to $ends -path_delay max -corner slow -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/own_paths_setup.rpt
puts [exec grep summary $report]
