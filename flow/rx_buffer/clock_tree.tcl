# ============================================================================
# clock_tree.tcl : receive buffer macro clock pins out of the tree
# ============================================================================

source flow/scripts/clock_tree.tcl

# Macro clock pins
# The tree builder gives the 64 macro clock pins a tree of their own and
# puts its buffers beside the pins, in the macro rows' keep-out where no
# row stands, and legalization then fails (DPL-0036, run rx_buffer_route_1).
# The pins are taken off the clock nets here and hung on the register tree
# once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend ::macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] [get_name $clock]]
        $term disconnect
      }
    }
  }
}
utl::info FLW 770 "macro clocks: [llength $::macro_clock_pins] macro clock pins held out of the tree"

# The legalizations of this stage keep the padding of detailed placement
# over the classifier and crossbar column
source flow/rx_buffer/column_padding.tcl
