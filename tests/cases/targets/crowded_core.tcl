#!/bin/sh
# ============================================================================
# crowded_core.tcl : partition database with a tenth more cell area
# ============================================================================
# \
exec env CASE_INPUT="$1" CASE_OUTPUT="$2" openroad -no_init -no_splash -exit "$0"

# Usage: tests/cases/targets/crowded_core.tcl PARTITION.odb OUT.odb

# Adds unplaced buffers of the largest buffer in the database until the
# standard-cell area has grown by 10% of the core, which raises the
# utilization of a level without macros by ten points.

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set buffer ""
set buffer_area 0
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match BUF* [$master getName]] && $area > $buffer_area} {
    set buffer $master
    set buffer_area $area
  }
}
if {$buffer eq ""} {
  puts "ERROR: no buffer in the database's library"
  exit 2
}

set core [$block getCoreArea]
set added_area [expr {0.10 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($added_area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer "crowded_buffer_$index"
}
puts "case: $count [$buffer getName] added"
write_db $::env(CASE_OUTPUT)
