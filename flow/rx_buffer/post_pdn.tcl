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
# Rows under the west strip
# ----------------------------------------------------------------------------

# The west strip beside the window row is a placement blockage except for
# the port column at the west edge (macros.tcl). Its rows run on under the
# blockage to the window row's keep-out, and the tap cells that the kit
# sets every 25 um along a row then stand inside the blockage, which the
# legalizer's check rejects (DPL-0033 on 113 taps, since the outline grew
# to 248.4 um and the strip to 75.93 um). Each such row is cut at the
# blockage's west edge: its part under the blockage goes with its taps and
# end cap, and a tap closes the port column's row at its new east end.
set block [ord::get_db_block]
set strip ""
foreach blockage [$block getBlockages] {
  if {$strip ne ""} {
    utl::error FLW 837 "west strip rows: more than one placement blockage"
  }
  set strip [$blockage getBBox]
}
if {$strip eq ""} {
  utl::error FLW 838 "west strip rows: no placement blockage"
}
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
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
  if {[$box yMax] <= [$strip yMin] || [$box yMin] >= [$strip yMax]
      || [$box xMin] >= [$strip xMin] || [$box xMax] <= [$strip xMin]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {([$strip xMin] - [$box xMin]) / $site_width}]
  set name [$row getName]
  set y [$box yMin]
  set x_min [$box xMin]
  set x_cut [expr {$x_min + $sites * $site_width}]
  set x_max [$box xMax]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  # Taps and end caps on the part under the blockage
  foreach inst $taps {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] == $y && [$inst_box xMin] >= $x_cut && [$inst_box xMax] <= $x_max} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x_min $y $orient $direction $sites $spacing
  set tap [odb::dbInst_create $block $tap_master "STRIP_END_TAP_$name"]
  $tap setOrient $orient
  $tap setLocation [expr {$x_cut - [$tap_master getWidth]}] $y
  $tap setPlacementStatus LOCKED
  incr cut
}
utl::info FLW 839 "west strip rows: $cut rows cut at x [format %.3f [ord::dbu_to_microns [$strip xMin]]] um, $removed taps and end caps under the blockage removed, one tap at each new row end"

source flow/scripts/check_grid.tcl
