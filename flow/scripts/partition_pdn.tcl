# ============================================================================
# partition_pdn.tcl : partition power grid, M1 to M6
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap pitch
# With macros the pitch halves, so that every 3 um pin channel between two
# keep-outs holds a VDD and a VSS strap for its rails, and the 64 mW of the
# register files spread over twice the straps.
set macro_masters [lsort -unique [lmap inst [find_macros] {[$inst getMaster] getName}]]
set strap_pitch [expr {[llength $macro_masters] ? 2.7 : 5.4}]

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the partition's supply pins, which the top meets with M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply pins on M4 meet the core straps that pass over them
if {[llength $macro_masters]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}
}
