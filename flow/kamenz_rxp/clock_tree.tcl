# ============================================================================
# clock_tree.tcl : receive buffer clock pins out of the top's tree
# ============================================================================

source flow/scripts/clock_tree.tcl

# Receive buffer clock pins
# The receive buffer's placed view has no tree, so it gives its clock pins
# 3.4 to 14.0 ns of insertion delay and up to 3.3 pF. The tree builder
# would pad the register tree to that delay. Its pins are taken off the
# clock nets here and hung on the built tree by post_cts.tcl. The engines'
# routed views stay with the tree builder, which balances them by their
# insertion delay.
set block [ord::get_db_block]
set ::buffer_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] getName] eq "rx_buffer"} {
        lappend ::buffer_clock_pins [list [[$term getInst] getName] [[$term getMTerm] getName] [get_name $clock]]
        $term disconnect
      }
    }
  }
}
if {[llength $::buffer_clock_pins] != 2} {
  utl::error FLW 800 "clock tree: found [llength $::buffer_clock_pins] receive buffer clock pins on the clock ports, not 2"
}
utl::info FLW 801 "clock tree: receive buffer clock pins [join [lmap pin $::buffer_clock_pins {lindex $pin 1}] {, }] held out of the tree"

# Band trees
# The link clock's registers and clock gates lie in both bands. The tree builder
# placed its branch buffers at the south edge of the engine row and drove
# north-band leaves from there, over 150 um across the row (295 ps of wire
# and slews near 900 ps at global route, run kamenz_rxp_route_2). Each
# band's registers and clock gates are put behind a buffer of their own at
# the port, so that the tree builder gives each band a tree and balances
# the gated trees inside it. The port lies in the channel between engines 1
# and 2, which carries the north band's root wire.
set row_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flit_engine"} {
    set box [$inst getBBox]
    set row_south [$box yMin]
    set row_north [$box yMax]
  }
}
set port [$block findBTerm link_clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set band_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clearance [ord::microns_to_dbu 2.0]
set band_y [dict create \
  south [expr {[[$block getCoreArea] yMin] + $clearance}] \
  north [expr {$row_north + $clearance}]]
set band_sinks {south {} north {}}
foreach term [[$port getNet] getITerms] {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {![$term isInputSignal] || ![$master isSequential] || [$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend band_sinks [expr {$y > ($row_south + $row_north) / 2 ? "north" : "south"}] $term
}
foreach band {south north} {
  set buffer [odb::dbInst_create $block $band_master "link_clk_${band}_root"]
  $buffer setLocation [expr {$port_x - [$band_master getWidth] / 2}] [dict get $band_y $band]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "link_clk_${band}"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach term [dict get $band_sinks $band] {
    $term disconnect
    $term connect $net
  }
  utl::info FLW 810 "clock tree: link_clk $band band, [llength [dict get $band_sinks $band]] registers and gates behind [$buffer getName]"
}
global_connect
