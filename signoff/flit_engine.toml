# ============================================================================
# flit_engine.toml : flit engine sign-off configuration
# ============================================================================

include = "signoff/flit_engine.limits.toml"
design  = "designs/flit_engine.json"
patience = 4

[files]
synth = "build/flow/flit_engine/results/asap7/flit_engine/base/1_2_yosys.v"
odb   = "build/flow/flit_engine/results/asap7/flit_engine/base/6_final.odb"
gds   = "build/flow/flit_engine/results/asap7/flit_engine/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros of the rest of the port, which the testbench simulates
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flit_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flit_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# Every pin is registered inside, so the top keeps the wire between levels
[[timing.port]]
name     = ["in_*", "out_ready", "cfg_*", "link_rst_n", "scan_in*"]
input_ns = [0.05, 0.600]

[[timing.port]]
name      = ["out_*", "release_*", "tx_*", "status_event*", "scan_out*"]
output_ns = [0.0, 0.600]

# Static in both modes, held by case analysis
[[timing.port]]
name     = ["scan_en", "test_mode"]
input_ns = [0.0, 0.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
