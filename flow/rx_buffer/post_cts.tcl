# ============================================================================
# post_cts.tcl : receive buffer macro clocks on the register tree
# ============================================================================

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# Keep-out above and below the macro rows
set halo [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# ----------------------------------------------------------------------------
# Register tree of each clock
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Buffers and inverters below the clock port, without the gated trees. A
# leaf is a buffer that drives register clock pins.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set leaf 0
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set driver [net_driver $current]
    if {$leaf && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------

# A macro input needs 50 ps of hold (Liberty), and the macro inputs reach
# setup with over 100 ps to spare at placement. Each macro clock pin
# therefore gets a buffer of its own at the band end of its pin channel,
# tapped from the path of the nearest leaf at the stage that clocks the
# macro about 30 ps (SS) before the mean of the registers. The pins lie 27
# to 33 um up the channel from the band, where no row stands. With two pins
# (50 fF) on one buffer, tapped one stage above the leaves, the macros were
# clocked 65 ps after the registers at FF and hold repair added 2,722 delay
# cells (run rx_buffer_route_3).
set macro_lead 30.0
# Buffer and channel wire to the pin, SS
set macro_drive 67.0

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

proc slow_arrival {inst clock} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

set leaves {}
set targets {}
set taps {}
set plan {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name clock
  if {![dict exists $leaves $clock]} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    dict set leaves $clock [tree_leaves [[$block findBTerm [get_full_name $source]] getNet]]
    if {![llength [dict get $leaves $clock]]} {
      utl::error FLW 771 "macro clocks: $clock has no register tree"
    }
    dict set targets $clock [expr {[mean_clock_arrival $clock slow] - $macro_lead}]
  }

  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin_name]
  set box [$term getBBox]
  set macro [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set north [expr {[$macro yMin] > $core_middle}]
  set y [expr {$north ? [$macro yMin] - $halo : [$macro yMax] + $halo}]

  set nearest ""
  set best 0
  foreach leaf [dict get $leaves $clock] {
    set leaf_box [$leaf getBBox]
    set leaf_x [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2}]
    set leaf_y [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2}]
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # Buffers on the leaf's path, from the leaf up. The tap is the output net
  # of the one whose arrival comes nearest the target.
  set target [dict get $targets $clock]
  set path {}
  set driver $nearest
  while {$driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    lappend path [[$driver findITerm Y] getNet]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  set choice 0
  set error 0
  for {set stage 0} {$stage < [llength $path]} {incr stage} {
    set miss [expr {abs([slow_arrival [net_driver [lindex $path $stage]] $clock] + $macro_drive - $target)}]
    if {$stage == 0 || $miss < $error} {
      set choice $stage
      set error $miss
    }
  }
  lappend plan [list $term $x $y $north [lindex $path $choice]]
}

# Buffers placed once every tap is chosen, so that the arrivals compared
# are those of the tree alone
set count 0
foreach item $plan {
  lassign $item term x y north tap
  set name "macro_clkbuf_$count"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set place_y [expr {$north ? $y - [$buffer_master getHeight] : $y}]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $place_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $term connect $net
  lappend taps [$tap getName]
  incr count
}
global_connect
utl::info FLW 772 "macro clocks: $count macro clock pins on buffers of their own, tapped from [llength [lsort -unique $taps]] tree nets"

# Macro clock arrival against the registers
estimate_parasitics -placement
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "name =~ *clk"]
foreach corner {slow fast} {
  set means {}
  foreach clock [dict keys $targets] {
    dict set means $clock [mean_clock_arrival $clock $corner]
  }
  set leads {}
  foreach pin $macro_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $times {
      lappend leads [expr {[dict get $means $clock] - [dict get $corners $corner] * 1e12}]
    }
  }
  utl::info FLW 773 [format "macro clocks: %s, macros clocked %.1f to %.1f ps before the registers' mean" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

source flow/scripts/post_cts.tcl
