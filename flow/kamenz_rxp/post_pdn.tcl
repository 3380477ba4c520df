# ============================================================================
# post_pdn.tcl : thin the band via stacks, then check the grid
# ============================================================================

# Every stack from an M2 rail to an M7 strap puts pads on the M4 and M6
# tracks at the rail's height, about two tracks of each per rail. With a
# stack on every rail at every strap, the bands kept about half their M6
# and two thirds of their M4 tracks through each strap column. Each rail
# keeps one stack in two along its length, taken in turn from rail to rail,
# and always its first and last stack, so that a rail is fed every 23.7 um
# and its ends lie within one strap pitch (11.85 um) of a stack. Rails with
# fewer stacks than that keep them all.
#
# With one stack in three and no rule for the ends (run kamenz_rxp_route_9),
# sign-off's static drop reached 150.9 mV (24.0%) at the free east end of
# the rail at y 190.35 um, whose last stack stood 34 um before the rail's
# end beside the receive buffer, under the merge clock's leaf buffers, and
# 20,552 cell pins on VDD stood over 15.75 mV (2.5%), most at the middle
# of a 35.5 um span in the south band between x 400 and 700 um. The drop
# at the middle of a span grows with the square of its length.
set stack_step 2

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
    set last [expr {[llength $columns] - 1}]
    foreach x $columns {
      if {($index + $phase) % $stack_step == 0 || $index == 0 || $index == $last} {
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
