# ============================================================================
# merged_chains.tcl : top-level database with two scan chains joined
# ============================================================================

# Writes FAULT_ODB from the top's placed database. The chain of scan_in[90]
# is joined onto the end of the chain of scan_in[89], so scan_out[89] loses
# its driver, scan_in[90] drives nothing and the link clock has ten chains.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Input that a chain ends on: the port, or the input of its port buffer
proc chain_end {block name} {
  set bterm [$block findBTerm $name]
  foreach term [[$bterm getNet] getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [[$term getInst] findITerm A]
    }
  }
  return $bterm
}

# Scan input of the first flop of a chain
proc chain_start {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]] && [$term isInputSignal]} {
      set net [[[$term getInst] findITerm Y] getNet]
    }
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
  }
  error "no scan flop behind $name"
}

set end [chain_end $block {scan_out[89]}]
set tail [$end getNet]
set start [chain_start $block {scan_in[90]}]
$end disconnect
$start disconnect
$start connect $tail
puts "fault: [[$start getInst] getName] now follows the chain of scan_in\[89\]"

write_db $::env(FAULT_ODB)
