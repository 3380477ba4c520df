# ============================================================================
# post_pdn.tcl : thin the band via stacks, then check the grid
# ============================================================================

# Every stack from an M2 rail to an M7 strap puts pads on the M4 and M6
# tracks at the rail's height, about two tracks of each per rail. With a
# stack on every rail at every strap, the bands kept about half their M6
# and two thirds of their M4 tracks through each strap column. Each rail now
# keeps one stack in three along its length, taken in turn from rail to
# rail, so that a column blocks a third of the tracks it did and a rail is
# still fed every 32.4 um. Rails with fewer stacks than that keep them all.

set stack_step 3

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rail_pitch [ord::microns_to_dbu 0.27]
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]

# Rails and the pieces of each stack, by height
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom >= $lowest && $bottom < $highest} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend pieces $y [list $x $box]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rails [list $y [$box xMin] [$box xMax]]
      } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6}} {
        # Patches between the vias of a stack
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend pieces $y [list $x $box]
      }
    }
  }

  foreach rail $rails {
    lassign $rail y west east
    if {![dict exists $pieces $y]} {
      continue
    }

    # Stacks along this rail, west to east, each with its pieces M2 to M7
    set stacks {}
    foreach piece [dict get $pieces $y] {
      lassign $piece x box
      if {$x >= $west && $x <= $east} {
        dict lappend stacks $x $box
      }
    }
    set columns [lsort -integer [dict keys $stacks]]
    if {[llength $columns] <= $stack_step} {
      incr kept [llength $columns]
      continue
    }
    set phase [expr {($y / $rail_pitch) % $stack_step}]
    set index 0
    foreach x $columns {
      if {($index + $phase) % $stack_step == 0} {
        incr kept
      } else {
        foreach box [dict get $stacks $x] {
          odb::dbSBox_destroy $box
        }
        incr removed
      }
      incr index
    }
  }
}
utl::info FLW 781 "band grid: $kept rail stacks kept, $removed removed"

source flow/scripts/check_grid.tcl
