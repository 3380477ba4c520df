# ============================================================================
# buffer_restore.tcl : receive buffer timed again after repairs
# ============================================================================

if {$::env(BUFFER_ASIDE)} {
  unset_path_exceptions -to $::receive_buffer
  unset_disable_timing $::receive_buffer
  utl::info FLW 807 "repairs: [get_full_name $::receive_buffer] timed again"
}
