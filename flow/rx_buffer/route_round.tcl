# ============================================================================
# route_round.tcl : a further round of detailed routing on a saved route
# ============================================================================

# The route stage of this level ends after a bounded number of iterations
# and saves its database (detail_route.mk). Each round here loads the
# database of the round before, with every wire in place, and repairs the
# violations left. It writes its own database and violation report, so
# that a round that is stopped costs only itself.
#
# The round drives the router step by step. A plain detailed_route on a
# routed database starts its own schedule from the first iteration again,
# whose early iterations visit every part of the layout; on a small block
# (the platform's gcd, 40 nets' wires destroyed) its iterations 0 to 3 took
# 51 s at one thread, while one incremental step and one repair step took
# 29 s. A step that rips up every net in its window (mode 1) turned that
# block's 0 violations into 170. So the round takes one incremental step
# (mode 3), which routes only nets without wires and finds the violations
# of every window, and then repair steps (mode 0), which work only in
# windows that hold a violation. The repair steps shift their windows by
# one to six gcells in turn, and every seventh step the maze search grows
# and the costs of violations and of the marked places double, so that a
# violation that resists one setting meets another.
#
# The wires of the nets that the report names are kept by default. On the
# route of rx_buffer_route_24 (10,063 violations after iteration 3),
# destroying those of its 3,621 signal nets let the incremental step route
# them afresh with the first iteration's costs, and 30% of the way through
# it the count stood at 31,379. With the wires kept, the incremental step
# found the gcd block's 4 violations again and one repair step cleared them.
#
# Round 1 starts from the global route (5_1_grt) in place of the route
# stage, with no wires and no report. Its first step is the router's own
# first iteration, which routes every net along its guides; repair steps
# follow at once, in the same session. On the route of rx_buffer_route_24
# the route stage's iterations 1 and 2, which rip up and route again every
# net of every window, took 98 minutes for 82,502 to 33,585 violations,
# while its iteration 3, which works only in windows holding a violation,
# took 42 minutes for 33,585 to 10,063, and the first repair step of round
# 2 39 minutes for 23,358 to 6,791. Round 1 also keeps the pin access and
# track assignment of its own session: round 2 of that run, on a reloaded
# database, stopped twice with DRT-1231 at pins whose nets kept their wires.
#
# ROUND_INPUT         database of the round before (stem in RESULTS_DIR)
# ROUND_INPUT_DRC     violation report of the round before; empty for round
#                     1, which reads the global route
# ROUND_OUTPUT        stem of this round's database and report
# ROUND_STEPS         most repair steps after the incremental one; the
#                     round ends earlier once a step leaves no violation
# ROUND_UNTIL         optional: a time (seconds since 1970) after which no
#                     further step starts; the log names the steps run, and
#                     ROUND_STEPS set to that count repeats the round
# ROUND_DESTROY       when 1, destroy the wires of the report's signal nets
#                     before routing
# ROUND_DESTROY_PINS  a file of instance pins (inst/pin, one a line, named
#                     as the router names them) whose nets' wires are
#                     destroyed before routing: a step can stop with
#                     DRT-1231 (a pin without access point) at a pin whose
#                     net kept its wires, and such a net is then routed
#                     afresh; a line */PIN names that pin of every cell
# ROUND_DRY           when 1, stop before routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_INPUT).odb 5_1_grt.sdc

if {![string is integer -strict $::env(ROUND_STEPS)] || $::env(ROUND_STEPS) < 0} {
  utl::error FLW 908 "route round: ROUND_STEPS '$::env(ROUND_STEPS)' is not a count"
}
if {![grt::have_routes]} {
  utl::error FLW 901 "route round: $::env(ROUND_INPUT).odb keeps no global-route guides"
}

# Signal nets named in a violation report. Supply nets keep their wires: the
# signal wire beside them is routed again.
proc violation_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 902 "route round: no violation report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all {violation type:} $text]
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $name
    }
  }
  set nets [lsort -unique $nets]
  if {$markers > 0 && ![llength $nets]} {
    utl::error FLW 903 "route round: $markers violations in $report, but no signal net read from it"
  }
  list $markers $nets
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

set from_global_route [expr {$::env(ROUND_INPUT_DRC) eq ""}]
if {$from_global_route} {
  if {[design_is_routed]} {
    utl::error FLW 916 "route round: $::env(ROUND_INPUT).odb is routed, but no violation report is named"
  }
  set markers 0
  set nets {}
} else {
  lassign [violation_nets $::env(ROUND_INPUT_DRC)] markers nets
}
set destroyed 0
if {[info exists ::env(ROUND_DESTROY)] && $::env(ROUND_DESTROY) == 1} {
  set destroyed [destroy_wires $nets]
}
utl::info FLW 904 "route round: $markers violations in the round before, on [llength $nets] signal nets; wires of $destroyed nets destroyed"

if {[info exists ::env(ROUND_DESTROY_PINS)] && $::env(ROUND_DESTROY_PINS) ne ""} {
  set stream [open $::env(ROUND_DESTROY_PINS)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set pin_nets {}
  foreach name $names {
    set name [string trim $name]
    if {[string match {\*/*} $name]} {
      set pin [string range $name 2 end]
      set found 0
      foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend pin_nets [[$iterm getNet] getName]
          incr found
        }
      }
      utl::info FLW 915 "route round: $found connected pins $pin"
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 913 "route round: no connected pin $name"
    }
    lappend pin_nets [[$iterm getNet] getName]
  }
  set pin_nets [lsort -unique $pin_nets]
  set count [destroy_wires $pin_nets]
  utl::info FLW 914 "route round: wires of $count nets destroyed at the named pins ([join [lrange $pin_nets 0 9] {, }][expr {[llength $pin_nets] > 10 ? ", ..." : ""}])"
}

if {[info exists ::env(ROUND_DRY)] && $::env(ROUND_DRY) == 1} {
  utl::info FLW 905 "route round: dry run, nothing routed or written"
  exit
}

set drc_report $::env(REPORTS_DIR)/$::env(ROUND_OUTPUT)_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -single_step_dr]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0

set until [expr {[info exists ::env(ROUND_UNTIL)] && $::env(ROUND_UNTIL) ne "" ? $::env(ROUND_UNTIL) : 0}]
if {![string is integer -strict $until]} {
  utl::error FLW 911 "route round: ROUND_UNTIL '$until' is not a time in seconds"
}

# Arguments of a step: window size in gcells, window offset, maze search
# iterations, cost of a violation, cost of a marked place, cost of a fixed
# shape, decay of the marks, rip-up mode, whether to follow the guides
proc round_steps {route_args first until} {
  # Pin access, track assignment and the router's data; no routing yet
  detailed_route {*}$route_args
  set start [clock seconds]
  if {$first} {
    # The router's first iteration: every net of every window (mode 1)
    drt::detailed_route_step_drt 7 0 3 8 0 8 1.0 1 true
    set left [drt::detailed_route_num_drvs]
    utl::info FLW 909 "route round: first step, $left violations, [expr {([clock seconds] - $start) / 60}] minutes"
  } else {
    drt::detailed_route_step_drt 7 0 3 8 0 8 1.0 3 true
    set left [drt::detailed_route_num_drvs]
    utl::info FLW 909 "route round: incremental step, $left violations, [expr {([clock seconds] - $start) / 60}] minutes"
  }
  set offsets {-1 -2 -3 -4 -5 -6 0}
  for {set step 0} {$step < $::env(ROUND_STEPS) && $left > 0} {incr step} {
    if {$until > 0 && [clock seconds] >= $until} {
      utl::info FLW 912 "route round: ROUND_UNTIL reached, $step repair steps run"
      break
    }
    set scale [expr {1 << ($step / 7)}]
    set offset [lindex $offsets [expr {$step % 7}]]
    drt::detailed_route_step_drt 7 $offset [expr {8 * $scale}] [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 0 false
    set left [drt::detailed_route_num_drvs]
    utl::info FLW 910 "route round: repair step [expr {$step + 1}] (offset $offset, costs x$scale), $left violations, [expr {([clock seconds] - $start) / 60}] minutes"
  }
  # Writes the routes back to the database and the violation report
  drt::step_end
  return $left
}

# A step on a reloaded route can stop with DRT-1231 (a pin without access
# point) at pins whose nets kept their wires: round 2 of rx_buffer_route_26
# met it in its first repair step at u_slot_classifier/payload_flit[2]/SE
# and u_repack_crossbar/slot_beat[653]/D, after an incremental step that
# found 783 violations. The error carries only its number, so the pins are
# read from this round's log; the routes so far are written back, those
# nets' wires destroyed, and the round starts again with an incremental
# step, at most twice.
proc unreachable_nets {} {
  set log $::env(LOG_DIR)/$::env(ROUND_OUTPUT).log
  if {![file exists $log]} {
    return {}
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set nets {}
  foreach line [split $text "\n"] {
    if {[string match "*DRT-1231*" $line] && [regexp {Pin (\S+)/([^/\s]+) does not} $line -> inst_name pin_name]} {
      set iterm [[ord::get_db_block] findITerm $inst_name/$pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  lsort -unique $nets
}

set first $from_global_route
for {set attempt 1} {[catch {round_steps $route_args $first $until} result]} {incr attempt} {
  set again [unreachable_nets]
  if {$result ne "DRT-1231" || $attempt == 3 || ![llength $again]} {
    error $result
  }
  catch {drt::step_end}
  utl::warn FLW 917 "route round: DRT-1231, wires of [destroy_wires $again] nets destroyed at pins without access point ([join [lrange $again 0 9] {, }]), round started again"
  set first 0
}
set left $result

if {![design_is_routed]} {
  utl::error FLW 906 "route round: nets are left unrouted"
}
utl::info FLW 907 "route round: $left violations after this round"
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).odb
