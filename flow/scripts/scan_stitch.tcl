# ============================================================================
# scan_stitch.tcl : stitch scan chains by placement, per clock
# ============================================================================

# scan_chains lists, for each clock port, the scan_in and scan_out bits of
# its chains, for example {link_clk {0 11} fabric_clk {12 15}}. The caller
# sets it before sourcing this file.

source flow/scripts/clock_root.tcl

# Net that a port's chain starts from, behind its port buffer if any
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$term isInputSignal]} {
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
      set master [[$term getInst] getMaster]
      if {[$term isOutputSignal] && [string match BUF* [$master getName]]} {
        return [[$term getInst] findITerm A]
      }
    }
  }
  return $bterm
}

set block [ord::get_db_block]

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
    utl::error FLW 721 "scan stitch: [$inst getName] has no clock port"
  }
  dict lappend flops $root $inst
}

set stitched 0
dict for {clock bits} $scan_chains {
  lassign $bits first last
  if {![dict exists $flops $clock]} {
    utl::error FLW 722 "scan stitch: no scan flop is clocked by $clock"
  }

  # West to east in strips, each strip north to south
  set placed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set chains [expr {$last - $first + 1}]
  set total [llength $placed]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap entry [lsort -integer -decreasing -index 1 [lrange $placed $start $end]] {lindex $entry 2}]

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
  utl::info FLW 723 "scan stitch: $clock, $total flops in $chains chains from scan_in\[$first\]"
}

# Every scan flop must now sit on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
      && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 724 "scan stitch: [$inst getName] is on no chain"
  }
}
