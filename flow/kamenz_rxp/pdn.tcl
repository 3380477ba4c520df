# ============================================================================
# pdn.tcl : receive port power grid, M7 to M9 over the partitions
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails for the band cells, straps on M7 to M9
# Vias between M6 and M7 get a cut pitch of 78 nm and between M8 and M9 of
# 114 nm, because the default arrays break the deck's via spacing.
# The west margin's rows are a 2.4 um strip beside engine 3's keep-out, so
# the M7 pitch is chosen to put the first strap pair into that strip and
# the last at the east end of the core.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set pair 1.312
set m7_offset 0.5
set m7_pitch [expr {($core_width - 2 * $m7_offset - $pair) / 84.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {flit_engine rx_buffer} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
