# ============================================================================
# eco2.tcl : flit engine second repair, on the first ECO's routed database
# ============================================================================

# The first round (eco.tcl) repairs on the route's extraction and estimates
# the nets it changes from placement. Routed, those nets came out longer:
# sign-off of flit_engine_route_6 and flit_engine_route_7 read -2.8 ps of
# setup at 3 endpoints, 9 pins over the slew limit (worst 384.1 ps at the
# far load of a long-wire buffer) and 4 clock pins over the clock-slew
# limit at TT, and the flow's extraction of the same database read the
# same figures (6_eco_after). Its detailed route also ended with 441
# violations that eight further iterations did not change.
#
# This round reads 6_eco.odb, the first round's routed database, with the
# extraction of its final report (6_eco_after.spef), moves clock sinks that
# stand far from their leaf buffer, splits the long nets over the slew
# limit, repairs slew, setup and hold again, and routes the changed nets
# together with the nets of the first round's violations. Its database,
# 6_eco2.odb, is handed to the flow's final report as 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 5_route.sdc
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 821 "eco2: 6_eco.odb is not routed"
}
set_dont_use $::env(DONT_USE_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# As in the first round: the SPEF comes from a session of its own, and the
# nets that this round changes are estimated from placement
set spef $::env(OBJECTS_DIR)/6_eco_after.spef
if {![file exists $spef]} {
  utl::error FLW 822 "eco2: no extraction of the first round's database ($spef)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------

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

remove_fillers
global_route -allow_congestion
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock sinks far from their leaf buffer
# ----------------------------------------------------------------------------

# The clock pins over the clock-slew limit all hang on one leaf net,
# clknet_leaf_92 of u_beat_hold/slot_clk[0]: three of its sinks stand
# within 18 um of the leaf buffer and the fourth, slot_data[68], 73 um away
# (96 um of net span), so the whole leaf's slew rose to 84.5 ps at TT. A
# register whose clock pin stands more than 40 um from its leaf buffer is
# moved to the nearest leaf of the same gated clock, same root and same
# inversion, whose buffer stands within half that distance. Only registers
# on leaf nets move, and only to leaf nets, so that each keeps its depth in
# the tree; a clock gate's own clock pin stays where the tree builder hung
# it, since its whole branch would follow. Cells are not moved and none is
# added.
set far_limit 40.0

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Root and inversion count of a clock buffer, upwards through buffers and
# inverters
proc clock_root {inst} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match *INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
  }
  utl::error FLW 823 "eco2: clock tree deeper than 64 cells above [$inst getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Leaf nets: clock nets driven by a leaf buffer of the tree, with their
# register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [output_iterm $net]
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    set buffer [$driver getInst]
    lappend leaves [list $net $buffer [center $buffer] [clock_root $buffer] $sinks]
  }
}

set moved 0
foreach leaf $leaves {
  lassign $leaf net buffer place root sinks
  foreach sink $sinks {
    set here [center [$sink getInst]]
    set reach [distance $here $place]
    if {$reach <= $far_limit} {
      continue
    }
    set best ""
    set best_reach [expr {$reach / 2.0}]
    foreach other $leaves {
      lassign $other other_net other_buffer other_place other_root
      if {$other_net eq $net || $other_root ne $root} {
        continue
      }
      set other_reach [distance $here $other_place]
      if {$other_reach < $best_reach} {
        set best $other_net
        set best_reach $other_reach
      }
    }
    set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    if {$best eq ""} {
      utl::warn FLW 824 [format "eco2: %s stands %.1f um from its leaf buffer and no leaf of %s is nearer" \
        $name $reach [lindex $root 0]]
      continue
    }
    $sink disconnect
    $sink connect $best
    incr moved
    utl::info FLW 825 [format "eco2: %s moved from %s (%.1f um) to %s (%.1f um)" \
      $name [$net getName] $reach [$best getName] $best_reach]
  }
}
utl::info FLW 826 "eco2: $moved clock sinks moved to a nearer leaf"

# ----------------------------------------------------------------------------
# Long nets over the slew limit
# ----------------------------------------------------------------------------

# The pins over the slew limit sit on long nets that the router laid mostly
# on M2 and M3: net11331, from a BUFx16f long-wire buffer to 11 loads up to
# 50 um away, 127 um of wire on M2 and M3 alone, 371 ps at the flops'
# inputs; net11317, from a BUFx12f to an XNOR 70 um away, 384 ps. The
# resizer estimates a net that it changes from placement, which reads
# such a net short, and a first try of this round that left the split to
# repair_design ended with the same pins over the limit (382.6 ps). Each
# net with a pin over the limit on the extraction is therefore split by
# hand: its loads more than 25 um from the driver get a buffer of their
# own, halfway between the driver and their centre.
set far_reach 25.0
set split_cell BUFx6f_ASAP7_75t_R
set over {}
foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/6_eco2_${corner}_slew_before.rpt
  report_check_types -scenes $corner -max_slew -violators > $report
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend over [lindex $line 0]
    }
  }
  close $stream
}
set split_nets {}
foreach name [lsort -unique $over] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    utl::error FLW 849 "eco2: slew report names $name, which is not one pin"
  }
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $split_nets [get_full_name $net]] < 0} {
    lappend split_nets [get_full_name $net]
  }
}
set split 0
foreach net_name $split_nets {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  set driver [output_iterm $db_net]
  if {$driver eq ""} {
    utl::warn FLW 850 "eco2: $net_name is over the slew limit and has no cell driver"
    continue
  }
  set origin [center [$driver getInst]]
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set place [center [[sta::sta_to_db_pin $pin] getInst]]
    if {[distance $place $origin] > $far_reach} {
      lappend far $pin
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
  }
  if {![llength $far]} {
    utl::warn FLW 851 "eco2: $net_name is over the slew limit with every load within $far_reach um"
    continue
  }
  set x [expr {([lindex $origin 0] + $sum_x / [llength $far]) / 2.0}]
  set y [expr {([lindex $origin 1] + $sum_y / [llength $far]) / 2.0}]
  insert_buffer -buffer_cell $split_cell -load_pins $far -location [list $x $y] \
    -buffer_name eco2_split_$split -net_name eco2_split_net_$split
  utl::info FLW 852 [format "eco2: %s split, %d of its loads behind eco2_split_%d at (%.1f, %.1f)" \
    $net_name [llength $far] $split $x $y]
  incr split
}
utl::info FLW 853 "eco2: [llength $split_nets] nets over the slew limit, $split split"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every net that this round leaves alone is timed on its extraction, with
# the first round's margins
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 20 -verbose
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*]

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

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
utl::info FLW 827 "eco2: $changed new or resized cells, [llength $locked] locked"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of touched nets and of the first round's violations
# ----------------------------------------------------------------------------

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

# Signal nets named in a detailed-route violation report. The supply nets
# keep their wires: the signal wire beside them is routed again.
proc violation_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 828 "eco2: no violation report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $name
    }
  }
  lsort -unique $nets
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

set first_round [violation_nets $::env(REPORTS_DIR)/6_eco_drc.rpt]
utl::info FLW 829 "eco2: [llength $first_round] signal nets in the first round's route violations"
foreach name $first_round {
  dict set touched $name 1
}
set destroyed [destroy_wires [dict keys $touched]]
utl::info FLW 844 "eco2: [dict size $touched] touched nets, wires of $destroyed destroyed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco2_congestion.rpt

set drc_report $::env(REPORTS_DIR)/6_eco2_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# DRT-1231 (a pin without access point, on a net this round need not have
# touched) carries only its number; the pins are read from this run's log
proc unreachable_nets {} {
  set log $::env(LOG_DIR)/6_eco2.log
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

proc route_touched {route_args} {
  for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
    set nets [unreachable_nets]
    if {$message ne "DRT-1231" || $attempt == 3 || ![llength $nets]} {
      error $message
    }
    utl::warn FLW 845 "eco2: no access point on nets $nets, routed again after destroying their wires"
    destroy_wires $nets
  }
}
route_touched $route_args

# Where violations remain, the signal nets in them are routed once more
# from their guides
set left [drt::detailed_route_num_drvs]
if {$left > 0} {
  set nets [violation_nets $drc_report]
  utl::info FLW 846 "eco2: $left violations, wires of [destroy_wires $nets] of their [llength $nets] signal nets destroyed and routed again"
  route_touched $route_args
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    route_touched $route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco2_antennas.log
if {![design_is_routed]} {
  utl::error FLW 847 "eco2: nets are left unrouted after detailed routing"
}
utl::info FLW 848 "eco2: [drt::detailed_route_num_drvs] violations after detailed routing"

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_eco2.odb
