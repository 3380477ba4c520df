# ============================================================================
# pdn.tcl : receive buffer power grid with window strap gaps
# ============================================================================

source flow/scripts/partition_pdn.tcl

# Window data-pin ends kept clear of M5 straps
# Every read and write data net of a window macro reaches its pin on M4
# within 14 um of the band, and the router finds the M5 tracks over that end
# taken by the strap pairs (run rx_buffer_route_5). An M5 obstruction there
# makes pdngen stop those straps short, and post_pdn.tcl removes it again.
# The obstruction leaves a strip at the macro's back, one strap pitch and a
# strap pair wide, so that at least one pair keeps its vias onto the lower
# M4 supply pins. The credit macros keep every strap.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_margin 0.5
set back_strip [ord::microns_to_dbu [expr {$strap_pitch + 0.4}]]
set strap_gaps 0
foreach inst [find_macros] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set data_north [$box yMin]
  set data_west [$box xMax]
  foreach term [$inst getITerms] {
    if {![regexp {^(rdata_out|wdata_in)\[} [[$term getMTerm] getName]]} {
      continue
    }
    set pin [$term getBBox]
    set data_north [expr {max($data_north, [$pin yMax])}]
    set data_west [expr {min($data_west, [$pin xMin])}]
  }
  set gap_north [expr {$data_north + [ord::microns_to_dbu $pin_margin]}]

  # Pins on the west edge leave the back strip at the east
  if {$data_west - [$box xMin] < [$box xMax] - $data_west} {
    set gap_west [$box xMin]
    set gap_east [expr {[$box xMax] - $back_strip}]
  } else {
    set gap_west [expr {[$box xMin] + $back_strip}]
    set gap_east [$box xMax]
  }
  odb::dbObstruction_create $block $m5 $gap_west [$box yMin] $gap_east $gap_north
  incr strap_gaps
}
utl::info FLW 742 "power grid: $strap_gaps window macros with M5 strap gaps over their data pins"

# Extra M6 pairs over the window row
# The sixteen window macros draw 32 mW in a row along the north edge. With
# the M5 gaps, the estimated drop at a window macro was 4.3 mV against the
# partition's 3.2 mV share, nearly half of it on the M6 straps between the
# top's feed columns (run partition_grid_1). One more pair halfway between
# each two shared pairs, from the row's south edge to the core's north edge,
# halves that part. The new straps are supply pins like the rest, so the top
# feeds them too and the level's feed points must be written again.
set m6_pitch 5.4
set m6_halfway [expr {0.513 + $m6_pitch / 2}]
set pair_height [expr {2 * 0.288 + 0.096}]
set window_edges {}
foreach inst [find_macros] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend window_edges [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}
set window_south [tcl::mathfunc::min {*}$window_edges]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set first [expr {int(ceil(($window_south - $core_south - $m6_halfway) / $m6_pitch))}]
set last [expr {int(floor(($core_north - $core_south - $m6_halfway - $pair_height) / $m6_pitch))}]
set extra_offset [expr {$m6_halfway + $first * $m6_pitch}]
set extra_pairs [expr {$last - $first + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $extra_offset -number_of_straps $extra_pairs
utl::info FLW 744 "power grid: $extra_pairs extra M6 pairs over the window row from y = [format %.3f [expr {$core_south + $extra_offset}]]"
