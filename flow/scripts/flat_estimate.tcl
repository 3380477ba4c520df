# ============================================================================
# flat_estimate.tcl : netlist and estimated parasitics of an unrouted stage
# ============================================================================

# Flat timing reads each level as a netlist and a SPEF. Before routing the
# flow writes neither, so this session writes both from a placed database.
# The SPEF holds the placement estimate, not an extraction, and every
# figure from it is an estimate.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLAT_STAGE)
load_design $stage.odb $stage.sdc

set netlist $::env(RESULTS_DIR)/$stage.v
write_verilog -remove_cells [find_physical_only_masters] $netlist

set spef $::env(RESULTS_DIR)/$stage.spef
file delete $spef {*}[glob -nocomplain $::env(RESULTS_DIR)/${stage}_*.spef]
estimate_parasitics -placement -spef_file $spef

# With several corners loaded, one file is written per corner. The platform
# gives every corner the same wire resistance and capacitance, so the files
# must be equal, and one of them is kept under the stage's name.
set written [lsort [glob -nocomplain $::env(RESULTS_DIR)/${stage}_*.spef]]
if {![file exists $spef] && [llength $written]} {
  foreach other [lrange $written 1 end] {
    if {[catch {exec cmp -s [lindex $written 0] $other}]} {
      utl::error FLW 792 "flat estimate: [lindex $written 0] and $other differ"
    }
  }
  file rename [lindex $written 0] $spef
  file delete {*}[lrange $written 1 end]
}
if {![file exists $spef]} {
  utl::error FLW 791 "flat estimate: no SPEF was written to $spef"
}
puts "flat estimate: $netlist and $spef (placement estimate)"
