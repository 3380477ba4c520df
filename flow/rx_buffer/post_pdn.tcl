# ============================================================================
# post_pdn.tcl : receive buffer grid check and strap gaps
# ============================================================================

# Strap gap obstructions
# They only steer pdngen. Left in, they would close M5 to signal routes too.
set m5 [[ord::get_db_tech] findLayer M5]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m5} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ----------------------------------------------------------------------------
# Rows under the west and east strips
# ----------------------------------------------------------------------------

# The west strip beside the window row and the east strip beside the
# credit row are placement blockages, except for a port column at the
# core's edge (macros.tcl). Their rows run on under the blockage to the
# macro row's keep-out, and the tap cells that the kit sets every 25 um
# along a row then stand inside the blockage, which the legalizer's check
# rejects (DPL-0033 on 113 taps, since the outline grew to 248.4 um and
# the west strip to 75.93 um). Each such row is cut at the blockage's edge
# on the port column's side: its part under the blockage goes with its
# taps and end cap, and a tap closes the port column's row at its new end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set strips {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend strips [list [expr {[$box xMin] < $core_middle ? "west" : "east"}] $box]
}
if {[lsort [lmap strip $strips {lindex $strip 0}]] ne {east west}} {
  utl::error FLW 837 "strip rows: expected one west and one east placement blockage, found [llength $strips]"
}
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
foreach strip $strips {
  lassign $strip side box_strip
  # Listed again for each strip, since the last one destroyed some
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      lappend taps $inst
    }
  }
  set cut 0
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$box_strip yMin] || [$box yMin] >= [$box_strip yMax]} {
      continue
    }
    if {$side eq "west" && ([$box xMin] >= [$box_strip xMin] || [$box xMax] <= [$box_strip xMin])} {
      continue
    }
    # A row that starts west of the strip's keep-out is a band row
    if {$side eq "east" && ([$box xMax] <= [$box_strip xMax] || [$box xMin] >= [$box_strip xMax]
                            || [$box xMin] < [$box_strip xMin] - [ord::microns_to_dbu 2.0])} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set all_sites [expr {($x_max - $x_min) / $site_width}]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    if {$side eq "west"} {
      # The part west of the blockage stays
      set sites [expr {([$box_strip xMin] - $x_min) / $site_width}]
      set keep_min $x_min
      set keep_max [expr {$x_min + $sites * $site_width}]
      set tap_x [expr {$keep_max - [$tap_master getWidth]}]
    } else {
      # The part east of the blockage stays, from the first whole site
      set dropped [expr {int(ceil(([$box_strip xMax] - $x_min) / double($site_width)))}]
      set sites [expr {$all_sites - $dropped}]
      set keep_min [expr {$x_min + $dropped * $site_width}]
      set keep_max $x_max
      set tap_x $keep_min
    }
    # Taps and end caps on the part under the blockage. A destroyed
    # instance leaves the list, since reading it again is undefined.
    set kept {}
    foreach inst $taps {
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] == $y && [$inst_box xMax] > $x_min && [$inst_box xMin] < $x_max
          && ([$inst_box xMax] <= $keep_min || [$inst_box xMin] >= $keep_max)} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend kept $inst
      }
    }
    set taps $kept
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $keep_min $y $orient $direction $sites $spacing
    set tap [odb::dbInst_create $block $tap_master "STRIP_END_TAP_$name"]
    $tap setOrient $orient
    $tap setLocation $tap_x $y
    $tap setPlacementStatus LOCKED
    incr cut
  }
  set edge [expr {$side eq "west" ? [$box_strip xMin] : [$box_strip xMax]}]
  utl::info FLW 839 "$side strip rows: $cut rows cut at x [format %.3f [ord::dbu_to_microns $edge]] um, $removed taps and end caps under the blockage removed, one tap at each new row end"
}

source flow/scripts/check_grid.tcl
