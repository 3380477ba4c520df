# ============================================================================
# post_cts.tcl : receive buffer clocks on the built tree, then repair
# ============================================================================

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Until the receive buffer has routed views, its insertion delay is that
# of its own tree in run rx_buffer_route_4 at SS (placement parasitics).
# Each clock pin then gets a buffer of its own, tapped from the tree net
# that clocks the receive buffer's registers nearest the mean of the top's.
set buffer_insertion {link_clk 387.0 fabric_clk 395.0}
# New buffer and its stub to the pin, SS
set pin_drive 30.0
set reach [ord::microns_to_dbu 150]
set clearance [ord::microns_to_dbu 3.0]

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

proc slow_arrival {term clock} {
  set pin [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "direction == output"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# Buffer outputs of a clock's tree, without the gated trees
proc tree_outputs {net} {
  set outputs {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend outputs $output
        lappend pending [$output getNet]
      }
    }
  }
  return $outputs
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set plan {}
foreach held $::buffer_clock_pins {
  lassign $held inst_name pin_name clock
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin_name]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set outputs [tree_outputs [[$block findBTerm [get_full_name $source]] getNet]]
  if {![llength $outputs]} {
    utl::error FLW 802 "receive buffer clocks: $clock has no tree"
  }
  set target [expr {[mean_clock_arrival $clock slow] - [dict get $buffer_insertion $clock] - $pin_drive}]

  set pin_box [$term getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set near {}
  foreach output $outputs {
    lassign [[$output getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      lappend near $output
    }
  }
  if {![llength $near]} {
    set near $outputs
  }
  set choice ""
  foreach output $near {
    set arrival [slow_arrival $output $clock]
    set miss [expr {abs($arrival - $target)}]
    if {$choice eq "" || $miss < $error} {
      set choice $output
      set error $miss
      set chosen_arrival $arrival
    }
  }

  # Beside the pin, outside the partition's edge
  set outline [$inst getBBox]
  set x [expr {$pin_x - [$buffer_master getWidth] / 2}]
  set y [expr {$pin_y - [$buffer_master getHeight] / 2}]
  if {$pin_x <= [$outline xMin]} {
    set x [expr {[$outline xMin] - $clearance - [$buffer_master getWidth]}]
  } elseif {$pin_x >= [$outline xMax]} {
    set x [expr {[$outline xMax] + $clearance}]
  } elseif {$pin_y <= [$outline yMin]} {
    set y [expr {[$outline yMin] - $clearance - [$buffer_master getHeight]}]
  } else {
    set y [expr {[$outline yMax] + $clearance}]
  }
  lappend plan [list $term $clock $choice $x $y]
  utl::info FLW 803 [format "receive buffer clocks: %s tapped at %s, %.1f ps at SS against %.1f ps" \
    $clock [[$choice getNet] getName] $chosen_arrival $target]
}

# Buffers placed once every tap is chosen
foreach item $plan {
  lassign $item term clock tap x y
  set buffer [odb::dbInst_create $block $buffer_master "receive_buffer_${clock}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "receive_buffer_${clock}"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$tap getNet]
  [$buffer findITerm Y] connect $net
  $term connect $net
}
global_connect

# ----------------------------------------------------------------------------
# Chains and repairs
# ----------------------------------------------------------------------------

source flow/kamenz_rxp/buffer_aside.tcl
source flow/scripts/post_cts.tcl
source flow/kamenz_rxp/buffer_restore.tcl
