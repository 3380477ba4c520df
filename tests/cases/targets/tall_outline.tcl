#!/bin/sh
# ============================================================================
# tall_outline.tcl : top database with a 4.5:1 outline
# ============================================================================
# \
exec env CASE_INPUT="$1" CASE_OUTPUT="$2" openroad -no_init -no_splash -exit "$0"

# Usage: tests/cases/targets/tall_outline.tcl kamenz_rxp.odb OUT.odb

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set die [$block getDieArea]
set height [expr {[$die dx] * 2 / 9}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts "case: die height [ord::dbu_to_microns $height] um"
write_db $::env(CASE_OUTPUT)
