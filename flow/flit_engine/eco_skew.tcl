# ============================================================================
# eco_skew.tcl : flit engine third and later repairs, each on the routed
#                database of the round before
# ============================================================================

# The second round (eco2.tcl) of flit_engine_route_9 ended with 0 router
# violations, -35.7 ps of setup at 25 endpoints and 2 pins over the slew
# limit (327.7 ps against 320 ps, in CRC block 0), on the flow's
# extraction (6_eco_final) and on sign-off's alike. Every failing endpoint
# is a u_check_tree/crc_marginals register, launched from beat_last, whose
# leaf of the link_clk register tree arrives at 337.6 ps, and captured on a
# leaf of the check tree's gated clock (stage_clk), which arrives at
# 287.7 ps: the capture is 49.9 ps early. The second round's setup repair
# resized the long-wire buffers on those paths and read +22.0 ps on the
# resized nets' placement estimates, which the routed wires did not keep.
#
# A round of this script therefore moves clock edges, which no wire
# estimate misleads: each register whose setup slack is below
# ECO_SKEW_BELOW (ps) has its clock pin taken off its leaf net behind a
# buffer of its own leaf, as far as the paths that the register launches
# and the hold of the paths that it captures allow. It then splits the nets
# over the slew limit, repairs slew, setup and hold as the second round
# does, and routes the changed nets. It reads ECO_INPUT.odb with the
# extraction 6_eco_ECO_INPUT_TITLE.spef and writes ECO_OUTPUT.odb, which
# flow.mk hands to the flow's final report as 6_1_fill.odb. The third round
# (6_eco2 to 6_eco3) takes the endpoints below 0 ps; the rerouting of its
# changes left one endpoint of the same family at -2.9 ps
# (flit_engine_route_9), so the fourth (6_eco3 to 6_eco4) takes those below
# +5 ps.
set input $::env(ECO_INPUT)
set input_title $::env(ECO_INPUT_TITLE)
set output $::env(ECO_OUTPUT)
set skew_below $::env(ECO_SKEW_BELOW)
set prefix [string map {6_ ""} $output]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb 5_route.sdc
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 861 "$prefix: $input.odb is not routed"
}
set_dont_use $::env(DONT_USE_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# As in the earlier rounds: the SPEF comes from a session of its own (the
# previous round's timing), and the nets that this round changes are
# estimated from placement
set spef $::env(OBJECTS_DIR)/6_eco_$input_title.spef
if {![file exists $spef]} {
  utl::error FLW 862 "$prefix: no extraction of $input.odb ($spef)"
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
# Later clock edges at the failing registers
# ----------------------------------------------------------------------------

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Worst slack, in ps, of the paths through a pin (a register's CLK for the
# paths that it launches, its D for those that it captures)
proc worst_slack {kind pin min_max scene} {
  set paths [find_timing_paths -path_delay $min_max -$kind [get_pins $pin] -group_path_count 1 -scenes $scene]
  if {![llength $paths]} {
    return 1e6
  }
  get_property [lindex $paths 0] slack
}

# Each register below skew_below is to be captured skew_margin after its
# data. The
# delay is bounded so that the paths it launches keep keep_margin of setup,
# and the paths it captures keep keep_margin of hold at both corners. The
# registers of one leaf net share one buffer chain, up to three buffers
# long, each buffer placed at the centre of the registers it drives.
set skew_margin 15.0
set keep_margin 30.0
set skew_cell BUFx4_ASAP7_75t_L
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $skew_below -scenes $slow] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -of_objects $endpoint]
  set inst [sta::sta_to_db_inst $cell]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    utl::warn FLW 863 "$::prefix: [get_full_name $endpoint] is below the skew threshold and has no clocked register"
    continue
  }
  set leaf [$clock getNet]
  set driver [output_iterm $leaf]
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    utl::warn FLW 864 "$::prefix: [get_full_name $endpoint] is below the skew threshold and its clock pin is on no leaf net"
    continue
  }
  dict lappend failing [$leaf getName] [list [get_full_name $cell] [get_property $path slack] $inst]
}

proc group_bounds {members fast slow keep_margin} {
  set need 0.0
  set room 1e6
  foreach member $members {
    lassign $member name slack
    set need [expr {max($need, -$slack)}]
    set out [worst_slack from $name/CLK max $slow]
    set hold [expr {min([worst_slack to $name/D min $fast], [worst_slack to $name/D min $slow])}]
    set room [expr {min($room, min($out, $hold) - $keep_margin)}]
  }
  list $need $room
}

set skewed 0
set chain 0
dict for {leaf members} $failing {
  lassign [group_bounds $members $fast $slow $keep_margin] need room
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set inst [lindex $member 2]
    lappend pins [get_pins [lindex $member 0]/CLK]
    set place [center $inst]
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  if {$room < $need + $skew_margin} {
    utl::warn FLW 865 [format "$::prefix: %s: %d registers need %.1f ps and their paths leave %.1f ps" \
      $leaf [llength $pins] [expr {$need + $skew_margin}] $room]
  }
  for {set stage 0} {$stage < 3} {incr stage} {
    set now_need 0.0
    foreach member $members {
      set slack [worst_slack to [lindex $member 0]/D max $slow]
      set now_need [expr {max($now_need, $skew_margin - $slack)}]
    }
    lassign [group_bounds $members $fast $slow $keep_margin] ignored now_room
    if {$now_need <= 0 || $now_room < 20.0} {
      break
    }
    insert_buffer -buffer_cell $skew_cell -load_pins $pins -location $location \
      -buffer_name ${prefix}_skew_$chain -net_name ${prefix}_skew_net_$chain
    utl::info FLW 866 [format "%s: %s_skew_%d at (%.1f, %.1f) ahead of %d registers of %s" \
      $prefix $prefix $chain [lindex $location 0] [lindex $location 1] [llength $pins] $leaf]
    incr chain
  }
  set worst 1e6
  foreach member $members {
    set worst [expr {min($worst, [worst_slack to [lindex $member 0]/D max $slow])}]
  }
  lassign [group_bounds $members $fast $slow $keep_margin] ignored left
  utl::info FLW 867 [format "$::prefix: %s: %d registers from %.1f to %.1f ps of setup, %.1f ps left beyond the margins" \
    $leaf [llength $pins] [expr {-$need}] $worst $left]
  incr skewed [llength $pins]
}
utl::info FLW 868 "$::prefix: $skewed registers on [dict size $failing] leaf nets behind $chain skew buffers"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Long nets over the slew limit
# ----------------------------------------------------------------------------

# As in the second round. The pins over the slew limit sat on long nets that the router laid mostly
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
  set report $::env(REPORTS_DIR)/${output}_${corner}_slew_before.rpt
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
    utl::error FLW 869 "$::prefix: slew report names $name, which is not one pin"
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
    utl::warn FLW 870 "$::prefix: $net_name is over the slew limit and has no cell driver"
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
  if {[llength $far]} {
    set x [expr {([lindex $origin 0] + $sum_x / [llength $far]) / 2.0}]
    set y [expr {([lindex $origin 1] + $sum_y / [llength $far]) / 2.0}]
  } else {
    # Every load is near: all of them get the buffer, at their centre
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set place [center [[sta::sta_to_db_pin $pin] getInst]]
      lappend far $pin
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
  }
  insert_buffer -buffer_cell $split_cell -load_pins $far -location [list $x $y] \
    -buffer_name ${prefix}_split_$split -net_name ${prefix}_split_net_$split
  utl::info FLW 872 [format "$::prefix: %s split, %d of its loads behind ${prefix}_split_%d at (%.1f, %.1f)" \
    $net_name [llength $far] $split $x $y]
  incr split
}
utl::info FLW 873 "$::prefix: [llength $split_nets] nets over the slew limit, $split split"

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
utl::info FLW 874 "$::prefix: $changed new or resized cells, [llength $locked] locked"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of touched nets and of the second round's violations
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
    utl::error FLW 875 "$::prefix: no violation report $report"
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

set previous_round [violation_nets $::env(REPORTS_DIR)/${input}_drc.rpt]
utl::info FLW 876 "$::prefix: [llength $previous_round] signal nets in the previous round's route violations"
foreach name $previous_round {
  dict set touched $name 1
}
set destroyed [destroy_wires [dict keys $touched]]
utl::info FLW 877 "$::prefix: [dict size $touched] touched nets, wires of $destroyed destroyed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt

set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# DRT-1231 (a pin without access point, on a net this round need not have
# touched) carries only its number; the pins are read from this run's log
proc unreachable_nets {} {
  set log $::env(LOG_DIR)/$::env(ECO_OUTPUT).log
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
    if {$message ne "DRT-1231" || $attempt == 5 || ![llength $nets]} {
      error $message
    }
    utl::warn FLW 878 "$::prefix: no access point on nets $nets, routed again after destroying their wires"
    destroy_wires $nets
  }
}
route_touched $route_args

# Where violations remain, the signal nets in them are routed once more
# from their guides
set left [drt::detailed_route_num_drvs]
if {$left > 0} {
  set nets [violation_nets $drc_report]
  utl::info FLW 879 "$::prefix: $left violations, wires of [destroy_wires $nets] of their [llength $nets] signal nets destroyed and routed again"
  route_touched $route_args
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    route_touched $route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 880 "$::prefix: nets are left unrouted after detailed routing"
}
utl::info FLW 881 "$::prefix: [drt::detailed_route_num_drvs] violations after detailed routing"

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$output.odb
