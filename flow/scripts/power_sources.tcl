# ============================================================================
# power_sources.tcl : IR-drop feed points of every level
# ============================================================================

# A partition has no bumps of its own. It is fed by the top's vias from M7
# onto its M6 supply pins, so its points are those vias, moved into the
# partition's own coordinates.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set output $::env(SOURCES_OUT)
file mkdir $output

proc microns {value} {
  return [format "%.3f" [ord::dbu_to_microns $value]]
}

proc write_sources {path header sources} {
  set channel [open $path w]
  puts $channel $header
  foreach net {VDD VSS} {
    set points [dict get $sources $net]
    puts $channel "sources.$net = \["
    set line ""
    foreach point $points {
      lassign $point layer x y
      append line " \[\"$layer\", $x, $y\],"
      if {[string length $line] > 100} {
        puts $channel " $line"
        set line ""
      }
    }
    if {$line ne ""} {
      puts $channel " $line"
    }
    puts $channel "\]"
  }
  close $channel
  puts "power sources: $path ([llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS)"
}

# ----------------------------------------------------------------------------
# Bump sites of the top
# ----------------------------------------------------------------------------

# Each rail's sites form a 50 um grid whose columns are its M9 straps. The
# VSS rows lie 25 um north of the VDD rows, so that each rail keeps its
# 50 um pitch and the two rails' sites of a strap pair stand apart.
set bump_pitch 50.0
set first_row(VDD) 12.5
set first_row(VSS) 37.5
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

set sources {}
foreach net_name {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  if {![llength $columns]} {
    utl::error FLW 796 "power sources: $net_name has no M9 strap"
  }
  set points {}
  foreach x $columns {
    for {set y $first_row($net_name)} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend points [list M9 [microns $x] [format "%.3f" $y]]
    }
  }
  dict set sources $net_name $points
}
write_sources $output/kamenz_rxp.toml \
  "# Bump sites on the M9 straps, written by flow/scripts/power_sources.tcl" $sources

# ----------------------------------------------------------------------------
# Partition feed points
# ----------------------------------------------------------------------------

# The first copy of each partition gives its level's points. The copies of
# the engine differ only by their place on the M7 strap pitch.
foreach level {flit_engine rx_buffer} {
  set copy ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $level} {
      if {$copy eq "" || [$inst getName] < [$copy getName]} {
        set copy $inst
      }
    }
  }
  if {$copy eq ""} {
    utl::error FLW 793 "power sources: the top holds no $level"
  }
  if {[$copy getOrient] ne "R0"} {
    utl::error FLW 794 "power sources: [$copy getName] is placed [$copy getOrient], not R0"
  }
  set outline [$copy getBBox]
  lassign [$copy getOrigin] origin_x origin_y

  set sources {}
  foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          lappend points [list M6 [microns [expr {$x - $origin_x}]] [microns [expr {$y - $origin_y}]]]
        }
      }
    }
    if {![llength $points]} {
      utl::error FLW 795 "power sources: no $net_name via reaches [$copy getName]"
    }
    dict set sources $net_name [lsort -real -index 1 [lsort -real -index 2 [lsort -unique $points]]]
  }
  write_sources $output/$level.toml \
    "# Vias from the top's M7 straps onto [$copy getName], written by flow/scripts/power_sources.tcl" $sources
}
