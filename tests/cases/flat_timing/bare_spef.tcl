#!/usr/bin/env tclsh
# ============================================================================
# bare_spef.tcl : SPEF of a level reduced to its first net
# ============================================================================

# Usage: tests/cases/flat_timing/bare_spef.tcl LEVEL.spef OUT.spef

# The header, the ports and the first net are kept, so the file reads as a
# valid SPEF of the level that leaves every other net without parasitics.
# The SPEF reader refuses a file with no net at all.
lassign $argv input output
set source [open $input]
set target [open $output w]
set nets 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
  if {$nets > 1} {
    break
  }
  puts $target $line
}
close $source
close $target
if {!$nets} {
  puts stderr "ERROR: $input holds no net"
  exit 2
}
puts "$output: header, ports and the first net of $input"
