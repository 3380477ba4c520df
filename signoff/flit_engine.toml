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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# IR drop is judged at the slow corner, where the specification sets every
# target
[power]
corner = "SS"

# Vias from the top's M7 straps onto u_engine0, written by flow/scripts/power_sources.tcl
sources.VDD = [
  ["M6", 10.024, 1.977], ["M6", 10.024, 7.377], ["M6", 10.024, 12.777], ["M6", 10.024, 18.177], ["M6", 10.024, 23.577],
  ["M6", 10.024, 28.977], ["M6", 10.024, 34.377], ["M6", 10.024, 39.777], ["M6", 10.024, 45.177], ["M6", 10.024, 50.577],
  ["M6", 10.024, 55.977], ["M6", 10.024, 61.377], ["M6", 10.024, 66.777], ["M6", 10.024, 72.177], ["M6", 10.024, 77.577],
  ["M6", 10.024, 82.977], ["M6", 10.024, 88.377], ["M6", 21.876, 1.977], ["M6", 21.876, 7.377], ["M6", 21.876, 12.777],
  ["M6", 21.876, 18.177], ["M6", 21.876, 23.577], ["M6", 21.876, 28.977], ["M6", 21.876, 34.377], ["M6", 21.876, 39.777],
  ["M6", 21.876, 45.177], ["M6", 21.876, 50.577], ["M6", 21.876, 55.977], ["M6", 21.876, 61.377], ["M6", 21.876, 66.777],
  ["M6", 21.876, 72.177], ["M6", 21.876, 77.577], ["M6", 21.876, 82.977], ["M6", 21.876, 88.377], ["M6", 33.728, 1.977],
  ["M6", 33.728, 7.377], ["M6", 33.728, 12.777], ["M6", 33.728, 18.177], ["M6", 33.728, 23.577], ["M6", 33.728, 28.977],
  ["M6", 33.728, 34.377], ["M6", 33.728, 39.777], ["M6", 33.728, 45.177], ["M6", 33.728, 50.577], ["M6", 33.728, 55.977],
  ["M6", 33.728, 61.377], ["M6", 33.728, 66.777], ["M6", 33.728, 72.177], ["M6", 33.728, 77.577], ["M6", 33.728, 82.977],
  ["M6", 33.728, 88.377], ["M6", 45.580, 1.977], ["M6", 45.580, 7.377], ["M6", 45.580, 12.777], ["M6", 45.580, 18.177],
  ["M6", 45.580, 23.577], ["M6", 45.580, 28.977], ["M6", 45.580, 34.377], ["M6", 45.580, 39.777], ["M6", 45.580, 45.177],
  ["M6", 45.580, 50.577], ["M6", 45.580, 55.977], ["M6", 45.580, 61.377], ["M6", 45.580, 66.777], ["M6", 45.580, 72.177],
  ["M6", 45.580, 77.577], ["M6", 45.580, 82.977], ["M6", 45.580, 88.377], ["M6", 57.432, 1.977], ["M6", 57.432, 7.377],
  ["M6", 57.432, 12.777], ["M6", 57.432, 18.177], ["M6", 57.432, 23.577], ["M6", 57.432, 28.977], ["M6", 57.432, 34.377],
  ["M6", 57.432, 39.777], ["M6", 57.432, 45.177], ["M6", 57.432, 50.577], ["M6", 57.432, 55.977], ["M6", 57.432, 61.377],
  ["M6", 57.432, 66.777], ["M6", 57.432, 72.177], ["M6", 57.432, 77.577], ["M6", 57.432, 82.977], ["M6", 57.432, 88.377],
  ["M6", 69.284, 1.977], ["M6", 69.284, 7.377], ["M6", 69.284, 12.777], ["M6", 69.284, 18.177], ["M6", 69.284, 23.577],
  ["M6", 69.284, 28.977], ["M6", 69.284, 34.377], ["M6", 69.284, 39.777], ["M6", 69.284, 45.177], ["M6", 69.284, 50.577],
  ["M6", 69.284, 55.977], ["M6", 69.284, 61.377], ["M6", 69.284, 66.777], ["M6", 69.284, 72.177], ["M6", 69.284, 77.577],
  ["M6", 69.284, 82.977], ["M6", 69.284, 88.377], ["M6", 81.136, 1.977], ["M6", 81.136, 7.377], ["M6", 81.136, 12.777],
  ["M6", 81.136, 18.177], ["M6", 81.136, 23.577], ["M6", 81.136, 28.977], ["M6", 81.136, 34.377], ["M6", 81.136, 39.777],
  ["M6", 81.136, 45.177], ["M6", 81.136, 50.577], ["M6", 81.136, 55.977], ["M6", 81.136, 61.377], ["M6", 81.136, 66.777],
  ["M6", 81.136, 72.177], ["M6", 81.136, 77.577], ["M6", 81.136, 82.977], ["M6", 81.136, 88.377], ["M6", 92.988, 1.977],
  ["M6", 92.988, 7.377], ["M6", 92.988, 12.777], ["M6", 92.988, 18.177], ["M6", 92.988, 23.577], ["M6", 92.988, 28.977],
  ["M6", 92.988, 34.377], ["M6", 92.988, 39.777], ["M6", 92.988, 45.177], ["M6", 92.988, 50.577], ["M6", 92.988, 55.977],
  ["M6", 92.988, 61.377], ["M6", 92.988, 66.777], ["M6", 92.988, 72.177], ["M6", 92.988, 77.577], ["M6", 92.988, 82.977],
  ["M6", 92.988, 88.377], ["M6", 104.840, 1.977], ["M6", 104.840, 7.377], ["M6", 104.840, 12.777], ["M6", 104.840, 18.177],
  ["M6", 104.840, 23.577], ["M6", 104.840, 28.977], ["M6", 104.840, 34.377], ["M6", 104.840, 39.777], ["M6", 104.840, 45.177],
  ["M6", 104.840, 50.577], ["M6", 104.840, 55.977], ["M6", 104.840, 61.377], ["M6", 104.840, 66.777], ["M6", 104.840, 72.177],
  ["M6", 104.840, 77.577], ["M6", 104.840, 82.977], ["M6", 104.840, 88.377], ["M6", 116.692, 1.977], ["M6", 116.692, 7.377],
  ["M6", 116.692, 12.777], ["M6", 116.692, 18.177], ["M6", 116.692, 23.577], ["M6", 116.692, 28.977], ["M6", 116.692, 34.377],
  ["M6", 116.692, 39.777], ["M6", 116.692, 45.177], ["M6", 116.692, 50.577], ["M6", 116.692, 55.977], ["M6", 116.692, 61.377],
  ["M6", 116.692, 66.777], ["M6", 116.692, 72.177], ["M6", 116.692, 77.577], ["M6", 116.692, 82.977], ["M6", 116.692, 88.377],
  ["M6", 128.544, 1.977], ["M6", 128.544, 7.377], ["M6", 128.544, 12.777], ["M6", 128.544, 18.177], ["M6", 128.544, 23.577],
  ["M6", 128.544, 28.977], ["M6", 128.544, 34.377], ["M6", 128.544, 39.777], ["M6", 128.544, 45.177], ["M6", 128.544, 50.577],
  ["M6", 128.544, 55.977], ["M6", 128.544, 61.377], ["M6", 128.544, 66.777], ["M6", 128.544, 72.177], ["M6", 128.544, 77.577],
  ["M6", 128.544, 82.977], ["M6", 128.544, 88.377], ["M6", 140.396, 1.977], ["M6", 140.396, 7.377], ["M6", 140.396, 12.777],
  ["M6", 140.396, 18.177], ["M6", 140.396, 23.577], ["M6", 140.396, 28.977], ["M6", 140.396, 34.377], ["M6", 140.396, 39.777],
  ["M6", 140.396, 45.177], ["M6", 140.396, 50.577], ["M6", 140.396, 55.977], ["M6", 140.396, 61.377], ["M6", 140.396, 66.777],
  ["M6", 140.396, 72.177], ["M6", 140.396, 77.577], ["M6", 140.396, 82.977], ["M6", 140.396, 88.377], ["M6", 152.248, 1.977],
  ["M6", 152.248, 7.377], ["M6", 152.248, 12.777], ["M6", 152.248, 18.177], ["M6", 152.248, 23.577], ["M6", 152.248, 28.977],
  ["M6", 152.248, 34.377], ["M6", 152.248, 39.777], ["M6", 152.248, 45.177], ["M6", 152.248, 50.577], ["M6", 152.248, 55.977],
  ["M6", 152.248, 61.377], ["M6", 152.248, 66.777], ["M6", 152.248, 72.177], ["M6", 152.248, 77.577], ["M6", 152.248, 82.977],
  ["M6", 152.248, 88.377], ["M6", 164.100, 1.977], ["M6", 164.100, 7.377], ["M6", 164.100, 12.777], ["M6", 164.100, 18.177],
  ["M6", 164.100, 23.577], ["M6", 164.100, 28.977], ["M6", 164.100, 34.377], ["M6", 164.100, 39.777], ["M6", 164.100, 45.177],
  ["M6", 164.100, 50.577], ["M6", 164.100, 55.977], ["M6", 164.100, 61.377], ["M6", 164.100, 66.777], ["M6", 164.100, 72.177],
  ["M6", 164.100, 77.577], ["M6", 164.100, 82.977], ["M6", 164.100, 88.377],
]
sources.VSS = [
  ["M6", 9.256, 1.593], ["M6", 9.256, 6.993], ["M6", 9.256, 12.393], ["M6", 9.256, 17.793], ["M6", 9.256, 23.193],
  ["M6", 9.256, 28.593], ["M6", 9.256, 33.993], ["M6", 9.256, 39.393], ["M6", 9.256, 44.793], ["M6", 9.256, 50.193],
  ["M6", 9.256, 55.593], ["M6", 9.256, 60.993], ["M6", 9.256, 66.393], ["M6", 9.256, 71.793], ["M6", 9.256, 77.193],
  ["M6", 9.256, 82.593], ["M6", 9.256, 87.993], ["M6", 21.108, 1.593], ["M6", 21.108, 6.993], ["M6", 21.108, 12.393],
  ["M6", 21.108, 17.793], ["M6", 21.108, 23.193], ["M6", 21.108, 28.593], ["M6", 21.108, 33.993], ["M6", 21.108, 39.393],
  ["M6", 21.108, 44.793], ["M6", 21.108, 50.193], ["M6", 21.108, 55.593], ["M6", 21.108, 60.993], ["M6", 21.108, 66.393],
  ["M6", 21.108, 71.793], ["M6", 21.108, 77.193], ["M6", 21.108, 82.593], ["M6", 21.108, 87.993], ["M6", 32.960, 1.593],
  ["M6", 32.960, 6.993], ["M6", 32.960, 12.393], ["M6", 32.960, 17.793], ["M6", 32.960, 23.193], ["M6", 32.960, 28.593],
  ["M6", 32.960, 33.993], ["M6", 32.960, 39.393], ["M6", 32.960, 44.793], ["M6", 32.960, 50.193], ["M6", 32.960, 55.593],
  ["M6", 32.960, 60.993], ["M6", 32.960, 66.393], ["M6", 32.960, 71.793], ["M6", 32.960, 77.193], ["M6", 32.960, 82.593],
  ["M6", 32.960, 87.993], ["M6", 44.812, 1.593], ["M6", 44.812, 6.993], ["M6", 44.812, 12.393], ["M6", 44.812, 17.793],
  ["M6", 44.812, 23.193], ["M6", 44.812, 28.593], ["M6", 44.812, 33.993], ["M6", 44.812, 39.393], ["M6", 44.812, 44.793],
  ["M6", 44.812, 50.193], ["M6", 44.812, 55.593], ["M6", 44.812, 60.993], ["M6", 44.812, 66.393], ["M6", 44.812, 71.793],
  ["M6", 44.812, 77.193], ["M6", 44.812, 82.593], ["M6", 44.812, 87.993], ["M6", 56.664, 1.593], ["M6", 56.664, 6.993],
  ["M6", 56.664, 12.393], ["M6", 56.664, 17.793], ["M6", 56.664, 23.193], ["M6", 56.664, 28.593], ["M6", 56.664, 33.993],
  ["M6", 56.664, 39.393], ["M6", 56.664, 44.793], ["M6", 56.664, 50.193], ["M6", 56.664, 55.593], ["M6", 56.664, 60.993],
  ["M6", 56.664, 66.393], ["M6", 56.664, 71.793], ["M6", 56.664, 77.193], ["M6", 56.664, 82.593], ["M6", 56.664, 87.993],
  ["M6", 68.516, 1.593], ["M6", 68.516, 6.993], ["M6", 68.516, 12.393], ["M6", 68.516, 17.793], ["M6", 68.516, 23.193],
  ["M6", 68.516, 28.593], ["M6", 68.516, 33.993], ["M6", 68.516, 39.393], ["M6", 68.516, 44.793], ["M6", 68.516, 50.193],
  ["M6", 68.516, 55.593], ["M6", 68.516, 60.993], ["M6", 68.516, 66.393], ["M6", 68.516, 71.793], ["M6", 68.516, 77.193],
  ["M6", 68.516, 82.593], ["M6", 68.516, 87.993], ["M6", 80.368, 1.593], ["M6", 80.368, 6.993], ["M6", 80.368, 12.393],
  ["M6", 80.368, 17.793], ["M6", 80.368, 23.193], ["M6", 80.368, 28.593], ["M6", 80.368, 33.993], ["M6", 80.368, 39.393],
  ["M6", 80.368, 44.793], ["M6", 80.368, 50.193], ["M6", 80.368, 55.593], ["M6", 80.368, 60.993], ["M6", 80.368, 66.393],
  ["M6", 80.368, 71.793], ["M6", 80.368, 77.193], ["M6", 80.368, 82.593], ["M6", 80.368, 87.993], ["M6", 92.220, 1.593],
  ["M6", 92.220, 6.993], ["M6", 92.220, 12.393], ["M6", 92.220, 17.793], ["M6", 92.220, 23.193], ["M6", 92.220, 28.593],
  ["M6", 92.220, 33.993], ["M6", 92.220, 39.393], ["M6", 92.220, 44.793], ["M6", 92.220, 50.193], ["M6", 92.220, 55.593],
  ["M6", 92.220, 60.993], ["M6", 92.220, 66.393], ["M6", 92.220, 71.793], ["M6", 92.220, 77.193], ["M6", 92.220, 82.593],
  ["M6", 92.220, 87.993], ["M6", 104.072, 1.593], ["M6", 104.072, 6.993], ["M6", 104.072, 12.393], ["M6", 104.072, 17.793],
  ["M6", 104.072, 23.193], ["M6", 104.072, 28.593], ["M6", 104.072, 33.993], ["M6", 104.072, 39.393], ["M6", 104.072, 44.793],
  ["M6", 104.072, 50.193], ["M6", 104.072, 55.593], ["M6", 104.072, 60.993], ["M6", 104.072, 66.393], ["M6", 104.072, 71.793],
  ["M6", 104.072, 77.193], ["M6", 104.072, 82.593], ["M6", 104.072, 87.993], ["M6", 115.924, 1.593], ["M6", 115.924, 6.993],
  ["M6", 115.924, 12.393], ["M6", 115.924, 17.793], ["M6", 115.924, 23.193], ["M6", 115.924, 28.593], ["M6", 115.924, 33.993],
  ["M6", 115.924, 39.393], ["M6", 115.924, 44.793], ["M6", 115.924, 50.193], ["M6", 115.924, 55.593], ["M6", 115.924, 60.993],
  ["M6", 115.924, 66.393], ["M6", 115.924, 71.793], ["M6", 115.924, 77.193], ["M6", 115.924, 82.593], ["M6", 115.924, 87.993],
  ["M6", 127.776, 1.593], ["M6", 127.776, 6.993], ["M6", 127.776, 12.393], ["M6", 127.776, 17.793], ["M6", 127.776, 23.193],
  ["M6", 127.776, 28.593], ["M6", 127.776, 33.993], ["M6", 127.776, 39.393], ["M6", 127.776, 44.793], ["M6", 127.776, 50.193],
  ["M6", 127.776, 55.593], ["M6", 127.776, 60.993], ["M6", 127.776, 66.393], ["M6", 127.776, 71.793], ["M6", 127.776, 77.193],
  ["M6", 127.776, 82.593], ["M6", 127.776, 87.993], ["M6", 139.628, 1.593], ["M6", 139.628, 6.993], ["M6", 139.628, 12.393],
  ["M6", 139.628, 17.793], ["M6", 139.628, 23.193], ["M6", 139.628, 28.593], ["M6", 139.628, 33.993], ["M6", 139.628, 39.393],
  ["M6", 139.628, 44.793], ["M6", 139.628, 50.193], ["M6", 139.628, 55.593], ["M6", 139.628, 60.993], ["M6", 139.628, 66.393],
  ["M6", 139.628, 71.793], ["M6", 139.628, 77.193], ["M6", 139.628, 82.593], ["M6", 139.628, 87.993], ["M6", 151.480, 1.593],
  ["M6", 151.480, 6.993], ["M6", 151.480, 12.393], ["M6", 151.480, 17.793], ["M6", 151.480, 23.193], ["M6", 151.480, 28.593],
  ["M6", 151.480, 33.993], ["M6", 151.480, 39.393], ["M6", 151.480, 44.793], ["M6", 151.480, 50.193], ["M6", 151.480, 55.593],
  ["M6", 151.480, 60.993], ["M6", 151.480, 66.393], ["M6", 151.480, 71.793], ["M6", 151.480, 77.193], ["M6", 151.480, 82.593],
  ["M6", 151.480, 87.993], ["M6", 163.332, 1.593], ["M6", 163.332, 6.993], ["M6", 163.332, 12.393], ["M6", 163.332, 17.793],
  ["M6", 163.332, 23.193], ["M6", 163.332, 28.593], ["M6", 163.332, 33.993], ["M6", 163.332, 39.393], ["M6", 163.332, 44.793],
  ["M6", 163.332, 50.193], ["M6", 163.332, 55.593], ["M6", 163.332, 60.993], ["M6", 163.332, 66.393], ["M6", 163.332, 71.793],
  ["M6", 163.332, 77.193], ["M6", 163.332, 82.593], ["M6", 163.332, 87.993],
]
