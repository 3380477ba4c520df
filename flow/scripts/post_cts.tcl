# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# Spare flops on the tree
# The tree builder must have taken them from the port net like any register,
# or an ECO that uses them would add an unbalanced sink.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    utl::error FLW 743 "clock tree: spare flop [$inst getName] is not on a leaf of the tree"
  }
}

# The budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the level's constraints are read again.
# SDC_FILE is unset at this stage, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Chains in clock-leaf order, ahead of hold repair
source flow/scripts/scan_restitch.tcl
estimate_parasitics -placement

# Slew and capacitance first, because placement left a few fan-out nets over
repair_design_helper

# Delay cells for hold
# The platform bars every *xp* cell, which takes the HB delay cells too.
# They are freed here, where a delay cell serves a hold repair better
# than a chain of buffers.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
