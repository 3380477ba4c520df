# ============================================================================
# scan_restitch.tcl : reorder scan chains by clock leaf after CTS
# ============================================================================

# Chains stitched by placement alone hop between leaves of different gated
# trees at almost every flop, and a shift path from QN to SI then needs a
# delay cell wherever the capturing leaf is later. Each chain is traced from
# its scan_in port and dealt again from its own domain's flops, so that
# neighbours share a leaf and the chain steps from later leaves to earlier
# ones. Ports, domains and chain lengths stay as stitched. A chain that
# passes through anything but buffers and its own scan flops (a hardened
# block's chain at the top) is left alone.

source flow/scripts/clock_root.tcl

set block [ord::get_db_block]

# Buffers that may stand on a stitched hop: port, repair and delay cells
proc scan_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name]}
}

# Scan inputs and scan_out ports that a net reaches through buffers, with
# the buffers passed and the net's own load on the way to scan_out
proc scan_loads {net} {
  set inputs {}
  set ports {}
  set buffers {}
  set exit ""
  set pending [list [list $net ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current first
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
        set exit [expr {$first eq "" ? $bterm : $first}]
      }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        lappend inputs $term
      } elseif {[scan_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend buffers $inst
          lappend pending [list [$out getNet] [expr {$first eq "" ? $term : $first}]]
        }
      }
    }
  }
  return [list $inputs $ports $buffers $exit]
}

# Point where a scan_out port's own path leaves the chain's last flop. A
# buffer on the way that also drives functional loads stays with the old
# flop, because moving its input would hand those loads the new flop's value.
proc scan_exit {bterm} {
  set exit $bterm
  set net [$bterm getNet]
  while {1} {
    set terms [$net getITerms]
    if {[string match *dbBTerm* $exit]} {
      set exclusive [expr {[llength $terms] == 1 && [llength [$net getBTerms]] == 1}]
    } else {
      set exclusive [expr {[llength $terms] == 2 && [llength [$net getBTerms]] == 0}]
    }
    set driver ""
    foreach term $terms {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {!$exclusive || $driver eq "" || ![scan_buffer [$driver getInst]]} {
      return $exit
    }
    set exit [[$driver getInst] findITerm A]
    set net [$exit getNet]
  }
}

# Net of a leaf's clock pin and the gated or port net of its tree
proc scan_tree {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![scan_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Location of a chain's port end: the port buffer or the port itself
proc scan_end_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [[$term getInst] getLocation]
}

# Member nearest to a location
proc scan_nearest {members location} {
  lassign $location px py
  set best ""
  foreach inst $members {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $least} {
      set best $inst
      set least $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Trace the stitched chains
# ----------------------------------------------------------------------------

set chains {}
set old_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [scan_loads [$bterm getNet]] inputs ports buffers exit
  if {[llength $inputs] != 1} {
    continue
  }
  set start [[lindex $inputs 0] getNet]
  set entry ""
  foreach term [$start getITerms] {
    if {[$term isOutputSignal]} {
      set entry $term
    }
  }
  if {$entry eq ""} {
    set entry $bterm
  }
  set members {}
  set seen {}
  set term [lindex $inputs 0]
  set whole 1
  while {1} {
    set inst [$term getInst]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 791 "scan restitch: chain scan_in\[$bit\] loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set whole 0
      break
    }
    lassign [scan_loads $net] inputs ports buffers exit
    lappend old_buffers {*}[lmap buffer $buffers {$buffer getName}]
    if {[llength $ports] == 1 && [llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] != 1 || [llength $ports]} {
      set whole 0
      break
    }
    set term [lindex $inputs 0]
  }
  if {!$whole || [lindex $ports 0] ne "scan_out\[$bit\]"} {
    utl::warn FLW 792 "scan restitch: chain scan_in\[$bit\] is not a plain chain of scan flops and is left as stitched"
    continue
  }
  set root [clock_root [[lindex $members 0] findITerm CLK]]
  foreach inst $members {
    if {[clock_root [$inst findITerm CLK]] ne $root} {
      utl::error FLW 793 "scan restitch: chain scan_in\[$bit\] mixes clock domains at [$inst getName]"
    }
  }
  set exit [scan_exit [$block findBTerm "scan_out\[$bit\]"]]
  dict lappend chains $root [list $bit $start $exit $members [scan_end_location $entry] [scan_end_location $exit]]
}
if {![dict size $chains]} {
  utl::error FLW 794 "scan restitch: no chain from a scan_in port was found"
}

# ----------------------------------------------------------------------------
# Deal each domain's flops again
# ----------------------------------------------------------------------------

set hops_total 0
set later_total 0
dict for {root list} $chains {
  set list [lsort -integer -index 0 $list]

  # Leaves, their tree and mean clock arrival at the fast corner
  set leaves {}
  foreach chain $list {
    foreach inst [lindex $chain 3] {
      set clock [[$inst findITerm CLK] getNet]
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
      if {![string is double -strict $arrival]} {
        utl::error FLW 798 "scan restitch: [$inst getName] has no clock arrival"
      }
      lassign [$inst getLocation] x y
      dict lappend leaves [$clock getName] [list $inst $x $y $arrival]
    }
  }
  set order {}
  dict for {leaf flops} $leaves {
    set count [llength $flops]
    set sum_x 0
    set sum_t 0.0
    foreach flop $flops {
      lassign $flop inst x y arrival
      incr sum_x $x
      set sum_t [expr {$sum_t + $arrival}]
    }
    set tree [scan_tree [$block findNet $leaf]]
    lappend order [list $leaf $tree [expr {$sum_x / $count}] [expr {$sum_t / $count}]]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -index 1 $order]
  set latency {}
  set flat {}
  foreach entry $order {
    lassign $entry leaf tree x arrival
    dict set latency $leaf $arrival
    set flops [lsort -integer -index 1 [dict get $leaves $leaf]]
    foreach flop [lsort -integer -decreasing -index 2 $flops] {
      lappend flat [list [lindex $flop 0] $leaf]
    }
  }

  # Cut the sequence into the chains' lengths. Inside a chain the leaves go
  # from the latest clock arrival to the earliest, so that each hop between
  # leaves launches late and captures early.
  set next 0
  foreach chain $list {
    lassign $chain bit start exit members entry_at exit_at
    set length [llength $members]
    set part [lrange $flat $next [expr {$next + $length - 1}]]
    incr next $length
    set groups {}
    foreach item $part {
      lassign $item inst leaf
      dict lappend groups $leaf $inst
    }
    set ranked {}
    dict for {leaf insts} $groups {
      lappend ranked [list $leaf [dict get $latency $leaf]]
    }
    set members {}
    set previous ""
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      lassign $entry leaf arrival
      if {$previous ne ""} {
        incr hops_total
        if {$arrival > $previous} {
          incr later_total
        }
      }
      set previous $arrival
      lappend members {*}[dict get $groups $leaf]
    }

    # The flops nearest the ports start and end the chain, because the
    # scan_in and scan_out paths keep only the port budget
    set first [scan_nearest $members $entry_at]
    set members [lsearch -all -inline -not -exact $members $first]
    set last [scan_nearest $members $exit_at]
    set members [concat [list $first] [lsearch -all -inline -not -exact $members $last] [list $last]]

    # A synchronizer's first stage never ends a chain. The nearest flop
    # that is not one moves to the end: one swap with the flop before left
    # a first stage at the end where several stand together (the receive
    # buffer's write-count synchronizer ended chain 12 in its sign-off run
    # of rx_buffer_route_12)
    set keep [llength $members]
    while {$keep > 0 && [string match *stage1* [[lindex $members [expr {$keep - 1}]] getName]]} {
      incr keep -1
    }
    if {$keep > 0 && $keep < [llength $members]} {
      set moved [lindex $members [expr {$keep - 1}]]
      set members [concat [lreplace $members [expr {$keep - 1}] [expr {$keep - 1}]] [list $moved]]
    } elseif {$keep == 0} {
      utl::error FLW 836 "scan restitch: a chain of $root holds only synchronizer first stages"
    }

    # Stitch
    set net $start
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $exit disconnect
    $exit connect $net
  }
  utl::info FLW 795 "scan restitch: $root, [llength $flat] flops of [llength $list] chains on [dict size $leaves] clock leaves"
}
utl::info FLW 796 "scan restitch: $hops_total hops between leaves, $later_total of them into a later leaf"

# Stitched hop buffers that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [lsort -unique $old_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set again 1
  }
}
utl::info FLW 797 "scan restitch: removed $removed buffers left without a load"
