# ============================================================================
# own_timing.tcl : placed timing of the top's own paths
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "flow"}]

# The flow's mode reads the stage's own constraints, func and shift read the
# committed mode files
if {$mode eq "flow"} {
  load_design $stage.odb $stage.sdc
  set suffix ""
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_sdc constraints/kamenz_rxp.$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set suffix ".$mode"
}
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

set report $::env(REPORTS_DIR)/own_timing${suffix}.rpt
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
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/own_paths_setup${suffix}.rpt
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

set wires $::env(REPORTS_DIR)/own_scan_wires${suffix}.rpt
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

# ----------------------------------------------------------------------------
# Partition pins against their budgets
# ----------------------------------------------------------------------------

# The placed views carry clock nets without a tree, so a path through a
# partition pin is judged by the top's share alone. At an input pin that is
# the arrival, against the pin's input budget. At an output pin the view's
# arrival drops out of the slack plus that arrival, less the partition's
# own share (period, less budget, less 30 ps of uncertainty). Configuration
# pins are bounded by their own maximum delay, and the scan pins are timed
# in the shift mode. The budgets are those of the func mode, so the shift
# mode skips them.
proc pin_budget {cell pin} {
  if {$cell eq "rx_buffer" && [regexp {^(xbar_|fabric_rst_n)} $pin]} {
    return {470 909}
  }
  if {$cell eq "rx_buffer" && [string match ahb_* $pin]} {
    return {515 909}
  }
  return {600 1000}
}

if {$mode ne "shift"} {
  set inputs {}
  set outputs {}
  set partitions [concat [get_cells -filter "ref_name == flit_engine" *] [get_cells -filter "ref_name == rx_buffer" *]]
  foreach inst $partitions {
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {^(scan_|cfg_|test_mode|link_clk|fabric_clk)} $name]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }

  set budgets $::env(REPORTS_DIR)/own_partition_pins${suffix}.rpt
  set channel [open $budgets w]
  set worst {}
  set failing {}
  proc record_budget {channel instance direction pin slack} {
    upvar worst worst failing failing
    set key "$instance $direction"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    if {$slack < 0} {
      dict incr failing $key
      puts $channel [format "%-8s %-26s %9.1f" $direction $pin $slack]
    }
  }

  proc on_partition {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {[llength $cell] && [get_property $cell ref_name] in {flit_engine rx_buffer}}]
  }

  foreach path [find_timing_paths -to $inputs -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 100000] {
    set pin [get_property $path endpoint]
    if {[on_partition [get_property $path startpoint]]} {
      continue
    }
    lassign [pin_budget [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]] \
      budget period
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    record_budget $channel [get_name [get_cells -of_objects $pin]] in [get_full_name $pin] [expr {$budget - $arrival}]
  }

  # One search a partition, because the engines' outputs share the merge
  # registers and the worst path of an endpoint names only one of them
  foreach inst $partitions {
    set own_outputs [lmap pin $outputs {expr {[get_cells -of_objects $pin] eq $inst ? $pin : [continue]}}]
    if {![llength $own_outputs]} {
      continue
    }
    foreach path [find_timing_paths -through $own_outputs -path_delay max -corner slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 100000] {
      set point ""
      foreach candidate [get_property $path points] {
        set pin [get_property $candidate pin]
        if {[on_partition $pin] && [get_property $pin direction] eq "output"} {
          set point $candidate
          break
        }
      }
      if {$point eq "" || [on_partition [get_property $path endpoint]]} {
        continue
      }
      lassign [pin_budget [get_property $inst ref_name] [get_property $pin lib_pin_name]] budget period
      set share [expr {$period - $budget - 30}]
      set slack [expr {[get_property $path slack] + [get_property $point arrival] - $share}]
      record_budget $channel [get_name $inst] out [get_full_name $pin] $slack
    }
  }

  dict for {key slack} $worst {
    lassign $key instance direction
    puts $channel [format "summary %-12s %-4s worst %9.1f  failing %d" $instance $direction $slack \
      [value_or_zero $failing $key]]
  }
  close $channel
  puts [exec grep summary $budgets]
}
