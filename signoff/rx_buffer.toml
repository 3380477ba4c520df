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

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# Link side: registered at the pins, the top keeps the wire
[[timing.port]]
name     = ["merge_*", "release_*", "status_event*", "link_rst_n"]
input_ns = [0.05, 0.600]

[[timing.port]]
name      = ["tx_credit_*", "cfg_*"]
output_ns = [0.0, 0.600]

# Fabric side: the top's budget plus its port buffer and the east-edge stub
[[timing.port]]
name      = ["xbar_*", "fabric_rst_n"]
input_ns  = [0.05, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ahb_*"]
input_ns  = [0.05, 0.515]
output_ns = [0.0, 0.515]

# Scan chains of both clocks, and the static test pins
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.05, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = ["scan_en", "test_mode"]
input_ns = [0.0, 0.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
