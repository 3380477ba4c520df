# ============================================================================
# buffer_aside.tcl : receive buffer set aside for repairs
# ============================================================================

# The receive buffer's placed view has no clock tree, so paths through its
# pins are nanoseconds off in a way that no top cell can mend, and hold
# repair would pad them with thousands of delay cells. Its arcs and checks
# are set aside for the repairs, and buffer_restore.tcl restores them
# before the constraints are written.
set ::receive_buffer [get_cells -filter "ref_name == rx_buffer" *]
if {![llength $::receive_buffer]} {
  utl::error FLW 805 "repairs: no receive buffer instance"
}
set_disable_timing $::receive_buffer
set_false_path -to $::receive_buffer
utl::info FLW 806 "repairs: [get_full_name $::receive_buffer] set aside"
