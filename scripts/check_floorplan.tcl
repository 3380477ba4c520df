# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

# Runs in the flow's environment (make run) on 3_place.odb, or CHECK_ODB.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization band, port edges and layers, macro rows, chains per clock
set targets {
  flit_engine {
    utilization {0.45 0.62}
    edges {
      {in_beat* south} {in_valid south} {in_last south} {link_clk south} {link_rst_n south}
      {out_beat* north} {out_* north} {release_* north} {tx_* north} {status_event* north}
      {cfg_* north} {scan_* north} {test_mode north}
    }
    layers {M3 M5}
    chains {link_clk 16}
  }
  rx_buffer {
    utilization {0.45 0.62}
    edges {
      {merge_* west} {release_* west} {status_event* west} {cfg_* west} {tx_credit_* west}
      {link_* west} {scan_* west} {test_mode west}
      {xbar_* east} {ahb_* east} {fabric_* east}
    }
    layers {M4 M6}
    macro_rows {
      {fakeregfile_64x64 16 north {MY R0}}
      {fakeregfile_128x64 16 south {R180 MX}}
    }
    halo 1.0
    chains {link_clk 12 fabric_clk 4}
  }
  kamenz_rxp {
    utilization {0.0 1.0}
    edges {
      {phy_* south} {link_clk south} {tx_* north} {xbar_* east} {ahb_* east} {fabric_clk east}
      {fabric_rst_n east} {scan_in\\[91\\] east} {scan_out\\[91\\] east}
      {scan_* west} {test_mode west} {link_rst_n west}
    }
    layers {M3 M4 M5 M6}
    supply_layers {M9}
    channel 12.0
    chains {link_clk 11 fabric_clk 1}
  }
}
if {![dict exists $targets $level]} {
  fail "no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The top layer is the specification's, from the level's limits
set limits [open signoff/$level.limits.toml]
set top_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
if {$top_layer eq ""} {
  fail "signoff/$level.limits.toml gives no routing top_layer"
} elseif {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set grow [expr {[dict exists $target halo] ? [ord::microns_to_dbu [dict get $target halo]] : 0}]
    set free [expr {$free - double([$box getDX] + 2 * $grow) * ([$box getDY] + 2 * $grow)}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$cells / $free}]
lassign [dict get $target utilization] lowest highest
puts [format "utilization %.3f, target %.2f to %.2f" $utilization $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $lowest $highest]
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    # Partitions take their supply below the top's routing layers, and the
    # top takes its own on the power layers above them
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        if {[dict exists $target supply_layers]} {
          if {[$layer getName] ni [dict get $target supply_layers]} {
            fail "supply pin $name is on [$layer getName], planned [dict get $target supply_layers]"
          }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          fail "supply pin $name reaches [$layer getName], above $top_layer"
        }
      }
    }
    continue
  }
  set edge ""
  foreach rule [dict get $target edges] {
    if {[string match [lindex $rule 0] $name]} {
      set edge [lindex $rule 1]
      break
    }
  }
  if {$edge eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found [expr {
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" :
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$found ne $edge} {
    fail "port $name is on the $found edge, planned $edge"
  }
  if {$layer ni [dict get $target layers]} {
    fail "port $name is on $layer, planned [dict get $target layers]"
  }
}

# ----------------------------------------------------------------------------
# Macro rows, orientation and keep-outs
# ----------------------------------------------------------------------------

if {[dict exists $target macro_rows]} {
  foreach row [dict get $target macro_rows] {
    lassign $row master_name count edge orientations
    set members {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend members [list [[$inst getBBox] xMin] $inst]
      }
    }
    if {[llength $members] != $count} {
      fail "[llength $members] $master_name macros, planned $count"
      continue
    }
    set members [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
    set bottoms [lsort -unique [lmap inst $members {[$inst getBBox] yMin}]]
    if {[llength $bottoms] != 1} {
      fail "$master_name macros do not stand in one row"
    }
    set first [[lindex $members 0] getBBox]
    set gap [expr {$edge eq "north" ? [$core yMax] - [$first yMax] : [$first yMin] - [$core yMin]}]
    if {[microns $gap] > 2.0} {
      fail "$master_name row is [microns $gap] um from the core's $edge edge"
    }

    # Pairs face each other across one pin channel
    set index 0
    foreach inst $members {
      set planned [lindex $orientations [expr {$index % 2}]]
      if {[$inst getOrient] ne $planned} {
        fail "[$inst getName] is [$inst getOrient], planned $planned"
      }
      incr index
    }
  }

  # The keep-out is the rows' halo around each macro: no cell, tap included,
  # may lie within it
  set halo_target [ord::microns_to_dbu [dict get $target halo]]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_target}] [expr {[$box yMin] - $halo_target}] \
        [expr {[$box xMax] + $halo_target}] [expr {[$box yMax] + $halo_target}]]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keep $keep_outs {
      lassign $keep macro kx0 ky0 kx1 ky1
      if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
        if {[incr intruders] <= 5} {
          fail "[$inst getName] lies in the keep-out of $macro"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
  }
}

# Channels between partitions, west to east
if {[dict exists $target channel]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set previous ""
  foreach entry [lsort -integer -index 0 $partitions] {
    set inst [lindex $entry 1]
    if {$previous ne ""} {
      set gap [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$gap > [dict get $target channel] || $gap < 0} {
        fail "channel of $gap um between [$previous getName] and [$inst getName]"
      }
    }
    set previous $inst
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain runs from scan_in[i] through SI and QN to scan_out[i], through
# buffers and inverters only, and holds registers of one clock.
proc next_flops {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $inst]
      }
    } elseif {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_flops $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

source flow/scripts/clock_root.tcl

set on_chain {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set next [next_flops $net]
    if {[llength $next] != 1} {
      fail "chain $bit forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "block"} {
      break
    }
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      fail "[$item getName] is on two chains"
      break
    }
    dict set on_chain [$item getName] $bit
    dict set clocks [clock_root [$item findITerm CLK]] 1
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$bit\]"} {
    fail "chain from scan_in\[$bit\] ends on $end"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $bit mixes clocks [dict keys $clocks]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $bit ends on synchronizer stage [$last getName]"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] $length
}

# ----------------------------------------------------------------------------
# Scan ports and scan enable
# ----------------------------------------------------------------------------

# The func mode cuts setup at the scan ports because scan_en is 0 there. That
# holds only while a scan_in port reaches nothing but its chain's first scan
# input and every scan flop's SE follows scan_en without inversion.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

proc reached_inputs {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && [is_repeater $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reached_inputs [$out getNet]]
        }
      }
    } else {
      lappend found $term
    }
  }
  return $found
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach term [reached_inputs [$bterm getNet]] {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {!([[$inst getMaster] isBlock] && [string match scan_in* $pin])
        && !([string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI")} {
      fail "[$bterm getName] reaches [$inst getName]/$pin"
    }
  }
}

# Source of a net through repeaters, with the number of inversions
proc net_source {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [list none $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![is_repeater $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return [list none $inversions]
    }
  }
}

set enable_sources {}
set enabled 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $enable_sources [$net getName]]} {
    dict set enable_sources [$net getName] [net_source $net]
  }
  lassign [dict get $enable_sources [$net getName]] source inversions
  if {$source ne "scan_en" || $inversions % 2} {
    fail "SE of [$inst getName] comes from $source through $inversions inversions"
  }
  incr enabled
}

# A partition's own check holds its flops to its scan_en pin, so that pin
# must follow scan_en here
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm scan_en] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm scan_en] getNet]
  if {$net eq "NULL"} {
    fail "scan_en of [$inst getName] is not connected"
    continue
  }
  lassign [net_source $net] source inversions
  if {$source ne "scan_en" || $inversions % 2} {
    fail "scan_en of [$inst getName] comes from $source through $inversions inversions"
  }
  incr enabled
}
puts "scan: $enabled scan enables traced"

# Every scan flop on a chain, chains balanced per clock
set stitched [dict size $on_chain]
if {$stitched} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]
        && ![string match spare* [$inst getName]]} {
      fail "[$inst getName] is on no chain"
    }
  }
  dict for {clock count} [dict get $target chains] {
    if {![dict exists $lengths $clock]} {
      fail "no chain is clocked by $clock"
      continue
    }
    set counts [dict get $lengths $clock]
    if {[llength $counts] != $count} {
      fail "[llength $counts] chains on $clock, planned $count"
    }
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      fail "chains on $clock are unbalanced: $counts"
    }
    puts "scan: $clock, [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
  }
} else {
  puts "scan: chains not stitched"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures in [file tail $database]"
  exit 1
}
puts "check_floorplan: $level in [file tail $database] meets its floorplan and scan targets"
