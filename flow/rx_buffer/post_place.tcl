# ============================================================================
# post_place.tcl : receive buffer output registers and scan chains
# ============================================================================

# The flow sources this file before global placement, after it and after
# the resizer's repair. Before, the crossbar output registers are set beside
# their pins and held there. After global placement, they are released and
# the scan chains are stitched. After the resizer, setup is repaired. The
# registers' placement status (none, FIRM, PLACED) tells the calls apart.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Cells from an output port back to its register, through buffers and
# inverters
proc output_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 761 "output registers: [$bterm getName] has no register behind it"
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV)} $master] || [llength $cells] > 4} {
      utl::error FLW 762 "output registers: [$bterm getName] is driven through $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[string match {xbar_slot_data\[*} [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend outputs [list [expr {([$box yMin] + [$box yMax]) / 2}] [output_cells $bterm]]
  }
}
set outputs [lsort -integer -index 0 $outputs]

set status [[lindex [lindex $outputs 0 1] end] getPlacementStatus]
if {$status eq "NONE"} {

  # --------------------------------------------------------------------------
  # Crossbar slot data outputs, before global placement
  # --------------------------------------------------------------------------

  # The placer sees two-pin nets on both sides of each output register and
  # left many half way between the credit macros and the east edge, where
  # the register's SDFHx1 drove the long wire to the pin and missed the
  # output budget (run rx_buffer_place_8). Moved there after global
  # placement, they pushed the crossbar credit logic aside and cost it
  # 165 ps. So each register and its output inverter are set in the row of
  # their pin before global placement, in four lanes of 1.944 um along the
  # east edge, and held FIRM while the rest is placed around them. The long
  # wire then comes from the macro's read data, which has over 400 ps of
  # slack. A strip of 1.62 um at the edge is left for the port buffers.
  set lanes 4
  set lane_width 1944
  set edge_strip 1620
  set site_width 54
  set row_height 270

  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # Fixed cells near the east edge, endcaps and taps, by row
  set taken {}
  set column_west [expr {[$core xMax] - $edge_strip - $lanes * $lane_width}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $column_west && ![[$inst getMaster] isBlock]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set used {}
  set rows [expr {[$core dy] / $row_height}]
  foreach output $outputs {
    lassign $output pin_y cells
    set cells [lreverse $cells]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }

    # Nearest row with a free lane whose span no fixed cell covers
    set home [expr {($pin_y - [$core yMin]) / $row_height}]
    set spot ""
    for {set step 0} {$step < 40 && $spot eq ""} {incr step} {
      foreach row [list [expr {$home + $step}] [expr {$home - $step}]] {
        if {$row < 0 || $row >= $rows || $spot ne ""} {
          continue
        }
        set y [expr {[$core yMin] + $row * $row_height}]
        for {set lane 0} {$lane < $lanes} {incr lane} {
          if {[dict exists $used $row,$lane]} {
            continue
          }
          set east [expr {[$core xMax] - $edge_strip - $lane * $lane_width}]
          set west [expr {$east - $width}]
          set west [expr {[$core xMin] + ($west - [$core xMin]) / $site_width * $site_width}]
          set clear 1
          if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
              if {[lindex $span 0] < $west + $width && [lindex $span 1] > $west} {
                set clear 0
              }
            }
          }
          if {$clear} {
            dict set used $row,$lane 1
            set spot [list $west $y]
            break
          }
        }
      }
    }
    if {$spot eq ""} {
      utl::error FLW 763 "output registers: no room beside the pin of [[lindex $cells end] getName]"
    }

    # Register on the west, its inverter towards the pin
    lassign $spot x y
    foreach inst $cells {
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
  utl::info FLW 764 "output registers: [llength $outputs] held beside the crossbar slot data pins"

} elseif {$status eq "FIRM"} {

  # --------------------------------------------------------------------------
  # Crossbar slot data outputs, after global placement
  # --------------------------------------------------------------------------

  set released 0
  foreach output $outputs {
    foreach inst [lindex $output 1] {
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
      }
    }
  }
  utl::info FLW 765 "output registers: $released cells released to legalization"

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------

  set scan_chains {link_clk {0 11} fabric_clk {12 15}}
  source flow/scripts/scan_stitch.tcl

  # The stitch swaps a synchronizer's first stage away from a chain's end
  # only once, so a chain that ends in a run of them still ends on one. The
  # last flop before that run is taken out of its place and put at the end.
  proc chain_driver {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getInst]
      }
    }
    return ""
  }

  dict for {clock bits} $scan_chains {
    lassign $bits first last
    for {set bit $first} {$bit <= $last} {incr bit} {
      set sink [scan_out_sink $block "scan_out\[$bit\]"]
      set end_net [$sink getNet]
      set end [chain_driver $end_net]
      set flop $end
      while {$flop ne "" && [string match *stage1* [$flop getName]]} {
        set flop [chain_driver [[$flop findITerm SI] getNet]]
      }
      if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]]} {
        utl::error FLW 766 "scan chain ends: chain $bit holds only synchronizer first stages at its end"
      }
      if {$flop eq $end} {
        continue
      }

      set before [[$flop findITerm SI] getNet]
      set after [[$flop findITerm QN] getNet]
      set next ""
      foreach term [$after getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
          set next $term
        }
      }
      if {$next eq ""} {
        utl::error FLW 767 "scan chain ends: no scan input follows [$flop getName] on chain $bit"
      }
      $next disconnect
      $next connect $before
      $sink disconnect
      $sink connect $after
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $end_net
      utl::info FLW 768 "scan chain ends: chain $bit now ends on [$flop getName] in place of [$end getName]"
    }
  }

} else {

  # --------------------------------------------------------------------------
  # Setup repair, after the resizer
  # --------------------------------------------------------------------------

  # The repack crossbar's bank selects and arrivals are about 20 cells deep,
  # and placement alone left them 45 to 85 ps short on the link clock (runs
  # rx_buffer_place_8 and rx_buffer_place_9). Setup is repaired here, once
  # the resizer has mended slew and capacitance and ahead of legalization.
  estimate_parasitics -placement
  repair_timing_helper -setup
}
