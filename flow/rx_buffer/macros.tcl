# ============================================================================
# macros.tcl : receive buffer window and credit macro rows
# ============================================================================

# The window macros stand in one row along the north edge and the credit
# macros in one row along the south edge, with the classifier, crossbar and
# read side in the band between them. Within each pair the first macro is
# mirrored about the y axis, so that both face one shared pin channel.
#
# A register file has its read data at the bottom of its pin edge and its
# write data just above. Both rows therefore turn that end towards the band.
# The window row keeps the library's orientation (MY and R0), and the
# credit row is turned upside down (R180 and MX). With the library's
# orientation, the credit read data left the macros 25 to 34 um below the
# band and crowded M5 and M6 over the row (run rx_buffer_place_9).

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

# Keep-out around every macro, which the rows' halo enforces, and the
# channels between them. Both macros of a pair face one pin channel, which
# every one of their 290 nets enters, so the channel takes the width that
# the pairs' backs can spare, and the strips at the rows' ends gain the
# rest.
# The credit channels are 1 um wider than the window channels. At 4 um,
# about 35 tracks of vertical overflow stayed in the credit channels' mouths
# and over the macros' band ends at x = 115 to 150 um, where the credit
# read data turn north beside the crossbar, whether or not the M5 straps
# stood there (run rx_buffer_route_5). The extra 8 um comes out of the east
# strip, which keeps 11.8 um for the crossbar output lanes.
# The window channels are 5 um wide too. At 4 um, the global route's last
# overflow (128 tracks after 10 extra iterations, 92 after 20, run
# rx_buffer_route_17) stood in the mouths of the two pairs nearest the
# classifier, vertical in the tiles over the macros' band edge beside the
# channels (x = 101 to 106 um and 123 to 127 um, 5 to 7 tracks each), where
# the pairs' read and write data climb to their pins. The extra 8 um comes
# out of the blocked west strip beside the row.
set halo 1.0
set window_channel 5.0
set credit_channel 5.0
set back_gap 0.5

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# A row stands against one end of the core, or a given strip short of it,
# and leaves the rest at the other end. The window row stands against the
# east end and leaves the west strip, where the link-side pins beside the
# row escape southward.
#
# The credit row stands 12 um short of the east end, which keeps the
# crossbar output lanes (post_place.tcl, 9.4 um with the edge strip) and
# the rows' halo beside the crossbar pins, and leaves the rest at the west
# end. Flush with the west end (through run rx_buffer_route_14) it put the
# banks' 1,024 read-data wires 150 um on average from the east edge's
# crossbar pins, and the global route kept 1,271 to 2,588 tracks of
# horizontal overflow after 10 to 50 extra iterations, over the east half
# of the credit row and in the band above it.
proc place_macro_row {master_name edge flush orientations pin_channel {strip 0.0}} {
  global block core_west core_east core_south core_north site_width row_height halo back_gap
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts [$inst getName]
    }
  }
  if {![llength $insts]} {
    utl::error FLW 751 "macro rows: no $master_name in the design"
  }

  # Instance order follows the beat slice and bank index in the names
  set insts [lsort -dictionary $insts]
  set master [[ord::get_db] findMaster $master_name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$edge eq "north"} {
    set y [snap [expr {$core_north - $halo - $height}] $core_south $row_height]
    if {$y + $height > $core_north - $halo} {
      set y [expr {$y - $row_height}]
    }
  } else {
    set y [snap [expr {$core_south + $halo}] $core_south $row_height]
  }

  set count [llength $insts]
  set pairs [expr {$count / 2}]
  set length [expr {$count * $width + $pairs * $pin_channel + ($pairs - 1) * $back_gap}]
  # One site of margin, because each macro snaps to the nearest site
  if {$flush eq "east"} {
    set x [expr {$core_east - $halo - $length - $site_width - $strip}]
  } else {
    set x [expr {$core_west + $halo}]
  }
  utl::info FLW 753 [format "macro rows: %s row %.2f um long from x %.2f, strip %.2f um" $master_name $length $x \
    [expr {$flush eq "east" ? $x - $core_west : $core_east - $x - $length}]]
  set index 0
  foreach name $insts {
    set orientation [lindex $orientations [expr {$index % 2}]]
    place_macro -macro_name $name -location [list [snap $x $core_west $site_width] $y] -orientation $orientation
    set x [expr {$x + $width + ($index % 2 ? $back_gap : $pin_channel)}]
    incr index
  }
  utl::info FLW 752 "macro rows: [llength $insts] $master_name along the $edge edge"
}

place_macro_row fakeregfile_64x64 north east {MY R0} $window_channel
place_macro_row fakeregfile_128x64 south east {R180 MX} $credit_channel 12.0

# Keep cells out of the west strip beside the window row. The merged beat's
# input register otherwise stands there beside its pins, and its 1,024
# outputs run east over the row on M6 to the window macros and the
# classifier. Blocked, the strip carries the pins' wires south into the
# band, and the register stands below the row. A column along the west edge
# stays open for the port buffers of the pins beside the row, which cannot
# legalize 30 um away, and the blockage stops 1 um short of the rows' end,
# where each strip row takes its endcap.
set port_column 3.24
set endcap_column 1.0
set window_west $core_east
set window_south $core_north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set window_west [expr {min($window_west, [ord::dbu_to_microns [$box xMin]])}]
    set window_south [expr {min($window_south, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set strip_east [expr {$window_west - $::env(MACRO_ROWS_HALO_X) - $endcap_column}]
set strip_south [expr {$window_south - $halo}]
set strip_west [expr {$core_west + $port_column}]
odb::dbBlockage_create $block [ord::microns_to_dbu $strip_west] [ord::microns_to_dbu $strip_south] \
  [ord::microns_to_dbu $strip_east] [ord::microns_to_dbu $core_north]
utl::info FLW 754 [format "macro rows: placement blockage over the west strip, x %.2f to %.2f, y %.2f to %.2f" \
  $strip_west $strip_east $strip_south $core_north]
