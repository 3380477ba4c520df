# ============================================================================
# route_round.tcl : a further round of detailed routing on a saved route
# ============================================================================

# The route stage of this level ends after a bounded number of iterations
# and saves its database (detail_route.mk). Each round here loads the
# database of the round before, destroys the wires of the signal nets that
# its violation report names, and routes them again on the guides that the
# database keeps from the global route, with every other wire in place. It
# writes its own database and violation report, so that a round that is
# stopped costs only itself.
#
# ROUND_INPUT         database of the round before (stem in RESULTS_DIR)
# ROUND_INPUT_DRC     violation report of the round before
# ROUND_OUTPUT        stem of this round's database and report
# ROUND_END_ITERATION last iteration of this round's router
# ROUND_DRY           when 1, stop after destroying the wires (no routing)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_INPUT).odb 5_1_grt.sdc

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

lassign [violation_nets $::env(ROUND_INPUT_DRC)] markers nets
set destroyed [destroy_wires $nets]
utl::info FLW 904 "route round: $markers violations in the round before, wires of $destroyed of their [llength $nets] signal nets destroyed"

if {[info exists ::env(ROUND_DRY)] && $::env(ROUND_DRY) == 1} {
  utl::info FLW 905 "route round: dry run, nothing routed or written"
  exit
}

set drc_report $::env(REPORTS_DIR)/$::env(ROUND_OUTPUT)_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 \
  -droute_end_iter $::env(ROUND_END_ITERATION) -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
detailed_route {*}$route_args

if {![design_is_routed]} {
  utl::error FLW 906 "route round: nets are left unrouted"
}
utl::info FLW 907 "route round: [drt::detailed_route_num_drvs] violations after this round"
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).odb
