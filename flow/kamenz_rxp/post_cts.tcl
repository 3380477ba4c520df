# ============================================================================
# post_cts.tcl : receive buffer clocks on the built tree, then repair
# ============================================================================

set block [ord::get_db_block]

# The receive buffer's insertion delay is the mean clock arrival at its
# registers at SS that flow/scripts/clock_skew.tcl reads from its views'
# database. Each of its clock pins is driven from the clock port by a chain
# of buffers. The pins lie 95 um (fabric) and 490 um (link) from the ports,
# and with that delay the receive buffer's registers came 159 ps (link)
# and 406 ps (fabric) after the top's mean even from the earliest taps.
# The rest of each tree is therefore moved later by buffers at its root
# until the two meet.
#
# Values: 428.7 ps (link) and 466.2 ps (fabric) from the clock-tree
# database of rx_buffer_route_14 (placement parasitics, width 248.4 um,
# placed without the placer's routability mode). rx_buffer_route_13 read
# 479.2 and 436.7 ps; through kamenz_rxp_route_9 they were 387.0 and
# 395.0 ps, from rx_buffer_route_4; the routed rx_buffer_route_12 read
# 378.9 and 325.6 ps.
set buffer_insertion {link_clk 428.7 fabric_clk 466.2}
# Chain stage length and its delay at SS, BUFx12 on M5
set stage_length [ord::microns_to_dbu 80]
set stage_delay 43.0
set clearance [ord::microns_to_dbu 3.0]

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

proc slow_arrival {inst direction clock} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# Engine row, where no cell stands
set row_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flit_engine"} {
    set box [$inst getBBox]
    set row_south [$box yMin]
    set row_north [$box yMax]
  }
}

proc new_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  # The net takes the buffer's name with _out: a net and a cell of one name
  # make the written netlist unreadable (Yosys: a cell with the name of a
  # signal), which stopped the top's sign-off run of kamenz_rxp_route_9
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Engine pins against the band trees
# ----------------------------------------------------------------------------

# The tree builder takes the band buffers for plain sinks and balances the
# engines' pins against them, so the engines' registers came about 460 ps
# before the band trees' (kamenz_rxp_route_3). Each engine pin gets buffers
# ahead of it, in rounds, until the pin's arrival plus the engine's
# insertion delay meets the top's mean. The insertion delay is the middle
# of the clock-tree path that the engine's views give at SS (232.8 to
# 304.6 ps, flit_engine_eco_1).
set engine_insertion 268.7
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flit_engine"} {
    continue
  }
  set term [$inst findITerm link_clk]
  set pin_box [$term getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMin] - $clearance}]
  set pin [get_pins [$inst getName]/link_clk]
  set delays 0
  set per_buffer 20.0
  while {1} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set early [expr {[mean_clock_arrival link_clk slow] - [dict get $times link_clk slow] * 1e12 - $engine_insertion}]
    if {$delays && [info exists previous]} {
      set per_buffer [expr {max(5.0, ($previous - $early) / double($added))}]
    }
    if {$early <= $per_buffer / 2 || $delays >= 40} {
      break
    }
    set added [expr {max(1, int(round($early / $per_buffer)))}]
    set previous $early
    set net [$term getNet]
    $term disconnect
    for {set count 0} {$count < $added} {incr count} {
      incr delays
      set net [new_buffer "[$inst getName]_clock_delay_$delays" $x $y $net]
    }
    $term connect $net
    global_connect
  }
  unset -nocomplain previous
  utl::info FLW 811 [format "engine clocks: %s, %d buffers ahead of its pin, registers %.1f ps before the top's mean" \
    [$inst getName] $delays $early]
}

# ----------------------------------------------------------------------------
# Chains from the ports
# ----------------------------------------------------------------------------

foreach held $::buffer_clock_pins {
  lassign $held inst_name pin_name clock
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin_name]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set port [$block findBTerm [get_full_name $source]]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set core [$block getCoreArea]
  set start_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set start_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]

  # Chain end beside the pin, outside the partition's edge
  set pin_box [$term getBBox]
  set end_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set end_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set outline [$inst getBBox]
  if {$end_x <= [$outline xMin]} {
    set end_x [expr {[$outline xMin] - $clearance}]
  } elseif {$end_x >= [$outline xMax]} {
    set end_x [expr {[$outline xMax] + $clearance}]
  } elseif {$end_y <= [$outline yMin]} {
    set end_y [expr {[$outline yMin] - $clearance}]
  } else {
    set end_y [expr {[$outline yMax] + $clearance}]
  }

  # Buffers that would fall on the engine row go to the nearer band
  set stages [expr {max(1, int(ceil((abs($start_x - $end_x) + abs($start_y - $end_y)) / double($stage_length))))}]
  set root_loads [$port_net getITerms]
  set net $port_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {round($start_x + ($end_x - $start_x) * $stage / double($stages))}]
    set y [expr {round($start_y + ($end_y - $start_y) * $stage / double($stages))}]
    if {$row_south ne "" && $y > $row_south && $y < $row_north} {
      set y [expr {$y - $row_south < $row_north - $y ? $row_south - $clearance : $row_north + $clearance}]
    }
    set net [new_buffer "receive_buffer_${clock}_$stage" $x $y $net]
  }
  $term connect $net
  global_connect
  set last [$block findInst "receive_buffer_${clock}_$stages"]

  # Root delay of the rest of the tree. Each round adds as many buffers as
  # the last round's delay per buffer asks for.
  set delays 0
  set tree_net $port_net
  set per_buffer 20.0
  while {1} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set reached [slow_arrival $last input $clock]
    set behind [expr {$reached + $stage_delay + [dict get $buffer_insertion $clock] - [mean_clock_arrival $clock slow]}]
    if {$delays && [info exists previous]} {
      set per_buffer [expr {max(5.0, ($previous - $behind) / double($added))}]
    }
    if {$behind <= $per_buffer / 2 || $delays >= 40} {
      break
    }
    set added [expr {max(1, int(round($behind / $per_buffer)))}]
    set previous $behind
    for {set count 0} {$count < $added} {incr count} {
      incr delays
      set tree_net [new_buffer "${clock}_root_delay_$delays" $start_x $start_y $tree_net]
    }
    foreach load $root_loads {
      $load disconnect
      $load connect $tree_net
    }
    global_connect
  }
  unset -nocomplain previous

  # Where the receive buffer's registers still come before the top's mean
  # with no root delay, delay its own pin instead, as each engine's. In
  # kamenz_rxp_route_11 its link registers came 84.8 ps before the top's
  # mean with no buffer at the root. The arrival is read at the pin itself.
  set pin [get_pins [$inst getName]/$pin_name]
  set pin_delays 0
  set per_buffer 15.0
  while {1} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set early [expr {[mean_clock_arrival $clock slow] - [dict get $times $clock slow] * 1e12 - [dict get $buffer_insertion $clock]}]
    if {$pin_delays && [info exists previous]} {
      set per_buffer [expr {max(5.0, ($previous - $early) / double($added))}]
    }
    if {$early <= $per_buffer / 2 || $pin_delays >= 40} {
      break
    }
    set added [expr {max(1, int(round($early / $per_buffer)))}]
    set previous $early
    set net [$term getNet]
    $term disconnect
    for {set count 0} {$count < $added} {incr count} {
      incr pin_delays
      set net [new_buffer "receive_buffer_${clock}_pin_delay_$pin_delays" $end_x $end_y $net]
    }
    $term connect $net
    global_connect
  }
  unset -nocomplain previous
  utl::info FLW 803 [format "receive buffer clocks: %s, %d buffers to the pin, %d at the root, last buffer at %.1f ps at SS, registers %.1f ps after the top's mean" \
    $clock $stages $delays $reached $behind]
  utl::info FLW 843 [format "receive buffer clocks: %s, %d delay buffers ahead of its pin, registers %.1f ps before the top's mean" \
    $clock $pin_delays $early]
}

# ----------------------------------------------------------------------------
# Link reset synchronizer clock
# ----------------------------------------------------------------------------

# The synchronized link reset leaves the middle of the die for engine 3 and
# link 3's output registers at the west end. On the north band's tree the
# synchronizer was clocked 436 ps after engine 3's clock pin, and those
# paths missed by up to 68.7 ps after repair (run kamenz_rxp_route_7). Both
# stages are hung on a buffer of their own, fed from the nearest net of
# their tree whose driver's input arrives sync_lead earlier, so that they
# are clocked about 110 ps earlier. Their inputs come from the asynchronous
# pin and the configuration enable, and from each other.
set sync_lead 250.0
set sync_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_link_reset_sync/stage[12]} [$inst getName]]} {
    lappend sync_flops $inst
  }
}
if {[llength $sync_flops] != 2} {
  utl::error FLW 830 "reset synchronizer: [llength $sync_flops] stages found, expected 2"
}
proc clock_pin_arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [expr {[dict get $times link_clk slow] * 1e12}]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set sync_clock [[[lindex $sync_flops 1] findITerm CLK] getNet]
set sync_arrival [clock_pin_arrival "[[lindex $sync_flops 1] getName]/CLK"]
set tap_net ""
set net $sync_clock
while {$tap_net eq ""} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
    utl::error FLW 831 "reset synchronizer: no tree buffer arrives $sync_lead ps ahead of [$net getName]"
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    }
  }
  set input_arrival [clock_pin_arrival "[$driver getName]/[[$input getMTerm] getName]"]
  if {$input_arrival <= $sync_arrival - $sync_lead} {
    set tap_net [$input getNet]
  }
  set net [$input getNet]
}
lassign [[lindex $sync_flops 1] getLocation] sync_x sync_y
set sync_net [new_buffer link_reset_sync_clock $sync_x $sync_y $tap_net]
foreach inst $sync_flops {
  set term [$inst findITerm CLK]
  $term disconnect
  $term connect $sync_net
}
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max
utl::info FLW 832 [format "reset synchronizer: tapped at %s, clocked %.1f ps at SS, was %.1f ps" \
  [$tap_net getName] [clock_pin_arrival "[[lindex $sync_flops 1] getName]/CLK"] $sync_arrival]

# The earlier clock leaves the reset's hold paths to nearby registers short.
# In run kamenz_rxp_route_8 the hold repair fixed them with delay cells on
# the trunk from stage2, which every far load shares: three cells behind
# stage2 (341 ps at SS) left link 3's output registers 276.1 ps short on the
# global route, and with stage2's two nets kept whole, two cells behind the
# next buffer still left 181.0 ps. The whole buffer tree of the
# synchronized reset, from stage2 through the gate after it and every
# buffer and inverter behind that, is therefore kept whole through the
# repairs, so that delay cells can go only between the tree and the
# registers that need them. It is marked once the chains are stitched
# again, since the restitch moves the scan input on stage2's output net,
# just ahead of the first repair.
proc sync_trunk_nets {sync_flops} {
  set trunk {}
  set pending {}
  foreach inst $sync_flops {
    if {![string match *stage2* [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend pending [list [$term getNet] 1]
      }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net first
    if {[lsearch -exact $trunk $net] >= 0} {
      continue
    }
    lappend trunk $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      # A scan input's own buffer (scan_taps_off_trunk) is not the trunk
      if {[string match sync_scan_tap_* [[$load getInst] getName]]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {!$first && ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] 0]
        }
      }
    }
  }
  if {[llength $trunk] < 2} {
    utl::error FLW 833 "reset synchronizer: no trunk found behind stage2"
  }
  return $trunk
}
# The flow sources this file inside a procedure, so the wrapper reads the
# stages and leaves the trunk in the global namespace.
set ::sync_trunk_flops $sync_flops
set ::sync_trunk {}
rename repair_design_helper repair_design_helper_flow
proc repair_design_helper {args} {
  set ::sync_trunk [sync_trunk_nets $::sync_trunk_flops]
  foreach net $::sync_trunk {
    $net setDoNotTouch 1
  }
  utl::info FLW 834 "reset synchronizer: [llength $::sync_trunk] nets of the reset tree kept whole through the repairs"
  repair_design_helper_flow {*}$args
}

# ----------------------------------------------------------------------------
# Chains and repairs
# ----------------------------------------------------------------------------

# Setup repair runs with the trunk free and hold repair with it kept
# whole. With the receive buffer timed, a setup repair with the trunk kept
# stopped with ODB-0373 (connect to a dont_touch net, u_return_merge/net5425,
# a trunk net behind the buffer wire5425) after 110 iterations, whether or
# not buffer removal and gate cloning were allowed (run kamenz_rxp_route_10).
# Setup buffers on the trunk are wanted; only hold delay cells on it were
# not (run kamenz_rxp_route_8).
#
# A scan input that hangs on the trunk gets a buffer of its own before hold
# repair, so that the repair can delay it without touching the trunk. In
# kamenz_rxp_route_11 the chain ran from the link reset synchronizer's
# stage2 to lane_data_q[548]/SI on the trunk's first net, and hold repair
# left that pin at -125.8 ps (SS) with the net kept whole.
proc scan_taps_off_trunk {trunk} {
  set taps 0
  foreach net $trunk {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "SI"} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/SI"]
      if {[llength $pin] != 1} {
        utl::error FLW 842 "reset synchronizer: scan input [[$load getInst] getName]/SI not found in the timer"
      }
      incr ::sync_scan_taps
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name sync_scan_tap_$::sync_scan_taps -net_name sync_scan_tap_net_$::sync_scan_taps
      incr taps
    }
  }
  return $taps
}
set ::sync_scan_taps 0

rename repair_timing_helper repair_timing_helper_flow
proc repair_timing_helper {args} {
  foreach net $::sync_trunk {
    $net setDoNotTouch 0
  }
  repair_timing_helper_flow -setup {*}$args
  set taps [scan_taps_off_trunk [sync_trunk_nets $::sync_trunk_flops]]
  utl::info FLW 841 "reset synchronizer: $taps scan inputs on the reset tree given a buffer of their own"
  set ::sync_trunk [sync_trunk_nets $::sync_trunk_flops]
  foreach net $::sync_trunk {
    $net setDoNotTouch 1
  }
  utl::info FLW 840 "reset synchronizer: [llength $::sync_trunk] nets of the reset tree kept whole for hold repair"
  # The top gives thousands of partition inputs their 50 ps of hold and its
  # own ports, whose minimum input delay is 0, the top's tree latency (
  # specification section 15): 9,490 hold cells in kamenz_rxp_route_11.
  # With the receive buffer's pin delayed the repair stopped at the stock
  # bound of 20% of the instances (RSZ-0060 after 9,819 in
  # kamenz_rxp_route_12), so the bound is raised.
  repair_timing_helper_flow -hold -max_buffer_percent 40 {*}$args
}

source flow/kamenz_rxp/buffer_aside.tcl
source flow/scripts/post_cts.tcl
source flow/kamenz_rxp/buffer_restore.tcl
rename repair_design_helper ""
rename repair_design_helper_flow repair_design_helper
rename repair_timing_helper ""
rename repair_timing_helper_flow repair_timing_helper
if {![llength $::sync_trunk]} {
  utl::error FLW 835 "reset synchronizer: the repairs ran without the trunk kept whole"
}
foreach net $::sync_trunk {
  $net setDoNotTouch 0
}
