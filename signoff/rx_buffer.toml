# ============================================================================
# rx_buffer.toml : receive buffer sign-off configuration
# ============================================================================

include = "signoff/rx_buffer.limits.toml"
design  = "designs/rx_buffer.json"
patience = 4

[files]
synth = "build/flow/rx_buffer/results/asap7/rx_buffer/base/1_2_yosys.v"
odb   = "build/flow/rx_buffer/results/asap7/rx_buffer/base/6_final.odb"
gds   = "build/flow/rx_buffer/results/asap7/rx_buffer/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The platform's register-file models have other ports than the LEF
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
sdc  = ["constraints/rx_buffer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_buffer.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"
