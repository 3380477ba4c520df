# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the level's constraints are read again.
# SDC_FILE is unset at this stage, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
