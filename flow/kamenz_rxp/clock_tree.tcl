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
