# ============================================================================
# clock_tree.tcl : clock wire model and tree sinks before CTS
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, and M5 (19 ohm/um) is the layer the tree builder should plan with.
set_wire_rc -clock -layer M5

# Sinks of each clock port
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 740 "clock tree: [get_name $clock] has no net at its source"
    }
    set flops 0
    set gates 0
    foreach term [[$bterm getNet] getITerms] {
      set master [[$term getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        incr gates
      } elseif {[$master isSequential]} {
        incr flops
      }
    }
    utl::info FLW 741 "clock tree: [get_name $clock] drives $flops registers and $gates clock gates from [$bterm getName]"
  }
}

# Spare flops are sinks of the tree like any register. A dont_touch flop
# stops the tree builder (ODB-0370), so none may remain.
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] && [[$inst getMaster] isSequential] && [$inst isDoNotTouch]} {
    utl::error FLW 742 "clock tree: spare flop [$inst getName] is dont_touch"
  }
}
