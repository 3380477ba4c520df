#!/bin/sh
# ============================================================================
# open_scan_input.tcl : netlist with one chain open in its middle
# ============================================================================
# \
exec env CASE_INPUT="$1" CASE_OUTPUT="$2" openroad -no_init -no_splash -exit "$0"

# Usage: tests/cases/scan_shift/open_scan_input.tcl DATABASE.odb NETLIST.v

# Follows chain 3 from scan_in[3] through SI and QN, through buffers and
# inverters, and disconnects the SI pin of its 200th flop.

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set chain 3
set target 200

set bterm [$block findBTerm "scan_in\[$chain\]"]
if {$bterm eq "NULL"} {
  puts "ERROR: no scan_in\[$chain\]"
  exit 2
}
set net [$bterm getNet]
set flops 0
while {$net ne "NULL"} {
  set next "NULL"
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      incr flops
      if {$flops == $target} {
        $term disconnect
        puts "case: [$inst getName]/SI disconnected, flop $flops of chain $chain"
        write_verilog $::env(CASE_OUTPUT)
        exit 0
      }
      set next [[$inst findITerm QN] getNet]
      break
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
      break
    }
  }
  set net $next
}
puts "ERROR: chain $chain ends after $flops flops"
exit 2
