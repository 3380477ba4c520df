# ============================================================================
# post_place.tcl : receive port scan chains and port buffers
# ============================================================================

source flow/scripts/clock_root.tcl

set link_chains   {80 90}
set fabric_chains {91 91}

set block [ord::get_db_block]

# Net that a chain starts from, behind the port buffer if there is one
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach term [$net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]] && [$term isInputSignal]} {
      set out [[$term getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        return [$out getNet]
      }
    }
  }
  return $net
}

# Input that a chain ends on: the port, or the input of its port buffer
proc scan_out_sink {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        return [[$term getInst] findITerm A]
      }
    }
  }
  return $bterm
}

# Scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 771 "scan chains: [$inst getName] has no clock port"
  }
  dict lappend flops $root $inst
}

# Tour: north band west to east, then south band east to west. The engine
# row's middle divides the bands. The flops are dealt to the chains in turn
# along the tour, so that every link-clock chain starts beside its scan_in
# port and ends beside its scan_out port on the west edge, and consecutive
# flops of a chain lie a few microns apart. The fabric-clock chain holds the
# fabric reset synchronizer, and its ports are on the east edge beside it.
set engine_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flit_engine"} {
    set box [$inst getBBox]
    set engine_row [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$engine_row eq ""} {
  utl::error FLW 772 "scan chains: no engine is placed"
}
proc tour {members middle} {
  set north {}
  set south {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$y > $middle} {
      lappend north [list $x $y $inst]
    } else {
      lappend south [list $x $y $inst]
    }
  }
  set order [concat [lsort -integer -index 0 $north] [lsort -integer -decreasing -index 0 $south]]
  return [lmap entry $order {lindex $entry 2}]
}

# Stitch
set stitched 0
foreach {clock bits} [list link_clk $link_chains fabric_clk $fabric_chains] {
  lassign $bits first last
  if {![dict exists $flops $clock]} {
    utl::error FLW 773 "scan chains: no scan flop is clocked by $clock"
  }
  set order [tour [dict get $flops $clock] $engine_row]
  set chains [expr {$last - $first + 1}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    for {set index $chain} {$index < [llength $order]} {incr index $chains} {
      lappend members [lindex $order $index]
    }

    # A synchronizer's first stage never ends a chain
    if {[llength $members] > 1 && [string match *stage1* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set bit [expr {$first + $chain}]
    set net [scan_in_net $block "scan_in\[$bit\]"]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
        $output connect $net
      }
      incr stitched
    }

    # Free the chain's output from its tie cell
    set sink [scan_out_sink $block "scan_out\[$bit\]"]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  utl::info FLW 774 "scan chains: $clock, [llength $order] flops in $chains chains from scan_in\[$first\]"
}

# Port buffers beside their pins
# Global placement leaves a port's buffer anywhere on the straight line
# between pin and logic, and an output buffer near its register then drives
# the whole wire to the pin unrepeated (tx_credit_count[37]: 450 um, 1.5 ns
# slew). Each buffer now stands at its pin, so that the resizer repeats the
# long net inside.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_side [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$term getMTerm] getName] ne $pin_side} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
}
utl::info FLW 776 "port buffers: $moved moved beside their pins"

# Every scan flop must now sit on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
      && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 775 "scan chains: [$inst getName] is on no chain"
  }
}
