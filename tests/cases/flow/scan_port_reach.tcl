# ============================================================================
# scan_port_reach.tcl : scan_in feeding logic, scan enables off scan_en
# ============================================================================

# Writes FAULT_ODB from the level's placed database. scan_in[0] also drives
# a functional gate input, one scan flop takes SE from another flop's output
# and the first partition, where there is one, takes scan_en from test_mode,
# so the func mode's cut at the scan ports would hide a real path.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

set scan_net [[$block findBTerm {scan_in[0]}] getNet]

# A logic input that is not a repeater, a scan input or a clock pin
set victim ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AND2|NAND2|NOR2|OR2)} $master]} {
    set victim [$inst findITerm A]
    break
  }
}
if {$victim eq ""} {
  error "no two-input gate to load scan_in\[0\]"
}
$victim disconnect
$victim connect $scan_net
puts "fault: [[$victim getInst] getName]/A now on scan_in\[0\]"

# Scan enable of one flop from another flop's output
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
  if {[llength $flops] == 2} {
    break
  }
}
lassign $flops first second
set enable [$second findITerm SE]
$enable disconnect
$enable connect [[$first findITerm QN] getNet]
puts "fault: SE of [$second getName] now on the output of [$first getName]"

# Scan enable of the first partition from test_mode
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_en] ne "NULL"} {
    set partition $inst
    break
  }
}
if {$partition ne ""} {
  set enable [$partition findITerm scan_en]
  $enable disconnect
  $enable connect [[$block findBTerm test_mode] getNet]
  puts "fault: scan_en of [$partition getName] now on test_mode"
}

write_db $::env(FAULT_ODB)
