# ============================================================================
# flat_timing.tcl : timing of the linked hierarchy in one corner
# ============================================================================

# An input fault ends on an ERROR line with exit 2, so that it is never taken
# for a timing miss, which ends on a FAIL line with exit 1
proc stop {message} {
  puts "ERROR: flat timing: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc existing {name path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$name $path is missing or empty"
  }
  return $path
}

# Reader errors stop the session
proc read_input {name args} {
  if {[catch {{*}$args} message]} {
    stop "$name does not read: $message"
  }
}

# Every slack that the summary gives also counts for the verdict
proc count_slack {value} {
  if {$::worst_all eq "" || $value < $::worst_all} {
    set ::worst_all $value
  }
  return [format "%9.1f" $value]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocks [setting FLAT_CLOCKS]
set output [setting FLAT_OUT]
if {$mode ni {func shift}} {
  stop "mode '$mode' is neither func nor shift"
}

# Setup at the slow corner and hold at the fast one, one corner a session
switch -- $corner {
  slow    { set side max; set check setup }
  fast    { set side min; set check hold }
  default { stop "corner '$corner' is neither slow nor fast" }
}
if {$clocks ni {propagated ideal}} {
  stop "clocks '$clocks' are neither propagated nor ideal"
}
file mkdir $output

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The kit's standard-cell files name their corner (SS or FF), and every one
# must be of this session's corner
set liberty [setting FLAT_LIBERTY]
set tag [dict get {slow _SS_ fast _FF_} $corner]
foreach path $liberty {
  if {[string match asap7sc7p5t_* [file tail $path]] && ![string match *${tag}* [file tail $path]]} {
    stop "Liberty $path is not of the $corner corner"
  }
}
foreach path $liberty {
  read_input "Liberty $path" read_liberty [existing Liberty $path]
}

# ----------------------------------------------------------------------------
# Netlists, linked flat
# ----------------------------------------------------------------------------

set top        [setting FLAT_TOP]
set partitions [setting FLAT_PARTITIONS]
foreach level [concat $top $partitions] {
  set netlist($level) [existing "$level netlist" [setting FLAT_NETLIST_$level]]
  set spef($level)    [existing "$level SPEF" [setting FLAT_SPEF_$level]]
}
foreach level [concat $top $partitions] {
  read_input "$level netlist" read_verilog $netlist($level)
}
# A missing module or cell leaves the design unlinked with a warning only
if {[catch {link_design -no_black_boxes $top} message]} {
  stop "$top does not link: $message"
}
if {![sta::network_is_linked]} {
  stop "$top does not link, a module or cell named in the warnings above is missing"
}

# Every leaf instance needs a Liberty cell
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}

# Copies of each partition
foreach level $partitions {
  set copies($level) {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $level"] {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is linked to a cell, not to the netlist of $level"
    }
    lappend copies($level) [get_full_name $cell]
  }
  if {![llength $copies($level)]} {
    stop "$top holds no instance of $level"
  }
}

# ----------------------------------------------------------------------------
# Parasitics, the top's own and one SPEF per copy
# ----------------------------------------------------------------------------

# The top's SPEF is read first. A net that crosses a partition edge is one
# network in sta, and each copy's SPEF then adds its side of that net. Read
# the other way round, the top's SPEF replaces the partition's side, and
# every net across an edge is left partly annotated.
read_input "$top SPEF" read_spef $spef($top)
foreach level $partitions {
  foreach copy $copies($level) {
    read_input "$level SPEF" read_spef -path $copy $spef($level)
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the built trees once this flag is set. Ideal
# clocks serve only levels that have no tree yet.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_input SDC read_sdc [existing SDC [setting FLAT_SDC]]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without parasitics, or with some of its loads left out, is
# accepted only where nothing is timed through it: an output without loads
# (the spare gates), or a clock net while clocks are ideal. Each listed
# driver has one leading space, and the loads left out have two.
set annotation $output/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set counts {}
set listed {unannotated {} partial {}}
set list ""
set channel [open $annotation]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set list unannotated
    dict set counts $list $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set list partial
    dict set counts $list $count
  } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $list $name
  } elseif {$list eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    close $channel
    stop "annotation report line not understood: '$line'"
  }
}
close $channel
foreach list {unannotated partial} {
  if {![dict exists $counts $list] || [dict get $counts $list] != [llength [dict get $listed $list]]} {
    stop "annotation report $annotation gives no complete list of $list drivers"
  }
}

set refused {}
foreach list {unannotated partial} {
  foreach name [dict get $listed $list] {
    set driver [get_pins -quiet $name]
    if {$driver eq "" && [get_ports -quiet $name] ne ""} {
      set driver [[sta::top_instance] find_pin $name]
    }
    if {$driver eq "" || $driver eq "NULL"} {
      stop "driver $name of the annotation report is not found in the design"
    }
    if {$clocks eq "ideal" && [sta::is_clock $driver]} {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    # A tie cell's output is a constant, and no path starts or passes there.
    # Where one tie net inside a partition reaches several of its output
    # ports, the top's SPEF holds each port's own net and the loads beyond
    # the pins count as left out (the receive buffer's constant
    # xbar_slot_link bits, on the routed levels of rx_buffer_route_12)
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell ne "" && ![llength [get_lib_pins -quiet -of_objects [get_lib_cells -quiet -of_objects $cell] -filter "direction == input"]]
        && [llength [get_lib_cells -quiet -of_objects $cell]]} {
      continue
    }
    if {$list eq "unannotated" && ($net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      continue
    }
    lappend refused "$name ($list)"
  }
}
if {[llength $refused]} {
  stop "[llength $refused] timed drivers lack parasitics, first [lindex $refused 0] (see $annotation)"
}

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------

check_setup -verbose > $output/check_setup.rpt

set summary $output/summary.rpt
set channel [open $summary w]
puts $channel "mode $mode  corner $corner  check $check  clocks $clocks  slack in ps"
foreach level [concat $top $partitions] {
  puts $channel [format "level %-12s netlist %s" $level $netlist($level)]
  puts $channel [format "level %-12s spef    %s" $level $spef($level)]
}
foreach level $partitions {
  puts $channel [format "copies %-11s %s" $level $copies($level)]
}

set ::worst_all ""
if {![llength [get_clocks -quiet *]]} {
  close $channel
  stop "$mode constraints define no clock"
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    close $channel
    stop "clock $name has no $check path in mode $mode"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $channel [format "clock    %-32s worst %s  total %12.1f  failing %d" $name [count_slack $worst] $total $failing]
}

# Path groups other than the clocks' own
set others {}
foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst_all eq "" || $slack < $worst_all} {
    lappend others [get_full_name [get_property $path endpoint]]
    count_slack $slack
  }
}
if {[llength $others]} {
  puts $channel "other    worse paths end at $others"
}

# ----------------------------------------------------------------------------
# Crossings between the clocks
# ----------------------------------------------------------------------------

# Both directions carry set_max_delay bounds with the hold check removed, so
# only the setup session has a slack to give.
set clock_names {}
foreach clock [get_clocks *] {
  lappend clock_names [get_name $clock]
}
set crossings $output/crossings.rpt
file delete $crossings
foreach from $clock_names {
  foreach to $clock_names {
    if {$from eq $to} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $paths]} {
      puts $channel [format "crossing %-32s no $check path" "$from -> $to"]
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $channel [format "crossing %-32s worst %s  total %12.1f  failing %d of %d" "$from -> $to" \
      [count_slack $worst] $total $failing [llength $paths]]
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 3 \
      -digits 1 >> $crossings
  }
}

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------

# Paths that enter a copy through its inputs and leave it through its
# outputs, clock pins and pins held by case analysis aside
set boundary $output/boundary.rpt
file delete $boundary
foreach level $partitions {
  foreach copy $copies($level) {
    foreach direction {input output} {
      set pins {}
      foreach pin [get_pins $copy/* -filter "direction == $direction"] {
        if {![sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        close $channel
        stop "no $check path crosses the ${direction}s of $copy"
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      puts $channel [format "boundary %-14s %-6s worst %s  %s -> %s" $copy $direction \
        [count_slack [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      report_checks -through $pins -path_delay $side -group_path_count 1 -fields {slew cap fanout} \
        -digits 1 >> $boundary
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths in full
# ----------------------------------------------------------------------------

report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $output/paths.rpt

if {$worst_all >= 0} {
  set verdict "PASS: flat $check timing in $mode at $corner, worst slack [format %.1f $worst_all] ps"
  set status 0
} else {
  set verdict "FAIL: flat $check timing in $mode at $corner, worst slack [format %.1f $worst_all] ps"
  set status 1
}
puts $channel $verdict
close $channel
puts [exec cat $summary]
exit $status
