#!/usr/bin/env tclsh
# ============================================================================
# bare_spef.tcl : SPEF header and ports without any net
# ============================================================================

# Usage: tests/cases/flat_timing/bare_spef.tcl LEVEL.spef OUT.spef

# Every line before the first net is kept, so the file reads as a valid SPEF
# of the level that annotates nothing.
lassign $argv input output
set source [open $input]
set target [open $output w]
set nets 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set nets 1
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
puts "$output: header and ports of $input, no nets"
