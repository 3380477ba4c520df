# ============================================================================
# congestion_regions.tcl : overflowed tiles of the top by region
# ============================================================================

# The router's congestion report gives each overflowed tile with its
# direction and overflow, but no layer. The regions come from the placed
# partitions of the loaded block.
proc congestion_regions {report output overflow_total} {
  set block [ord::get_db_block]
  set engines {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "flit_engine"} {
      lappend engines [$inst getBBox]
    } elseif {$master_name eq "rx_buffer"} {
      set buffer [$inst getBBox]
    }
  }
  if {![llength $engines] || ![info exists buffer]} {
    utl::error FLW 791 "congestion regions: the partitions are not placed"
  }
  set micron [ord::microns_to_dbu 1.0]
  set row_south [expr {double([[lindex $engines 0] yMin]) / $micron}]
  set row_north [expr {double([[lindex $engines 0] yMax]) / $micron}]
  set buffer_west [expr {double([$buffer xMin]) / $micron}]
  set buffer_east [expr {double([$buffer xMax]) / $micron}]
  set buffer_north [expr {double([$buffer yMax]) / $micron}]

  # A route without overflow writes no report
  if {![file exists $report]} {
    if {$overflow_total > 0} {
      utl::error FLW 792 "congestion regions: overflow $overflow_total but no report $report"
    }
    set out [open $output w]
    puts $out "no overflowed tile, total overflow 0"
    close $out
    puts [exec cat $output]
    return
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel

  # Every entry must parse, or the counts would be short
  set entries [regexp -all {violation type:} $text]
  set parsed {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {[regexp {^\s*(\w+) congestion} $entry -> direction]
        && [regexp {overflow:\s*(\d+)} $entry -> amount]
        && [regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)} $entry -> x0 y0 x1 y1]} {
      lappend parsed [list $direction $amount $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $parsed] != $entries} {
    utl::error FLW 793 "congestion regions: [llength $parsed] of $entries entries parsed"
  }
  if {($entries == 0) != ($overflow_total == 0)} {
    utl::error FLW 795 "congestion regions: $entries entries against a total overflow of $overflow_total"
  }

  set tiles {}
  set overflow {}
  foreach item $parsed {
    lassign $item direction amount x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$y < $row_south} {
      set region [expr {$x < $buffer_west ? "south band" : "south band, east end"}]
    } elseif {$x >= $buffer_west && $x <= $buffer_east && $y <= $buffer_north} {
      set region "over the receive buffer"
    } elseif {$x > $buffer_east} {
      set region "east margin"
    } elseif {$y > $buffer_north && $x >= $buffer_west} {
      set region "top strip"
    } elseif {$y > $row_north} {
      set region "north band"
    } else {
      set in_engine 0
      foreach box $engines {
        if {$x * $micron >= [$box xMin] && $x * $micron <= [$box xMax]} {
          set in_engine 1
        }
      }
      set region [expr {$in_engine ? "over the engines" : "channels"}]
    }
    set key [list $region $direction]
    dict incr tiles $key
    dict incr overflow $key $amount
  }

  set out [open $output w]
  puts $out [format "%-26s %-10s %8s %9s" region direction tiles overflow]
  foreach key [lsort [dict keys $tiles]] {
    lassign $key region direction
    puts $out [format "%-26s %-10s %8d %9d" $region $direction [dict get $tiles $key] [dict get $overflow $key]]
  }
  puts $out "entries $entries"
  close $out
  puts [exec cat $output]
}
