# ============================================================================
# check_grid.tcl : stop the flow on a broken supply grid
# ============================================================================

global_connect

set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  utl::error FLW 741 "[llength $loose] supply pins are on no net: [lrange $loose 0 9]"
}

# Cells are not placed yet, so only the grid's own shapes are judged here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
