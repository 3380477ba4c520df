#!/bin/sh
# ============================================================================
# utilization.tcl : partition utilization against the specification
# ============================================================================
# \
exec env TARGET_INPUT="$1" openroad -no_init -no_splash -exit "$0"

# Usage: scripts/targets/utilization.tcl DATABASE.odb

# The starting figure is taken on the floorplan database, whose cells are
# the synthesized netlist after the scan swap. The target is a ceiling,
# because the engines' logic is wire-bound.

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

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Starting utilization and macro keep-out of each partition
set targets {
  flit_engine {percent 52 keep_out 1.0}
  rx_buffer   {percent 52 keep_out 1.0}
}
if {![dict exists $targets $level]} {
  puts "ERROR: $level has no utilization target"
  exit 2
}
set target_percent [dict get $targets $level percent]
set keep_out [ord::microns_to_dbu [dict get $targets $level keep_out]]

# ----------------------------------------------------------------------------
# Free core
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
if {$core_x1 <= $core_x0 || $core_y1 <= $core_y0} {
  puts "ERROR: $database has no core area"
  exit 2
}

# Macros grown by their keep-out and clipped to the core. Keep-outs of
# neighbouring macros can touch, so the area taken is their union.
set rectangles {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "ERROR: macro [$inst getName] is not placed"
    exit 2
  }
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] - $keep_out)}]
  set y0 [expr {max($core_y0, [$box yMin] - $keep_out)}]
  set x1 [expr {min($core_x1, [$box xMax] + $keep_out)}]
  set y1 [expr {min($core_y1, [$box yMax] + $keep_out)}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend rectangles [list $x0 $y0 $x1 $y1]
  }
  incr macros
}

proc union_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
          set area [expr {$area + double($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set taken [union_area $rectangles]
set free [expr {$core_area - $taken}]

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# Taps, fillers and decaps are physical cells and are not counted
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[string match -nocase *DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
if {$cells == 0} {
  puts "ERROR: $database holds no standard cells"
  exit 2
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set micron2 [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
set percent [expr {100.0 * $cell_area / $free}]
puts [format "%s: %d cells, %.1f um2 of cells, core %.1f um2, %d macros with keep-outs %.1f um2, free %.1f um2" \
  $level $cells [expr {$cell_area / $micron2}] [expr {$core_area / $micron2}] $macros \
  [expr {$taken / $micron2}] [expr {$free / $micron2}]]
set verdict [expr {$percent <= $target_percent ? "PASS" : "FAIL"}]
puts [format "%s %s_utilization %.2f%% against at most %d%% in %s" $verdict $level $percent $target_percent [file tail $database]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
