#!/bin/sh
# ============================================================================
# wide_channel.tcl : top database with one channel over 16 um
# ============================================================================
# \
exec env CASE_INPUT="$1" CASE_OUTPUT="$2" openroad -no_init -no_splash -exit "$0"

# Usage: tests/cases/targets/wide_channel.tcl kamenz_rxp.odb OUT.odb

# Engines 3 and 2 move west against the die edge, so the channel between
# engines 2 and 1 takes their 5.4 um margin and channel as well.

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set west [[$block getDieArea] xMin]
foreach name {u_engine3 u_engine2} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: no $name in the database"
    exit 2
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $west [lindex [$inst getLocation] 1]
  $inst setPlacementStatus LOCKED
  set west [[$inst getBBox] xMax]
}
puts "case: engines 3 and 2 moved against the west edge"
write_db $::env(CASE_OUTPUT)
