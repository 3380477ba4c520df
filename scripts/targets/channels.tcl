#!/bin/sh
# ============================================================================
# channels.tcl : channel widths between partitions at the top
# ============================================================================
# \
exec env TARGET_INPUT="$1" openroad -no_init -no_splash -exit "$0"

# Usage: scripts/targets/channels.tcl TOP.odb

set database $::env(TARGET_INPUT)
if {$database eq ""} {
  puts "ERROR: no database given"
  exit 2
}
if {![file readable $database]} {
  puts "ERROR: cannot read $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: $database holds no block"
  exit 2
}
set level [$block getName]
set limit_um 12.0

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Every block but a register-file or RAM macro is a partition
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [regexp {^fake(ram|regfile)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "ERROR: partition [$inst getName] is not placed"
    exit 2
  }
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $partitions] < 2} {
  puts "ERROR: $level holds [llength $partitions] partitions, so it has no channel"
  exit 2
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A channel lies between two partitions that face each other across a gap
# along one axis, with no third partition in the gap where they face.
proc facing_gap {first second axis partitions} {
  lassign $first first_name fx0 fy0 fx1 fy1
  lassign $second second_name sx0 sy0 sx1 sy1
  if {$axis eq "x"} {
    set low [expr {max($fy0, $sy0)}]
    set high [expr {min($fy1, $sy1)}]
    set gap_low $fx1
    set gap_high $sx0
  } else {
    set low [expr {max($fx0, $sx0)}]
    set high [expr {min($fx1, $sx1)}]
    set gap_low $fy1
    set gap_high $sy0
  }
  if {$high <= $low || $gap_high < $gap_low} {
    return ""
  }
  foreach other $partitions {
    lassign $other name ox0 oy0 ox1 oy1
    if {$name eq $first_name || $name eq $second_name} {
      continue
    }
    if {$axis eq "x"} {
      set between [expr {$ox1 > $gap_low && $ox0 < $gap_high && $oy1 > $low && $oy0 < $high}]
    } else {
      set between [expr {$oy1 > $gap_low && $oy0 < $gap_high && $ox1 > $low && $ox0 < $high}]
    }
    if {$between} {
      return ""
    }
  }
  return [expr {$gap_high - $gap_low}]
}

set channels {}
foreach first $partitions {
  foreach second $partitions {
    if {[lindex $first 0] eq [lindex $second 0]} {
      continue
    }
    lassign $first name x0 y0 x1 y1
    lassign $second other ox0 oy0 ox1 oy1
    if {$x1 > $ox0 && $x0 < $ox1 && $y1 > $oy0 && $y0 < $oy1} {
      puts "ERROR: partitions $name and $other overlap"
      exit 2
    }
    foreach {axis direction} {x east y north} {
      set gap [facing_gap $first $second $axis $partitions]
      if {$gap ne ""} {
        lappend channels [list $name $other $direction [ord::dbu_to_microns $gap]]
      }
    }
  }
}
if {![llength $channels]} {
  puts "ERROR: no two partitions of $level face each other"
  exit 2
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set widest 0.0
set wide 0
foreach channel [lsort -real -index 3 $channels] {
  lassign $channel name other direction width
  puts [format "channel %-12s to its %-5s %-12s %7.2f um" $name $direction $other $width]
  set widest [expr {max($widest, $width)}]
  if {$width > $limit_um} {
    incr wide
  }
}
set verdict [expr {$wide ? "FAIL" : "PASS"}]
puts [format "%s %s_channel_width %.2f um widest of %d channels, %d over, against at most %.0f um in %s" \
  $verdict $level $widest [llength $channels] $wide $limit_um [file tail $database]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
