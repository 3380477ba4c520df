# ============================================================================
# macros.tcl : receive port partition placement
# ============================================================================

# The engines stand west to east above the south band, engine 3 at the west
# end, so that engine 0 abuts the receive buffer. The receive buffer holds
# the east end from the south band to the north edge. Channels between
# partitions carry no logic.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# The engines' x is a multiple of 0.432 um, so that their M3 and M5 pins
# fall on the top's tracks and their edges on the site grid together.
# Otherwise the placer shifts them onto the tracks and off the sites.
set south_band 37.8
set west_margin 5.616
set channel 5.4

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 761 "partitions: no view of $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size flit_engine] engine_width engine_height
lassign [master_size rx_buffer] buffer_width buffer_height

# Engines
set x $west_margin
foreach engine {3 2 1 0} {
  place_macro -macro_name u_engine$engine -location [list $x $south_band] -orientation R0
  set x [expr {$x + $engine_width + $channel}]
}

# Receive buffer
place_macro -macro_name u_rx_buffer -location [list $x $south_band] -orientation R0
set east [expr {$x + $buffer_width}]
set north [expr {$south_band + $buffer_height}]
if {$east > $die_width || $north > $die_height} {
  utl::error FLW 762 "partitions: the receive buffer reaches ($east, $north), beyond the die"
}
set north_band [expr {$die_height - $south_band - $engine_height}]
utl::info FLW 763 "partitions: south band $south_band um, north band $north_band um, east margin [expr {$die_width - $east}] um"

# No logic in the channels
# The last channel ends at the engine row's top too. Above it the north
# band's rows run up to the receive buffer's row keep-out, and a blockage
# there would hold the end caps of those rows.
set x [expr {$west_margin + $engine_width}]
set top [expr {$south_band + $engine_height}]
for {set gap 0} {$gap < 4} {incr gap} {
  create_blockage -region [list $x $south_band [expr {$x + $channel}] $top]
  set x [expr {$x + $engine_width + $channel}]
}
