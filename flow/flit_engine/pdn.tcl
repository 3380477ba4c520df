# ============================================================================
# pdn.tcl : flit engine power grid with wide M5 straps
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M5 straps are 0.216 um wide, not 0.12 um as in the shared partition
# grid. At 0.12 um the engine's static drop exceeded the partition's share
# at the south and north edges, where the input clock's buffers and the
# output stage's flops draw their current through the straps and the via
# stacks below them (run partition_grid_1). The pitch stays, so the rails
# keep their via stacks. The M6 straps are the supply pins that the top
# meets with M7, so they keep the shared grid's place and the top's feed
# points stay valid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
