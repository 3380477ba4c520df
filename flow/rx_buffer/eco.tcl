# ============================================================================
# eco.tcl : receive buffer repair on the routed database
# ============================================================================

# The stage reads 5_route.odb, which it never writes. Its own database is
# handed to the flow's final report as 6_1_fill.odb, so that 6_final.* and
# everything built on them come from the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 801 "eco: 5_route.odb is not routed"
}
set_dont_use $::env(DONT_USE_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The SPEF comes from eco_timing.tcl in a session of its own, because
# extraction in this session leaves the detailed router with pins outside
# their nets' guides. Nets that the repair changes are estimated from
# placement. estimate_parasitics would estimate every net and drop the
# extracted values, so only the source is set.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_before.spef
}
est::set_parasitics_src placement

# Budgets count from the mean clock arrival, which moves with the
# extracted clock wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------

# Master, location and connections of every cell, to find afterwards the
# cells that moved or changed and the nets that must be routed again
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# Buffering moves take their trees from global routes, which a routed
# database holds only as wires (RSZ-0074), so every net is routed globally
# once before the incremental session. These routes only shape the repair's
# buffer trees, so the router's extra iterations are left out: on this
# level each took one to two minutes (run rx_buffer_route_16).
# The layers are offered as in the level's global route (global_route.tcl,
# where each value has its reason), so that the incremental route of the
# changed nets sees the same capacity.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.00
set_global_routing_layer_adjustment M6 0.00
global_route -allow_congestion -congestion_iterations 0
global_route -start_incremental

# Scan input buffers
# The chains start on the scan_in ports' own nets, and every port that
# switches needs a buffer, so each such port gets one inside the core edge
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
  regexp {\[([0-9]+)\]} [$bterm getName] -> bit
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name scan_in_buffer_$bit -net_name scan_in_buffered_$bit
  utl::info FLW 809 "eco: buffer on [$bterm getName] at ($x, $y)"
}

# Port names on other nets
# The scan restitch moves a scan_out port to the new chain end and leaves
# the port's name on its old net, which the written netlist then joins to
# the port. Such nets are renamed, so that each port name stays on its own
# net.
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} {
    continue
  }
  set name [$net getName]
  $net rename "[$net getName]_chain"
  incr renamed
  utl::info FLW 811 "eco: net $name renamed [$net getName], since port $name lies on [[$port getNet] getName]"
}

# Scan output buffers
# The restitch ends a chain on a flop whose output may also feed logic, so
# each scan_out port that is not driven by a buffer of its own gets one
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 0 && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
  regexp {\[([0-9]+)\]} [$bterm getName] -> bit
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
    -buffer_name scan_out_buffer_$bit
  utl::info FLW 810 "eco: buffer on [$bterm getName] at ($x, $y)"
}

# Tie cells beside their loads
# The level keeps one tie cell per module and constant (SKIP_REPAIR_TIE_FANOUT
# in config.mk, for the macros' write masks), and the repairs leave tie nets
# alone. Four such nets reach cells and ports far apart: on the global route
# of rx_buffer_route_18 the tie-low of xbar_slot_link[0] drove 112 cell
# inputs in the credit read side's queue pointers over 88 um and six output
# ports, at 1,146.8 ps of slew. Every tie net with more than one load other
# than a macro pin therefore keeps only its macro pins and its first load,
# and each other load gets a tie cell of its own beside it.
proc port_spot {bterm core} {
  set box [$bterm getBBox]
  list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
}

set tie_cells 0
set tie_nets 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^TIE(HI|LO)} [$master getName]]} {
    continue
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $out && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      # The port that names the net stays on it
      if {[$bterm getName] ne [$net getName]} {
        lappend loads [list bterm $bterm]
      } else {
        set loads [linsert $loads 0 [list bterm $bterm]]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    incr tie_nets
    set pin_name [[$out getMTerm] getName]
    foreach load [lrange $loads 1 end] {
      lassign $load kind term
      incr tie_cells
      set tie [odb::dbInst_create $block $master tie_split_$tie_cells]
      if {$kind eq "iterm"} {
        lassign [[$term getInst] getLocation] x y
        set name tie_split_net_$tie_cells
      } else {
        lassign [port_spot $term $core] x y
        set name [$term getName]
        if {[$block findNet $name] ne "NULL"} {
          set name tie_split_net_$tie_cells
        }
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block $name]
      [$tie findITerm $pin_name] connect $tie_net
      if {$kind eq "iterm"} {
        $term disconnect
        $term connect $tie_net
      } else {
        $term connect $tie_net
      }
    }
    utl::info FLW 814 "eco: [$net getName] of [$inst getName] split into [llength $loads] tie nets"
  }
}
utl::info FLW 815 "eco: $tie_cells tie cells added on $tie_nets tie nets"

# ----------------------------------------------------------------------------
# Useful skew: late leaves for early capture registers
# ----------------------------------------------------------------------------

# Most setup misses left by the repairs after global routing are registers
# clocked before the registers that launch into them, with room on their
# own output paths: on the second global route of rx_buffer_route_18 (read
# again with placement parasitics) the AHB read-data registers of bits 3, 5
# to 8 and 10 to 15 hang on a leaf at 476 ps while the other read-data bits
# hang on one at 548 ps (mean fabric-clock arrival 490 ps), and the repack
# crossbar's bank_arrival and bank_select registers are clocked at 448 to
# 454 ps while link_width, which launches into them, is clocked at 462 ps;
# each has 25 to 500 ps of setup slack on the paths it launches. Gate sizing
# cannot recover a skew. Each such register's clock pin therefore moves to
# a nearby leaf of the same clock tree that arrives later, by no more than
# its launch paths' slack allows, so that its capture moves towards the
# launch. Only leaves that reach the same root through buffers and the same
# number of inverters are taken, and each leaf takes a bounded number of new
# sinks. Hold on the moved registers' inputs is repaired below.
proc clock_root {net} {
  set inverters 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port [$net getName] $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list cell [$inst getName] $inverters]
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list cell [$inst getName] $inverters]
    }
    set net $input
  }
  return [list deep [$net getName] $inverters]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaves: every net that drives register clock pins, with its driver's
# place, the mean arrival at its registers and its root
set skew_leaves [dict create]
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [[$inst getMaster] isBlock] || [$clk getNet] eq "NULL"} {
    continue
  }
  set net [$clk getNet]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  dict lappend skew_leaves [$net getName] $arrival
}
set leaf_info [dict create]
dict for {name arrivals} $skew_leaves {
  set net [$block findNet $name]
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    continue
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  lassign [$driver getLocation] x y
  dict set leaf_info $name [list $x $y [expr {$sum / [llength $arrivals]}] [clock_root $net] 0]
}

set skew_reach [expr {25 * $micron}]
set skew_leaf_limit 8
set candidates {}
# Endpoints are kept by their database terminals, since the database
# escapes the brackets of hierarchical names and the timer does not
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm ne "" && $iterm ne "NULL"} {
    lappend candidates [list $iterm [get_property $path slack]]
  }
}
set skew_moves 0
foreach candidate $candidates {
  lassign $candidate iterm slack
  if {[[$iterm getMTerm] getName] ne "D"} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set clk [$inst findITerm CLK]
  set here [[$clk getNet] getName]
  if {![dict exists $leaf_info $here]} {
    continue
  }
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set room [expr {[get_property [get_pins $name/QN] slack_max] - 10.0}]
  set need [expr {-$slack + 5.0}]
  if {$room < 5.0} {
    continue
  }
  set root [lindex [dict get $leaf_info $here] 3]
  lassign [$inst getLocation] x y
  set best ""
  set best_gain 0.0
  set best_distance 0
  dict for {leaf info} $leaf_info {
    lassign $info lx ly leaf_arrival leaf_root added
    set shift [expr {$leaf_arrival - $arrival}]
    if {$leaf eq $here || $leaf_root ne $root || $added >= $skew_leaf_limit || $shift <= 5.0 || $shift > $room} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance > $skew_reach} {
      continue
    }
    set gain [expr {min($shift, $need)}]
    if {$gain > $best_gain + 2.0 || ($gain > $best_gain - 2.0 && $distance < $best_distance)} {
      set best $leaf
      set best_gain $gain
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  $clk disconnect
  $clk connect [$block findNet $best]
  # Both leaves lose their extracted values for the moved pin, so both are
  # estimated from placement, as every net that the repair changes
  est::estimate_parasitic_net [get_nets $here]
  est::estimate_parasitic_net [get_nets $best]
  dict set leaf_info $best [lreplace [dict get $leaf_info $best] 4 4 [expr {[lindex [dict get $leaf_info $best] 4] + 1}]]
  incr skew_moves
  utl::info FLW 816 [format "eco: %s (setup %.1f ps) from %s to %s, clock %.1f ps later" \
    $name $slack $here $best [expr {[lindex [dict get $leaf_info $best] 2] - $arrival}]]
}
utl::info FLW 817 "eco: $skew_moves register clock pins moved to later leaves"
# The estimates of the moved leaves reach the timer only once its delays
# are computed again
sta::delays_invalid
report_worst_slack -max
report_worst_slack -min

# Only the wires of new and moved cells are estimated from here on, so the
# margins are smaller than those of the flow's repairs from placement
repair_design -slew_margin 10 -cap_margin 10 -verbose

# In the engine's first ECO the changed nets lost about 50 ps against
# their placement estimate once routed (flit_engine_eco_1), so setup is
# repaired with that margin here too
repair_timing -setup -setup_margin 50 -verbose

# The platform bars every *xp* cell, the HB delay cells too
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*]

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Every other cell is locked, so that the legalizer moves none of them
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 804 "eco: $changed new or resized cells, [llength $locked] locked"

# The level's legalizations reach as far as in placement and global
# routing (DETAIL_PLACEMENT_ARGS in config.mk, global_route.tcl): repair
# buffers on the long nets over the macro rows find no site within the
# default reach (DPL-0036, runs rx_buffer_place_8 and rx_buffer_route_8)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------

# Every net of a new, removed, resized or moved cell is touched. Where a
# cell only had a pin moved to another net (the loads of a new buffer),
# only that pin's old and new nets are, since the cell's other wires still
# end on the same pins.
# A cell swapped to another threshold voltage in place keeps its wires,
# because the flavours share one layout
proc vt_twins {now old} {
  if {[llength $old] == 0 || [lrange $now 1 end] ne [lrange $old 1 end]} {
    return 0
  }
  set pattern {_(L|R|SL)$}
  expr {[regsub $pattern [lindex $now 0] {}] eq [regsub $pattern [lindex $old 0] {}]}
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  set old {}
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
  }
  if {$now eq $old || [vt_twins $now $old]} {
    continue
  }
  if {[lrange $now 0 2] ne [lrange $old 0 2]} {
    foreach {pin net} [concat [lindex $now 3] [lindex $old 3]] {
      dict set touched $net 1
    }
    continue
  }
  set old_nets [lindex $old 3]
  foreach {pin net} [lindex $now 3] {
    if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net} {
      dict set touched $net 1
      if {[dict exists $old_nets $pin]} {
        dict set touched [dict get $old_nets $pin] 1
      }
    }
  }
  foreach {pin net} $old_nets {
    if {![dict exists [lindex $now 3] $pin]} {
      dict set touched $net 1
    }
  }
}
dict for {name old} $before {
  foreach {pin net} [lindex $old 3] {
    dict set touched $net 1
  }
}

proc destroy_wires {names} {
  set destroyed 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [destroy_wires [dict keys $touched]]
utl::info FLW 805 "eco: [dict size $touched] touched nets, wires of $destroyed destroyed"

# ----------------------------------------------------------------------------
# Routing of touched nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch. The error carries only its number, so the
# pins are read from this run's log. Their nets' wires are destroyed too
# and the route is run again.
proc unreachable_nets {} {
  set log $::env(LOG_DIR)/6_eco.log
  if {![file exists $log]} {
    return {}
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set nets {}
  foreach line [split $text "\n"] {
    if {[string match "*DRT-1231*" $line]
        && [regexp {(?:for|Pin) (\S+)/([^/\s]+)} $line -> inst_name pin_name]} {
      set iterm [[ord::get_db_block] findITerm $inst_name/$pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  lsort -unique $nets
}

# A plain detailed_route starts the router's schedule from its first
# iteration, which rips up and routes again every net of every window, as
# do the next two: on this level's global route those three iterations
# alone left 33,585 violations (rx_buffer_route_24). The router is
# therefore driven step by step, as in the route rounds
# (route_round.tcl): one incremental step routes the nets without wires,
# the touched ones, and finds the violations of every window; repair steps
# then work only in windows that hold a violation, shifting their windows
# and doubling their costs every seventh step, until none is left or
# ECO_ROUTE_STEPS have run.
set eco_route_steps [expr {[info exists ::env(ECO_ROUTE_STEPS)] ? $::env(ECO_ROUTE_STEPS) : 28}]
proc eco_route {route_args steps} {
  detailed_route {*}$route_args -single_step_dr
  drt::detailed_route_step_drt 7 0 3 8 0 8 1.0 3 true
  set left [drt::detailed_route_num_drvs]
  utl::info FLW 818 "eco: incremental step, $left violations"
  set offsets {-1 -2 -3 -4 -5 -6 0}
  for {set step 0} {$step < $steps && $left > 0} {incr step} {
    set scale [expr {1 << ($step / 7)}]
    drt::detailed_route_step_drt 7 [lindex $offsets [expr {$step % 7}]] \
      [expr {8 * $scale}] [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 0 false
    set left [drt::detailed_route_num_drvs]
    utl::info FLW 819 "eco: repair step [expr {$step + 1}], $left violations"
  }
  drt::step_end
  set ::eco_route_left $left
}

for {set attempt 1} {[catch {eco_route $route_args $eco_route_steps} message]} {incr attempt} {
  set nets [unreachable_nets]
  if {$message ne "DRT-1231" || $attempt == 3 || ![llength $nets]} {
    error $message
  }
  utl::warn FLW 806 "eco: no access point on nets $nets, routed again after destroying their wires"
  catch {drt::step_end}
  destroy_wires $nets
}

# Rerouted long nets can break the antenna rules again; the level's route
# stage leaves this repair out (detail_route.mk), and so does the ECO
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    eco_route $route_args $eco_route_steps
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 807 "eco: nets are left unrouted after detailed routing"
}
utl::info FLW 808 "eco: $::eco_route_left violations after detailed routing"

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_eco.odb
