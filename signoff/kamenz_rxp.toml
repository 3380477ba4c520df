# ============================================================================
# kamenz_rxp.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/kamenz_rxp.limits.toml"
design  = "designs/kamenz_rxp.json"
patience = 6

# Outline fixed at RTL freeze, 999.0 x 199.8 um (specification section 14.1)
[[goal]]
figure = "die_area_um2"
max    = 199600.2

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
# Structure: unread inputs by design
# ----------------------------------------------------------------------------

# The lanes of one link arrive deskewed, so only the valid and flit start of
# lanes 0, 4, 8 and 12 are read (specification section 3)
[[allow]]
what   = "unread_input"
names  = ["phy_rx_flit_start[1]", "phy_rx_flit_start[2]", "phy_rx_flit_start[3]", "phy_rx_flit_start[5]",
          "phy_rx_flit_start[6]", "phy_rx_flit_start[7]", "phy_rx_flit_start[9]", "phy_rx_flit_start[10]",
          "phy_rx_flit_start[11]", "phy_rx_flit_start[13]", "phy_rx_flit_start[14]", "phy_rx_flit_start[15]",
          "phy_rx_valid[1]", "phy_rx_valid[2]", "phy_rx_valid[3]", "phy_rx_valid[5]",
          "phy_rx_valid[6]", "phy_rx_valid[7]", "phy_rx_valid[9]", "phy_rx_valid[10]",
          "phy_rx_valid[11]", "phy_rx_valid[13]", "phy_rx_valid[14]", "phy_rx_valid[15]"]
reason = "the valid and flit start of lanes other than 0, 4, 8 and 12 are never read, since a link's lanes arrive deskewed (specification section 3)"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification sections 11, 12 and 12.3)
# ----------------------------------------------------------------------------

# The link-domain reset is the two-flop synchronized AND of link_rst_n and
# LINK_ENABLE; the fabric-domain reset the synchronized fabric_rst_n
[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_link_reset_sync.stage1"]
reason = "link reset synchronizer, two flops (specification section 12)"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stage1"]
reason = "fabric reset synchronizer, two flops (specification section 12)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_buffer.cfg_link_enable"]
reason = "LINK_ENABLE enters the link reset synchronizer (specification sections 11 and 12)"

# Configuration fields: written only while the link domain is held in reset
[[crossing]]
scheme = "static"
from   = ["u_rx_buffer.cfg_width", "u_rx_buffer.cfg_replay_threshold"]
reason = "WIDTH and REPLAY_THRESHOLD change only while the link domain is held in reset (specification section 12.3), bounded with no hold check (section 11)"

# Scan data: the scan inputs carry data only in the shift mode, and the func
# mode cuts them (constraints/kamenz_rxp.func.sdc)
[[crossing]]
scheme = "other"
from   = ["scan_in"]
reason = "scan data moves only in the shift mode, where scan_en holds the functional paths; the func mode cuts the scan inputs"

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# IR drop is judged at the slow corner, where the specification sets every
# target
[power]
corner = "SS"

# Bump sites on the M9 straps, written by flow/scripts/power_sources.tcl
sources.VDD = [
  ["M9", 12.940, 12.500], ["M9", 12.940, 62.500], ["M9", 12.940, 112.500], ["M9", 12.940, 162.500], ["M9", 62.940, 12.500],
  ["M9", 62.940, 62.500], ["M9", 62.940, 112.500], ["M9", 62.940, 162.500], ["M9", 112.940, 12.500], ["M9", 112.940, 62.500],
  ["M9", 112.940, 112.500], ["M9", 112.940, 162.500], ["M9", 162.940, 12.500], ["M9", 162.940, 62.500],
  ["M9", 162.940, 112.500], ["M9", 162.940, 162.500], ["M9", 212.940, 12.500], ["M9", 212.940, 62.500],
  ["M9", 212.940, 112.500], ["M9", 212.940, 162.500], ["M9", 262.940, 12.500], ["M9", 262.940, 62.500],
  ["M9", 262.940, 112.500], ["M9", 262.940, 162.500], ["M9", 312.940, 12.500], ["M9", 312.940, 62.500],
  ["M9", 312.940, 112.500], ["M9", 312.940, 162.500], ["M9", 362.940, 12.500], ["M9", 362.940, 62.500],
  ["M9", 362.940, 112.500], ["M9", 362.940, 162.500], ["M9", 412.940, 12.500], ["M9", 412.940, 62.500],
  ["M9", 412.940, 112.500], ["M9", 412.940, 162.500], ["M9", 462.940, 12.500], ["M9", 462.940, 62.500],
  ["M9", 462.940, 112.500], ["M9", 462.940, 162.500], ["M9", 512.940, 12.500], ["M9", 512.940, 62.500],
  ["M9", 512.940, 112.500], ["M9", 512.940, 162.500], ["M9", 562.940, 12.500], ["M9", 562.940, 62.500],
  ["M9", 562.940, 112.500], ["M9", 562.940, 162.500], ["M9", 612.940, 12.500], ["M9", 612.940, 62.500],
  ["M9", 612.940, 112.500], ["M9", 612.940, 162.500], ["M9", 662.940, 12.500], ["M9", 662.940, 62.500],
  ["M9", 662.940, 112.500], ["M9", 662.940, 162.500], ["M9", 712.940, 12.500], ["M9", 712.940, 62.500],
  ["M9", 712.940, 112.500], ["M9", 712.940, 162.500], ["M9", 762.940, 12.500], ["M9", 762.940, 62.500],
  ["M9", 762.940, 112.500], ["M9", 762.940, 162.500], ["M9", 812.940, 12.500], ["M9", 812.940, 62.500],
  ["M9", 812.940, 112.500], ["M9", 812.940, 162.500], ["M9", 862.940, 12.500], ["M9", 862.940, 62.500],
  ["M9", 862.940, 112.500], ["M9", 862.940, 162.500], ["M9", 912.940, 12.500], ["M9", 912.940, 62.500],
  ["M9", 912.940, 112.500], ["M9", 912.940, 162.500], ["M9", 962.940, 12.500], ["M9", 962.940, 62.500],
  ["M9", 962.940, 112.500], ["M9", 962.940, 162.500],
]
sources.VSS = [
  ["M9", 10.540, 37.500], ["M9", 10.540, 87.500], ["M9", 10.540, 137.500], ["M9", 10.540, 187.500], ["M9", 60.540, 37.500],
  ["M9", 60.540, 87.500], ["M9", 60.540, 137.500], ["M9", 60.540, 187.500], ["M9", 110.540, 37.500], ["M9", 110.540, 87.500],
  ["M9", 110.540, 137.500], ["M9", 110.540, 187.500], ["M9", 160.540, 37.500], ["M9", 160.540, 87.500],
  ["M9", 160.540, 137.500], ["M9", 160.540, 187.500], ["M9", 210.540, 37.500], ["M9", 210.540, 87.500],
  ["M9", 210.540, 137.500], ["M9", 210.540, 187.500], ["M9", 260.540, 37.500], ["M9", 260.540, 87.500],
  ["M9", 260.540, 137.500], ["M9", 260.540, 187.500], ["M9", 310.540, 37.500], ["M9", 310.540, 87.500],
  ["M9", 310.540, 137.500], ["M9", 310.540, 187.500], ["M9", 360.540, 37.500], ["M9", 360.540, 87.500],
  ["M9", 360.540, 137.500], ["M9", 360.540, 187.500], ["M9", 410.540, 37.500], ["M9", 410.540, 87.500],
  ["M9", 410.540, 137.500], ["M9", 410.540, 187.500], ["M9", 460.540, 37.500], ["M9", 460.540, 87.500],
  ["M9", 460.540, 137.500], ["M9", 460.540, 187.500], ["M9", 510.540, 37.500], ["M9", 510.540, 87.500],
  ["M9", 510.540, 137.500], ["M9", 510.540, 187.500], ["M9", 560.540, 37.500], ["M9", 560.540, 87.500],
  ["M9", 560.540, 137.500], ["M9", 560.540, 187.500], ["M9", 610.540, 37.500], ["M9", 610.540, 87.500],
  ["M9", 610.540, 137.500], ["M9", 610.540, 187.500], ["M9", 660.540, 37.500], ["M9", 660.540, 87.500],
  ["M9", 660.540, 137.500], ["M9", 660.540, 187.500], ["M9", 710.540, 37.500], ["M9", 710.540, 87.500],
  ["M9", 710.540, 137.500], ["M9", 710.540, 187.500], ["M9", 760.540, 37.500], ["M9", 760.540, 87.500],
  ["M9", 760.540, 137.500], ["M9", 760.540, 187.500], ["M9", 810.540, 37.500], ["M9", 810.540, 87.500],
  ["M9", 810.540, 137.500], ["M9", 810.540, 187.500], ["M9", 860.540, 37.500], ["M9", 860.540, 87.500],
  ["M9", 860.540, 137.500], ["M9", 860.540, 187.500], ["M9", 910.540, 37.500], ["M9", 910.540, 87.500],
  ["M9", 910.540, 137.500], ["M9", 910.540, 187.500], ["M9", 960.540, 37.500], ["M9", 960.540, 87.500],
  ["M9", 960.540, 137.500], ["M9", 960.540, 187.500],
]
