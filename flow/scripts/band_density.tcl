# ============================================================================
# band_density.tcl : standard-cell area over row area in columns of a box
# ============================================================================

# Run in an own OpenROAD session on a level's build folder (the flow's
# 'run' target with RUN_SCRIPT). DENSITY_STAGE names the database (default
# 3_place); DENSITY_BOX gives "x0 y0 x1 y1" in um and DENSITY_STEP the
# column width in um. For each column the script prints the area of the
# standard cells whose centre lies in it, over the area of the rows inside
# it, and the count of those cells.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(DENSITY_STAGE)] ? $::env(DENSITY_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

foreach name {DENSITY_BOX DENSITY_STEP} {
  if {![info exists ::env($name)]} {
    utl::error FLW 931 "band density: $name is not set"
  }
}
lassign $::env(DENSITY_BOX) x0 y0 x1 y1
set step $::env(DENSITY_STEP)
if {$step <= 0 || $x1 <= $x0 || $y1 <= $y0} {
  utl::error FLW 932 "band density: box '$::env(DENSITY_BOX)' or step '$step' is empty"
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set columns [expr {int(ceil(double($x1 - $x0) / $step))}]
for {set i 0} {$i < $columns} {incr i} {
  set cell_area($i) 0.0
  set row_area($i) 0.0
  set cells($i) 0
}

proc overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [expr {[$box xMin] / $micron}]
  set rx1 [expr {[$box xMax] / $micron}]
  set ry0 [expr {[$box yMin] / $micron}]
  set ry1 [expr {[$box yMax] / $micron}]
  set height [overlap $ry0 $ry1 $y0 $y1]
  if {$height <= 0} {
    continue
  }
  for {set i 0} {$i < $columns} {incr i} {
    set c0 [expr {$x0 + $i * $step}]
    set c1 [expr {min($x1, $c0 + $step)}]
    set row_area($i) [expr {$row_area($i) + [overlap $rx0 $rx1 $c0 $c1] * $height}]
  }
}

foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    continue
  }
  set i [expr {int(($x - $x0) / double($step))}]
  set area [expr {[$box getDX] * [$box getDY] / $micron / $micron}]
  set cell_area($i) [expr {$cell_area($i) + $area}]
  incr cells($i)
}

puts "band density of $stage, y = $y0 to $y1 um"
for {set i 0} {$i < $columns} {incr i} {
  set c0 [expr {$x0 + $i * $step}]
  set c1 [expr {min($x1, $c0 + $step)}]
  if {$row_area($i) > 0} {
    puts [format "  x %6.1f to %6.1f  density %.3f  cells %6d" $c0 $c1 [expr {$cell_area($i) / $row_area($i)}] $cells($i)]
  } else {
    puts [format "  x %6.1f to %6.1f  no rows" $c0 $c1]
  }
}
