#!/bin/sh
# ============================================================================
# write_netlist.tcl : structural netlist of a level's database
# ============================================================================
# \
exec env NETLIST_INPUT="$1" NETLIST_OUTPUT="$2" openroad -no_init -no_splash -exit "$0"

# Usage: tb/scan_shift/write_netlist.tcl DATABASE.odb NETLIST.v

if {![file readable $::env(NETLIST_INPUT)]} {
  puts "ERROR: cannot read $::env(NETLIST_INPUT)"
  exit 2
}
read_db $::env(NETLIST_INPUT)
write_verilog $::env(NETLIST_OUTPUT)
