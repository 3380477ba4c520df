#!/bin/sh
# ============================================================================
# aspect_ratio.tcl : outline aspect ratio of the top
# ============================================================================
# \
exec env TARGET_INPUT="$1" openroad -no_init -no_splash -exit "$0"

# Usage: scripts/targets/aspect_ratio.tcl TOP.odb

# The strip runs east to west between the PHY on the south edge and the
# transmit layer on the north edge, so width over height is judged and a
# turned strip fails.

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

# The outline is the top's
set targets {kamenz_rxp 5.0}
if {![dict exists $targets $level]} {
  puts "ERROR: $level has no outline target"
  exit 2
}
set target_ratio [dict get $targets $level]

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
if {$width <= 0 || $height <= 0} {
  puts "ERROR: $database has no die area"
  exit 2
}

# Exact to the database unit on the width
set ratio [expr {double($width) / $height}]
set error_dbu [expr {abs([$die dx] - $target_ratio * [$die dy])}]
set verdict [expr {$error_dbu < 1 ? "PASS" : "FAIL"}]
puts [format "die %.3f x %.3f um" $width $height]
puts [format "%s %s_aspect_ratio %.4f:1 against %.0f:1 in %s" $verdict $level $ratio $target_ratio [file tail $database]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
