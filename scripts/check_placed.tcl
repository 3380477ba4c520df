# ============================================================================
# check_placed.tcl : constraints, placement and supplies of a placed level
# ============================================================================

# Runs in the flow's environment (make run). CHECK_SDC names the constraint
# file to read, CHECK_ODB the database (default 3_place.odb). Every finding
# is counted, and any count above zero fails the run.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query that matches nothing stops being a warning
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set sdc $::env(CHECK_SDC)
if {[catch {source $sdc} message]} {
  fail "$sdc does not read: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  rename ::original_$command ::$command
}
foreach query $unmatched {
  fail "$sdc: '$query' matches nothing"
}

# Unconstrained endpoints, missing port delays, loops and clockless registers
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register would show as unconstrained. The shift
# mode's endpoints are left to sign-off's early run, which times them.
set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
set shift [expr {[info exists sdc_mode] && $sdc_mode eq "shift"}]
if {$shift} {
  puts "note: $sdc: unconstrained endpoints are not judged in shift mode"
} else {
  lappend checks -unconstrained_endpoints
}
estimate_parasitics -placement
sta::redirect_string_begin
set clean [check_setup -verbose {*}$checks]
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[string match Warning* $line] || [string match Error* $line]} {
    fail "$sdc: $line"
  }
}
if {!$clean && ![regexp {Warning|Error} $report]} {
  fail "$sdc: check_setup found problems that it did not print"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

sta::redirect_string_begin
set placement_text ""
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set placement_text [sta::redirect_string_end]
if {[regexp {[1-9]\d* .*violations} $placement_text]} {
  fail "check_placement: [string trim $placement_text]"
}

# Macros inside the core, on the placement grid, apart from each other
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fail "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getId] < [$macro getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins are on no supply net: [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_placed: $failures failures in [file tail $database] with [file tail $sdc]"
  exit 1
}
puts "check_placed: [file tail $database] with [file tail $sdc] passes"
