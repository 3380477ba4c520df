# ============================================================================
# post_place.tcl : receive port chains, buffers and setup repair
# ============================================================================

source flow/scripts/clock_root.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Setup repair of the top's own paths
# ----------------------------------------------------------------------------

# The flow sources this file after global placement and again after the
# resizer, which the partition pin buffers of the first call tell apart.
# Placement repairs only slew and capacitance, and left the merge chain from
# engine 3's owner copies to the merged beat register 92 ps short, with the
# AND2 at engine 3 and the last AO21 at engine 0 driving their wires
# unrepeated. The partitions' placed views carry their clock nets without a
# tree, which leaves paths through their pins up to 6.7 ns short in a way
# that no top cell can change, so their arcs and checks are set aside for
# the repair and restored after it.
if {[$block findInst partition_pin_buffer_0] ne "NULL"} {
  estimate_parasitics -placement
  set partitions [get_cells -filter "ref_name == flit_engine || ref_name == rx_buffer" *]
  set_disable_timing $partitions
  set_false_path -to $partitions
  repair_timing_helper -setup
  unset_path_exceptions -to $partitions
  unset_disable_timing $partitions
  return
}

set link_chains   {80 90}
set fabric_chains {91 91}

# Net that a chain starts from, behind the port buffer if there is one
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach term [$net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]] && [$term isInputSignal]} {
      set out [[$term getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        return [$out getNet]
      }
    }
  }
  return $net
}

# Input that a chain ends on: the port, or the input of its port buffer
proc scan_out_sink {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        return [[$term getInst] findITerm A]
      }
    }
  }
  return $bterm
}

# Scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 771 "scan chains: [$inst getName] has no clock port"
  }
  dict lappend flops $root $inst
}

# Tour: north band west to east, then south band east to west. The engine
# row's middle divides the bands. The flops are dealt to the chains in turn
# along the tour, so that every link-clock chain starts beside its scan_in
# port and ends beside its scan_out port on the west edge, and consecutive
# flops of a chain lie a few microns apart. The fabric-clock chain holds the
# fabric reset synchronizer, and its ports are on the east edge beside it.
set engine_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flit_engine"} {
    set box [$inst getBBox]
    set engine_row [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$engine_row eq ""} {
  utl::error FLW 772 "scan chains: no engine is placed"
}
proc tour {members middle} {
  set north {}
  set south {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$y > $middle} {
      lappend north [list $x $y $inst]
    } else {
      lappend south [list $x $y $inst]
    }
  }
  set order [concat [lsort -integer -index 0 $north] [lsort -integer -decreasing -index 0 $south]]
  return [lmap entry $order {lindex $entry 2}]
}

# Stitch
set stitched 0
foreach {clock bits} [list link_clk $link_chains fabric_clk $fabric_chains] {
  lassign $bits first last
  if {![dict exists $flops $clock]} {
    utl::error FLW 773 "scan chains: no scan flop is clocked by $clock"
  }
  set order [tour [dict get $flops $clock] $engine_row]
  set chains [expr {$last - $first + 1}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    for {set index $chain} {$index < [llength $order]} {incr index $chains} {
      lappend members [lindex $order $index]
    }

    # A synchronizer's first stage never ends a chain
    if {[llength $members] > 1 && [string match *stage1* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set bit [expr {$first + $chain}]
    set net [scan_in_net $block "scan_in\[$bit\]"]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
        $output connect $net
      }
      incr stitched
    }

    # Free the chain's output from its tie cell
    set sink [scan_out_sink $block "scan_out\[$bit\]"]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  utl::info FLW 774 "scan chains: $clock, [llength $order] flops in $chains chains from scan_in\[$first\]"
}

# Port buffers beside their pins
# Global placement leaves a port's buffer anywhere on the straight line
# between pin and logic, and an output buffer near its register then drives
# the whole wire to the pin unrepeated (tx_credit_count[37]: 450 um, 1.5 ns
# slew). Each buffer now stands at its pin, so that the resizer repeats the
# long net inside.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_side [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$term getMTerm] getName] ne $pin_side} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
}
utl::info FLW 776 "port buffers: $moved moved beside their pins"

# ----------------------------------------------------------------------------
# Merge stage owner copies
# ----------------------------------------------------------------------------

# Each merge stage keeps its own copy of the owner bit for its 65 gates.
# Global placement pulls the copy towards the owner logic in the east, so
# each copy is moved to the centre of its own stage's cells before the
# resizer builds the select's buffers.
set stage_pattern {^(u_return_merge/g_chain\\?\[\d\\?\]\.g_slice\\?\[\d+\\?\]\.u_stage/)(.*)$}
set stage_cells {}
set owners {}
foreach inst [$block getInsts] {
  if {![regexp $stage_pattern [$inst getName] -> stage leaf]} {
    continue
  }
  if {[string match engine_owner* $leaf]} {
    dict set owners $stage $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend stage_cells $stage [list $x $y]
}
if {[dict size $owners] == 0} {
  utl::error FLW 781 "merge stages: no owner copy found"
}
dict for {stage inst} $owners {
  if {![dict exists $stage_cells $stage]} {
    utl::error FLW 783 "merge stages: no cells beside [$inst getName]"
  }
  set points [dict get $stage_cells $stage]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $inst setLocation $x $y
}
utl::info FLW 782 "merge stages: [dict size $owners] owner copies moved to the centre of their stages"

# ----------------------------------------------------------------------------
# Merge hold register gate
# ----------------------------------------------------------------------------

# The hold register's clock gate is an ICGx1 beside the owner logic in the
# east, up to 237 um from the 1,038 registers it clocks, and it drove the
# gated tree's root over that wire at 528 ps of slew on the global route
# of run kamenz_rxp_route_7. The gate and its enable register are moved to
# the centre of the hold modules' cells.
set hold_points {}
foreach inst [$block getInsts] {
  if {[string match {u_return_merge/g_hold*} [$inst getName]]} {
    lappend hold_points [$inst getLocation]
  }
}
set hold_gate [$block findInst u_return_merge/u_hold_gate/u_icg]
set hold_enable [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_return_merge/hold_enable*}]
if {![llength $hold_points] || $hold_gate eq "NULL" || $hold_enable eq ""} {
  utl::error FLW 784 "merge hold: registers, gate or enable register not found"
}
set x [expr {round([tcl::mathop::+ {*}[lmap point $hold_points {lindex $point 0}]] / double([llength $hold_points]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap point $hold_points {lindex $point 1}]] / double([llength $hold_points]))}]
$hold_gate setLocation $x $y
[$block findInst $hold_enable] setLocation $x $y
utl::info FLW 785 "merge hold: gate and enable register moved to the centre of the hold modules' [llength $hold_points] cells, ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"

# Pin centre, or the cell centre where a pin has no shape
proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Buffers at partition outputs
# ----------------------------------------------------------------------------

# The partitions close their outputs against a 4 fF load. Their scan outputs
# have no port buffer, so the top's wire to a scan_out port loaded the last
# flop of the chain, a functional register (57.3 ps lost inside u_engine3).
# Every partition output whose top net would exceed that load, and every
# partition scan output, now drives one buffer beside its pin. The stub to
# the buffer is kept from the resizer, which repeats the net beyond it.
set pin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set budget_load 4e-15
set gap [ord::microns_to_dbu 1.0]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {flit_engine rx_buffer}} {
    continue
  }
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin_name [[$term getMTerm] getName]
    set sta_pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      utl::error FLW 779 "partition outputs: no timing pin for [$inst getName]/$pin_name"
    }
    set load [[$sta_pin net] capacitance [sta::cmd_scene] max]
    if {$load <= $budget_load && ![string match scan_out* $pin_name]} {
      continue
    }

    # Just outside the partition edge nearest the pin
    lassign [term_location $term] x y
    set west  [expr {$x - [$box xMin]}]
    set east  [expr {[$box xMax] - $x}]
    set south [expr {$y - [$box yMin]}]
    set north [expr {[$box yMax] - $y}]
    set nearest [tcl::mathfunc::min $west $east $south $north]
    if {$nearest == $north} {
      set y [expr {[$box yMax] + $gap}]
    } elseif {$nearest == $south} {
      set y [expr {[$box yMin] - $gap - [$pin_master getHeight]}]
    } elseif {$nearest == $west} {
      set x [expr {[$box xMin] - $gap - [$pin_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$pin_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$pin_master getHeight])}]

    set buffer [odb::dbInst_create $block $pin_master "partition_pin_buffer_$pin_buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set stub [odb::dbNet_create $block "partition_pin_stub_$pin_buffers"]
    $term disconnect
    $term connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    $stub setDoNotTouch 1
    incr pin_buffers
  }
}
utl::info FLW 780 "partition outputs: $pin_buffers pins drive a buffer beside them"

# ----------------------------------------------------------------------------
# Crossings of the engine row
# ----------------------------------------------------------------------------

# A net with pins in both bands must cross the engine row, and the global
# router gives the tiles over an engine no track on any layer, M7 included.
# It left a repeater stage of the link reset straight over engine 1 on M3,
# 163 tiles overflowed. Each such net now crosses in the channel or margin
# nearest its driver, between a buffer at each mouth, and the net between
# them is kept from the resizer so that it stays a straight two-pin run.
set engines {}
set buffer_west {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "flit_engine"} {
    lappend engines [$inst getBBox]
  } elseif {$master_name eq "rx_buffer"} {
    set buffer_west [[$inst getBBox] xMin]
  }
}
set engines [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $engines]
set row_south [[lindex $engines 0] yMin]
set row_north [[lindex $engines 0] yMax]
set row_middle [expr {($row_south + $row_north) / 2}]
set band_east [expr {$buffer_west + [ord::microns_to_dbu 1.0]}]

# Crossing sites: the west margin and the channel east of each engine
set sites [list [expr {([$core xMin] + [[lindex $engines 0] xMin]) / 2}]]
for {set index 0} {$index < [llength $engines]} {incr index} {
  set east [[lindex $engines $index] xMax]
  set next [expr {$index + 1 < [llength $engines] ? [[lindex $engines $index+1] xMin] : $buffer_west}]
  lappend sites [expr {($east + $next) / 2}]
}

# West margin and channels, where nothing blocks a north-south run
proc in_margin {x engines buffer_west} {
  if {$x < [[lindex $engines 0] xMin]} {
    return 1
  }
  foreach box $engines {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return 0
    }
  }
  return [expr {$x < $buffer_west}]
}

proc is_driver {term} {
  if {[string match *dbBTerm* $term]} {
    return [expr {[$term getIoType] eq "INPUT"}]
  }
  return [$term isOutputSignal]
}

# Clock nets are left to the tree
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach term [$net getITerms] {
    set master_name [[[$term getInst] getMaster] getName]
    set pin_name [[$term getMTerm] getName]
    if {$pin_name in {CLK GCLK} || ($pin_name in {link_clk fabric_clk} && $master_name in {flit_engine rx_buffer})} {
      return 1
    }
  }
  return 0
}

set crossing_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row_height [ord::microns_to_dbu 0.27]
proc mouth_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch] || [is_clock_net $net]} {
    continue
  }
  set driver {}
  set north {}
  set south {}
  set reaches_band 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lassign [term_location $term] x y
    if {$y > $row_middle && $x <= $band_east} {
      set reaches_band 1
    }
    if {[is_driver $term]} {
      set driver [list $term $x $y]
    } elseif {[in_margin $x $engines $buffer_west]} {
      continue
    } elseif {$y > $row_middle} {
      lappend north $term
    } else {
      lappend south $term
    }
  }
  if {$driver eq "" || !$reaches_band} {
    continue
  }

  # A driver in the margin or a channel reaches its own side of the row
  # along it, so only loads on both sides need a crossing. Loads there
  # are reached from either side.
  lassign $driver term driver_x driver_y
  if {[in_margin $driver_x $engines $buffer_west]} {
    if {![llength $north] || ![llength $south]} {
      continue
    }
    set driver_y [expr {[llength $north] >= [llength $south] ? $row_north : $row_south}]
    set driver [list $term $driver_x $driver_y]
  }
  # Scan inputs stay on the net: the restitch after the tree rebuilds every
  # hop and removes the buffers on it, which a crossing's dont_touch net
  # forbids (ODB-0372 on the placement of kamenz_rxp_route_8, a hop from
  # u_link_outputs to one SI pin across the row)
  set far_loads {}
  foreach load [expr {$driver_y > $row_middle ? $south : $north}] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
      continue
    }
    lappend far_loads $load
  }
  if {[llength $far_loads]} {
    lappend crossings [list $net $driver $far_loads]
  }
}

set count 0
foreach crossing $crossings {
  lassign $crossing net driver far_loads
  lassign $driver term driver_x driver_y
  set site [lindex $sites 0]
  foreach candidate $sites {
    if {abs($candidate - $driver_x) < abs($site - $driver_x)} {
      set site $candidate
    }
  }

  # Near mouth on the driver's side, far mouth on the other
  set south_y [expr {$row_south - 4 * $row_height}]
  set north_y [expr {$row_north + 3 * $row_height}]
  if {$driver_y > $row_middle} {
    set near_y $north_y
    set far_y $south_y
  } else {
    set near_y $south_y
    set far_y $north_y
  }
  set near [mouth_buffer $block $crossing_master "row_crossing_${count}_near" $site $near_y]
  set far  [mouth_buffer $block $crossing_master "row_crossing_${count}_far" $site $far_y]

  foreach load $far_loads {
    $load disconnect
  }
  [$near findITerm A] connect $net
  set through [odb::dbNet_create $block "row_crossing_${count}"]
  [$near findITerm Y] connect $through
  [$far findITerm A] connect $through
  $through setDoNotTouch 1
  set beyond [odb::dbNet_create $block "row_crossing_${count}_loads"]
  [$far findITerm Y] connect $beyond
  foreach load $far_loads {
    $load connect $beyond
  }
  utl::info FLW 777 "row crossing $count: [$net getName], [llength $far_loads] loads, at x = [ord::dbu_to_microns $site] um"
  incr count
}
utl::info FLW 778 "row crossings: $count nets cross the engine row between mouth buffers"

# Every scan flop must now sit on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
      && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 775 "scan chains: [$inst getName] is on no chain"
  }
}
