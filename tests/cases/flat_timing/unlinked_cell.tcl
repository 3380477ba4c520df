#!/usr/bin/env tclsh
# ============================================================================
# unlinked_cell.tcl : netlist with one instance of an unknown cell
# ============================================================================

# Usage: tests/cases/flat_timing/unlinked_cell.tcl NETLIST.v OUT.v

# The first instance of a standard cell gets a master that no Liberty file
# holds, so the netlist reads but cannot be linked.
lassign $argv input output
set source [open $input]
set target [open $output w]
set renamed ""
while {[gets $source line] >= 0} {
  if {$renamed eq "" && [regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> renamed]} {
    regsub {\S+_ASAP7_75t_\S+} $line NO_SUCH_CELL_ASAP7 line
  }
  puts $target $line
}
close $source
close $target
if {$renamed eq ""} {
  puts stderr "ERROR: no standard-cell instance in $input"
  exit 2
}
puts "$output: one $renamed instance renamed to NO_SUCH_CELL_ASAP7"
