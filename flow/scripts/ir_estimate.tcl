# ============================================================================
# ir_estimate.tcl : static IR-drop estimate of a partition grid
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach vt {LVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_db $::env(IR_DB)

set block [ord::get_db_block]
set output $::env(IR_OUT)
file mkdir $output

# The grid scripts call the flow's helpers (find_macros)
if {![info exists ::env(REPORTS_DIR)]} {
  set ::env(REPORTS_DIR) $output
}
source [expr {[info exists ::env(SCRIPTS_DIR)] ? $::env(SCRIPTS_DIR) : "/opt/orfs/flow/scripts"}]/util.tcl

# ----------------------------------------------------------------------------
# Grid variant
# ----------------------------------------------------------------------------

# The routed wires are removed first, or pdngen would drop every via that
# meets one. This comes ahead of the timer's setup, since the parasitics and
# activities read before it were lost with the wires.
if {[info exists ::env(IR_GRID)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The old supply pins go as well, since pdngen lays no strap over them
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  source $::env(IR_GRID)
  pdngen
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

read_sdc $::env(IR_SDC)

# Before routing, the wires are estimated from the placement
if {[info exists ::env(IR_SPEF)]} {
  read_spef $::env(IR_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Without a workload the timer's default activity applies
if {[info exists ::env(IR_ACTIVITY)]} {
  namespace eval ::so {}
  source $::env(IR_ACTIVITY)
  set activity "workload ($::env(IR_ACTIVITY))"
} else {
  set activity "default"
}
report_power

# Register files are counted at the specification's fixed power. Their
# Liberty is left unread on purpose, because analyze_power_grid adds a set
# power to the timer's own figure for the instance.
set macro_watts [expr {[info exists ::env(IR_MACRO_WATTS)] ? $::env(IR_MACRO_WATTS) : 0.002}]
set macros [find_macros]
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The columns of the top's M7 straps are taken from the sign-off
# configuration. Every M6 strap of the same net that a column crosses is fed
# there, as the top's grid would do for a changed partition grid.
set config [read [open $::env(IR_SOURCES)]]
set m6 [[ord::get_db_tech] findLayer M6]
set report [open $output/ir_estimate.rpt w]
puts $report "database  $::env(IR_DB)"
puts $report "grid      [expr {[info exists ::env(IR_GRID)] ? $::env(IR_GRID) : {as built}}]"
puts $report "activity  $activity"
puts $report "macros    [llength $macros] at $macro_watts W"

foreach {net_name volts} {VDD 0.63 VSS 0.0} {
  regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $config -> listed
  set columns [lsort -real -unique [lmap {match x} [regexp -all -inline {M6", ([0-9.]+)} $listed] {set x}]]
  set rows {}
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict incr shapes via
        continue
      }
      dict incr shapes [[$box getTechLayer] getName]
      if {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
        lappend rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  puts $report "$net_name shapes  [lsort -stride 2 $shapes]"
  set rows [lsort -real -unique $rows]
  set sources $output/$net_name.sources.csv
  set channel [open $sources w]
  foreach x $columns {
    foreach y $rows {
      puts $channel "$x, $y, 0.3, $volts"
    }
  }
  close $channel
  puts $report "$net_name feed    [llength $columns] columns x [llength $rows] M6 straps (y = [lindex $rows 0] to [lindex $rows end])"

  # --------------------------------------------------------------------------
  # Analysis
  # --------------------------------------------------------------------------

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set currents [expr {[info exists ::env(IR_CURRENTS)] ? [list -enable_em -em_outfile $output/$net_name.current.csv] : {}}]
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $output/$net_name.voltage.csv {*}$currents

  # Resistor list for ir_path.py. write_pg_spice stops with an error after
  # the resistors, when it comes to the cells' currents, so that is caught.
  if {[info exists ::env(IR_CURRENTS)]} {
    catch {write_pg_spice -net $net_name -vsrc $sources $output/$net_name.sp}
  }

  # Worst drop, per 10 um band of height and at each macro master
  set worst 0.0
  set bands {}
  set at_macro {}
  set channel [open $output/$net_name.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y voltage
    set drop [expr {abs($volts - $voltage) * 1e3}]
    set band [expr {int($y / 10) * 10}]
    if {![dict exists $bands $band] || [dict get $bands $band] < $drop} {
      dict set bands $band $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst_name ($x, $y)"
    }
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set master [[$inst getMaster] getName]
      if {![dict exists $at_macro $master] || [lindex [dict get $at_macro $master] 0] < $drop} {
        dict set at_macro $master [list $drop $inst_name]
      }
    }
  }
  close $channel
  puts $report [format "%s worst   %.3f mV at %s" $net_name $worst $worst_at]
  puts $report "$net_name bands   [join [lmap {band drop} [lsort -stride 2 -integer $bands] {format %d:%.2f $band $drop}]]"
  dict for {master figure} $at_macro {
    puts $report [format "%s macro   %s %.3f mV at %s" $net_name $master {*}$figure]
  }
}

# ----------------------------------------------------------------------------
# Routing tracks under the straps
# ----------------------------------------------------------------------------

# A track is lost where a wire of minimum width on it would break the
# spacing that the strap's width asks for
foreach layer_name {M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set half_width [expr {[$layer getWidth] / 2}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set reach [expr {[$layer getSpacing $width $length] + $half_width}]
        if {$vertical} {
          lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }
  }
  set lost 0
  foreach track $tracks {
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr lost
        break
      }
    }
  }
  puts $report [format "%s tracks  %d of %d lost to straps (%.1f%%)" $layer_name $lost [llength $tracks] [expr {100.0 * $lost / [llength $tracks]}]]
}
close $report
puts [read [open $output/ir_estimate.rpt]]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The drop on M1 of the net that IR_IMAGE names, each picture on its own scale
if {[info exists ::env(IR_IMAGE)]} {
  gui::show "
    gui::fit
    gui::set_display_controls * visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::set_heatmap IRDrop Net $::env(IR_IMAGE)
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    gui::set_display_controls {Heat Maps/IR Drop} visible true
    save_image -width 700 $output/$::env(IR_IMAGE)_drop.png
  " false
}
