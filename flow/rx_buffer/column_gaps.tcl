# ============================================================================
# column_gaps.tcl : the free sites of the classifier and crossbar column
#                   kept through the repairs of the global-route stage
# ============================================================================

# Placement gives each cell of the column two free sites on its right
# (column_padding.tcl), and the clock tree stage keeps them. The tree's
# clock and hold cells, which that stage legalizes unpadded, can stand
# closer than that to their right neighbours, so padding every cell of the
# column again here fails the stage's placement check (DPL-0011, 171 cells,
# in the first try of rx_buffer_route_22). Here each cell keeps the free
# sites it has on its right, up to the column's padding, so that the
# repairs after the global route place their buffers and hold cells in
# the column without taking the gaps. The column and its padding are those
# of column_padding.tcl, whose padding of every cell is set first and then
# narrowed here to the free sites that each cell has.
source flow/rx_buffer/column_padding.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign $column_box x0 y0 x1 y1

# Cells of each row through the column, those outside it, tap cells
# (CORE_WELLTAP) and fixed ones included as neighbours
set rows [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {$y >= $y0 && $y <= $y1} {
    set inside [expr {$x >= $x0 && $x <= $x1 && [[$inst getMaster] getType] eq "CORE"}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $inside]
  }
}
set padded 0
set full 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x_min x_max inst inside
    if {!$inside || [$inst isFixed]} {
      continue
    }
    set gap $column_pad
    if {$i + 1 < $count} {
      set next_min [lindex [lindex $cells [expr {$i + 1}]] 0]
      set gap [expr {min($column_pad, max(0, ($next_min - $x_max) / $site_width))}]
    }
    dpl::set_padding_inst $inst 0 $gap
    if {$gap > 0} {
      incr padded
      if {$gap == $column_pad} {
        incr full
      }
    }
  }
}
utl::info FLW 893 "column gaps: $padded cells in the column $column_box keep their free sites, $full of them all $column_pad"
