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

source flow/scripts/check_grid.tcl
