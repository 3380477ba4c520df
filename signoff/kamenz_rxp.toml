# ============================================================================
# kamenz_rxp.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/kamenz_rxp.limits.toml"
design  = "designs/kamenz_rxp.json"
patience = 6

[files]
synth = "build/flow/kamenz_rxp/results/asap7/kamenz_rxp/base/1_2_yosys.v"
odb   = "build/flow/kamenz_rxp/results/asap7/kamenz_rxp/base/6_final.odb"
gds   = "build/flow/kamenz_rxp/results/asap7/kamenz_rxp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Hardened partitions, by the views their own flows write
[[macro]]
name = "flit_engine"
lef  = "build/flow/flit_engine/results/asap7/flit_engine/base/flit_engine.lef"
gds  = "build/flow/flit_engine/results/asap7/flit_engine/base/6_final.gds"
lib  = { slow = "build/flow/flit_engine/results/asap7/flit_engine/base/flit_engine_slow.lib", typical = "build/flow/flit_engine/results/asap7/flit_engine/base/flit_engine_typical.lib", fast = "build/flow/flit_engine/results/asap7/flit_engine/base/flit_engine_fast.lib" }

[[macro]]
name = "rx_buffer"
lef  = "build/flow/rx_buffer/results/asap7/rx_buffer/base/rx_buffer.lef"
gds  = "build/flow/rx_buffer/results/asap7/rx_buffer/base/6_final.gds"
lib  = { slow = "build/flow/rx_buffer/results/asap7/rx_buffer/base/rx_buffer_slow.lib", typical = "build/flow/rx_buffer/results/asap7/rx_buffer/base/rx_buffer_typical.lib", fast = "build/flow/rx_buffer/results/asap7/rx_buffer/base/rx_buffer_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kamenz_rxp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kamenz_rxp.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Scan chains of both clocks: the tighter fabric-clock budget covers both
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

# Shift mode reads the functional budgets of the same constraints
[[timing.port]]
name     = ["phy_*"]
modes    = ["shift"]
input_ns = [0.0, 0.350]

[[timing.port]]
name      = ["tx_*"]
modes     = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["xbar_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
