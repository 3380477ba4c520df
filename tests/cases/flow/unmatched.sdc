# ============================================================================
# unmatched.sdc : engine constraints with a query that matches nothing
# ============================================================================

source constraints/flit_engine.func.sdc

# The tracker's expected number has no register of this name
set_false_path -hold -to [get_pins {u_sequence_tracker/expected_number_missing*/D}]
