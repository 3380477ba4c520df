# ============================================================================
# broken_layout.tcl : placed database with a floating supply and bad macros
# ============================================================================

# Writes FAULT_ODB from the placed database of the level in the flow's
# environment. One cell loses its VDD, one macro is pushed onto its
# neighbour and off the site grid, and one port moves to the wrong edge.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Floating supply
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    puts "fault: [$inst getName]/VDD disconnected"
    break
  }
}

# Overlapping macro, off the site grid
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macros] >= 2} {
  lassign [[lindex $macros 1] getLocation] x y
  [lindex $macros 0] setLocation [expr {$x + 7}] $y
  puts "fault: [[lindex $macros 0] getName] moved onto [[lindex $macros 1] getName]"
}

# Port on the wrong edge
set bterm [lindex [$block getBTerms] 0]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}] [expr {[$die xMax] / 2 + 24}] [expr {[$die yMax] / 2 + 96}]
puts "fault: port [$bterm getName] moved inside the die"

write_db $::env(FAULT_ODB)
