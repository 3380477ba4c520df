#!/bin/sh
# ============================================================================
# slvt_engine.tcl : engine database with every cell turned SLVT
# ============================================================================
# \
exec env CASE_INPUT="$1" CASE_OUTPUT="$2" openroad -no_init -no_splash -exit "$0"

# Usage: tests/cases/targets/slvt_engine.tcl flit_engine.odb OUT.odb

# Each LVT or RVT cell but the dont_touch spares takes the SLVT master of
# the same function, read from the platform's SLVT LEF. With four engines in
# the top, about two thirds of the port's cells become SLVT.

read_db $::env(CASE_INPUT)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> function]} {
    continue
  }
  set slvt [$db findMaster ${function}_ASAP7_75t_SL]
  if {$slvt ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "case: $swapped cells turned SLVT"
write_db $::env(CASE_OUTPUT)
