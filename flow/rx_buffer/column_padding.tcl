# ============================================================================
# column_padding.tcl : cell padding over the classifier and crossbar column
# ============================================================================

# Sourced ahead of every legalization of the level from detailed placement
# to global routing (PRE_DETAIL_PLACE_TCL, clock_tree.tcl and
# global_route.tcl), since the padding lives in the session, not in the
# database.
#
# The global route of run rx_buffer_route_19 ended with no overflow, but its
# detailed route did not converge: after 14 iterations 300 violations were
# left, and of the 791 after the 10th iteration 494 lay between x = 100 and
# 125 um in the band between the macro rows (306 end-of-line keep-outs,
# 191 shorts and 158 spacing misses in the whole level, on M2, M3 and M4),
# where the classifier and the repack crossbar stand. The cells there fill
# about 53% of the rows, as the band does elsewhere, but they abut, since
# the platform pads no cell: the crossbar's multiplexers, each with six to
# nine pins, stand side by side, and the router finds no room on M2 and M3
# to reach their pins.
#
# Two other remedies were tried. A density cap over the column during
# global placement (rx_buffer_route_20) spread the cells and pulled the
# crossbar registers away from the banks, for 145 ps of setup at the global
# route. Fewer M2 to M4 tracks offered to the global router over the column
# (0.50, 0.40 and 0.35 in place of 0.30, 0.15 and 0.20, rx_buffer_route_21)
# left 4,701 and 4,459 of overflow after 10 and 20 extra iterations, all in
# the column, since most of its wires end there. Here the cells stay where
# global placement put them, and the legalizer keeps two sites free on the
# right of each cell that stands in the column, so that no two cells there
# abut. After placement the column holds 7,154 cells of 9.6 sites on
# average and 999 um2 of its 1,856 um2 (0.54); the padding takes a fifth
# more, about 0.65.
set column_box {98.0 38.0 127.0 102.0}
set column_pad 2

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $column_box x0 y0 x1 y1
set padded {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    lappend padded $inst
  }
}
if {[llength $padded] == 0} {
  utl::error FLW 891 "column padding: no cell stands in the column $column_box"
}
foreach inst $padded {
  dpl::set_padding_inst $inst 0 $column_pad
}
utl::info FLW 892 "column padding: [llength $padded] cells in the column $column_box padded by $column_pad sites on the right"
