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

# Scan wires between the top's ports and the partitions' scan pins, at SS.
# The partitions' budgets for these pins must leave the top this time.
proc partition_point {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property [get_property $cell liberty_cell] name] in {flit_engine rx_buffer}} {
      return $point
    }
  }
  return ""
}

set wires $::env(REPORTS_DIR)/own_scan_wires.rpt
set channel [open $wires w]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  set side [expr {[string match scan_in* $name] ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side $port -path_delay max -corner slow] 0]
  if {$path eq ""} {
    puts $channel [format "%-14s no path" $name]
    continue
  }
  set inner [partition_point $path]
  if {$inner eq ""} {
    continue
  }
  set points [get_property $path points]
  set outer [lindex $points [expr {$side eq "-from" ? 0 : "end"}]]
  set wire [expr {abs([get_property $outer arrival] - [get_property $inner arrival])}]
  puts $channel [format "%-14s %-32s wire %7.1f  slack %7.1f  %s" $name [get_full_name [get_property $inner pin]] \
    $wire [get_property $path slack] [get_name [get_property $path endpoint_clock]]]
}
close $channel
