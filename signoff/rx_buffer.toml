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
# Structure: constant outputs and unread inputs by design
# ----------------------------------------------------------------------------

# The link of each bank's slot (credit_read_side.sv, bank_link): banks 0 and
# 1 belong to link 0 at every width, banks 2 and 3 to link 0 or 1, so these
# bits of their two-bit link numbers never change
[[allow]]
what   = "constant_output"
names  = ["xbar_slot_link[0]", "xbar_slot_link[1]", "xbar_slot_link[2]",
          "xbar_slot_link[3]", "xbar_slot_link[5]", "xbar_slot_link[7]"]
reason = "banks 0 to 3 belong to links 0 and 1 at every width, so these link-number bits are constant"

# Only word transfers are served (Kamenz-RXP Interface, section 5.1); bit 1
# of HTRANS alone tells a transfer from IDLE and BUSY; no register field
# lies above bit 19 (sections 5.2 to 5.6)
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word transfers only, HTRANS[1] tells a transfer, and no register field above bit 19 (Kamenz-RXP Interface, section 5)"

# The replay window holds 32 flits for link 0, 16 for link 1 and 8 each for
# links 2 and 3, so only the low 5, 4, 3 and 3 bits of a sequence number
# name a slot (specification sections 8 and 9: entry s mod N, N = 32, 16, 8)
[[allow]]
what   = "unread_input"
names  = ["merge_seq[5]", "merge_seq[6]", "merge_seq[7]", "merge_seq[8]", "merge_seq[9]",
          "release_seq[5]", "release_seq[6]", "release_seq[7]", "release_seq[8]", "release_seq[9]",
          "release_seq[14]", "release_seq[15]", "release_seq[16]", "release_seq[17]",
          "release_seq[18]", "release_seq[19]",
          "release_seq[23]", "release_seq[24]", "release_seq[25]", "release_seq[26]",
          "release_seq[27]", "release_seq[28]", "release_seq[29]",
          "release_seq[33]", "release_seq[34]", "release_seq[35]", "release_seq[36]",
          "release_seq[37]", "release_seq[38]", "release_seq[39]"]
reason = "a window entry is the sequence number mod 32, 16 or 8 (specification sections 8 and 9): link 0 reads 5 bits, link 1 four, links 2 and 3 three"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification sections 11 and 12.3)
# ----------------------------------------------------------------------------

# Gray write counts, link to fabric: each bank's count steps by at most one
# per link cycle (section 11). The synchronizer is cleared while the read
# side sees the link in reset (section 12), by the synchronized status
# u_rx_control.link_in_reset beside the fabric reset.
[[crossing]]
scheme   = "synchroniser"
from     = ["g_bank[*].u_credit_write_bank.write_count_gray"]
gated_by = ["u_rx_control.link_in_reset"]
reason   = "Gray write counts, one step per link cycle at most, two flops (specification section 11)"

# Gray read counts and the counter handshake (section 11)
[[crossing]]
scheme = "synchroniser"
from   = ["u_credit_read_side.g_queue[*].u_pointer.read_count_gray",
          "u_rx_control.u_ahb_registers.command_request",
          "u_rx_control.u_ahb_registers.command_read",
          "u_rx_control.u_ahb_registers.command_mask",
          "u_rx_control.u_status_counters.command_acknowledge",
          "u_rx_control.u_status_counters.counter_value"]
reason = "Gray read counts, two flops; counter command by request and acknowledge through two flops, its mask and the counter value held until the other side's acknowledge (specification section 11)"

# Link-reset status to the fabric side and its echo back (sections 11, 12)
[[crossing]]
scheme = "reset"
from   = ["u_rx_control.link_reset_flag", "u_rx_control.reset_echo"]
reason = "link-reset status and its echo, each through two flops (specification section 11)"

# Configuration fields, fabric to link: written only while the link domain
# is held in reset, and crossed through one register stage beside their
# users; the cfg_* outputs leave through fabric-clock registers of their
# own and are static at the engines in the same way (sections 11 and 12.3)
[[crossing]]
scheme = "static"
from   = ["u_rx_control.u_ahb_registers.cfg_width",
          "u_rx_control.u_ahb_registers.cfg_req_rows",
          "u_rx_control.u_ahb_registers.cfg_rwd_rows",
          "cfg_width", "cfg_replay_threshold", "cfg_link_enable"]
reason = "configuration fields change only while the link domain is held in reset (specification section 12.3), bounded at 909 ps with no hold check (section 11)"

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# IR drop is judged at the slow corner, where the specification sets every
# target
[power]
corner = "SS"

# Vias from the top's M7 straps onto u_rx_buffer, written by flow/scripts/power_sources.tcl
sources.VDD = [
  ["M6", 10.684, 1.977], ["M6", 10.684, 7.377], ["M6", 10.684, 12.777], ["M6", 10.684, 18.177], ["M6", 10.684, 23.577],
  ["M6", 10.684, 28.977], ["M6", 10.684, 34.377], ["M6", 10.684, 39.777], ["M6", 10.684, 45.177], ["M6", 10.684, 50.577],
  ["M6", 10.684, 55.977], ["M6", 10.684, 61.377], ["M6", 10.684, 66.777], ["M6", 10.684, 72.177], ["M6", 10.684, 77.577],
  ["M6", 10.684, 82.977], ["M6", 10.684, 88.377], ["M6", 10.684, 93.777], ["M6", 10.684, 99.177], ["M6", 10.684, 104.577],
  ["M6", 10.684, 109.977], ["M6", 10.684, 115.377], ["M6", 10.684, 120.777], ["M6", 10.684, 123.477], ["M6", 10.684, 126.177],
  ["M6", 10.684, 128.877], ["M6", 10.684, 131.577], ["M6", 10.684, 134.277], ["M6", 10.684, 136.977], ["M6", 10.684, 139.677],
  ["M6", 10.684, 142.377], ["M6", 10.684, 145.077], ["M6", 10.684, 147.777], ["M6", 10.684, 150.477], ["M6", 22.536, 1.977],
  ["M6", 22.536, 7.377], ["M6", 22.536, 12.777], ["M6", 22.536, 18.177], ["M6", 22.536, 23.577], ["M6", 22.536, 28.977],
  ["M6", 22.536, 34.377], ["M6", 22.536, 39.777], ["M6", 22.536, 45.177], ["M6", 22.536, 50.577], ["M6", 22.536, 55.977],
  ["M6", 22.536, 61.377], ["M6", 22.536, 66.777], ["M6", 22.536, 72.177], ["M6", 22.536, 77.577], ["M6", 22.536, 82.977],
  ["M6", 22.536, 88.377], ["M6", 22.536, 93.777], ["M6", 22.536, 99.177], ["M6", 22.536, 104.577], ["M6", 22.536, 109.977],
  ["M6", 22.536, 115.377], ["M6", 22.536, 120.777], ["M6", 22.536, 123.477], ["M6", 22.536, 126.177], ["M6", 22.536, 128.877],
  ["M6", 22.536, 131.577], ["M6", 22.536, 134.277], ["M6", 22.536, 136.977], ["M6", 22.536, 139.677], ["M6", 22.536, 142.377],
  ["M6", 22.536, 145.077], ["M6", 22.536, 147.777], ["M6", 22.536, 150.477], ["M6", 34.388, 1.977], ["M6", 34.388, 7.377],
  ["M6", 34.388, 12.777], ["M6", 34.388, 18.177], ["M6", 34.388, 23.577], ["M6", 34.388, 28.977], ["M6", 34.388, 34.377],
  ["M6", 34.388, 39.777], ["M6", 34.388, 45.177], ["M6", 34.388, 50.577], ["M6", 34.388, 55.977], ["M6", 34.388, 61.377],
  ["M6", 34.388, 66.777], ["M6", 34.388, 72.177], ["M6", 34.388, 77.577], ["M6", 34.388, 82.977], ["M6", 34.388, 88.377],
  ["M6", 34.388, 93.777], ["M6", 34.388, 99.177], ["M6", 34.388, 104.577], ["M6", 34.388, 109.977], ["M6", 34.388, 115.377],
  ["M6", 34.388, 120.777], ["M6", 34.388, 123.477], ["M6", 34.388, 126.177], ["M6", 34.388, 128.877], ["M6", 34.388, 131.577],
  ["M6", 34.388, 134.277], ["M6", 34.388, 136.977], ["M6", 34.388, 139.677], ["M6", 34.388, 142.377], ["M6", 34.388, 145.077],
  ["M6", 34.388, 147.777], ["M6", 34.388, 150.477], ["M6", 46.240, 1.977], ["M6", 46.240, 7.377], ["M6", 46.240, 12.777],
  ["M6", 46.240, 18.177], ["M6", 46.240, 23.577], ["M6", 46.240, 28.977], ["M6", 46.240, 34.377], ["M6", 46.240, 39.777],
  ["M6", 46.240, 45.177], ["M6", 46.240, 50.577], ["M6", 46.240, 55.977], ["M6", 46.240, 61.377], ["M6", 46.240, 66.777],
  ["M6", 46.240, 72.177], ["M6", 46.240, 77.577], ["M6", 46.240, 82.977], ["M6", 46.240, 88.377], ["M6", 46.240, 93.777],
  ["M6", 46.240, 99.177], ["M6", 46.240, 104.577], ["M6", 46.240, 109.977], ["M6", 46.240, 115.377], ["M6", 46.240, 120.777],
  ["M6", 46.240, 123.477], ["M6", 46.240, 126.177], ["M6", 46.240, 128.877], ["M6", 46.240, 131.577], ["M6", 46.240, 134.277],
  ["M6", 46.240, 136.977], ["M6", 46.240, 139.677], ["M6", 46.240, 142.377], ["M6", 46.240, 145.077], ["M6", 46.240, 147.777],
  ["M6", 46.240, 150.477], ["M6", 58.092, 1.977], ["M6", 58.092, 7.377], ["M6", 58.092, 12.777], ["M6", 58.092, 18.177],
  ["M6", 58.092, 23.577], ["M6", 58.092, 28.977], ["M6", 58.092, 34.377], ["M6", 58.092, 39.777], ["M6", 58.092, 45.177],
  ["M6", 58.092, 50.577], ["M6", 58.092, 55.977], ["M6", 58.092, 61.377], ["M6", 58.092, 66.777], ["M6", 58.092, 72.177],
  ["M6", 58.092, 77.577], ["M6", 58.092, 82.977], ["M6", 58.092, 88.377], ["M6", 58.092, 93.777], ["M6", 58.092, 99.177],
  ["M6", 58.092, 104.577], ["M6", 58.092, 109.977], ["M6", 58.092, 115.377], ["M6", 58.092, 120.777], ["M6", 58.092, 123.477],
  ["M6", 58.092, 126.177], ["M6", 58.092, 128.877], ["M6", 58.092, 131.577], ["M6", 58.092, 134.277], ["M6", 58.092, 136.977],
  ["M6", 58.092, 139.677], ["M6", 58.092, 142.377], ["M6", 58.092, 145.077], ["M6", 58.092, 147.777], ["M6", 58.092, 150.477],
  ["M6", 69.944, 1.977], ["M6", 69.944, 7.377], ["M6", 69.944, 12.777], ["M6", 69.944, 18.177], ["M6", 69.944, 23.577],
  ["M6", 69.944, 28.977], ["M6", 69.944, 34.377], ["M6", 69.944, 39.777], ["M6", 69.944, 45.177], ["M6", 69.944, 50.577],
  ["M6", 69.944, 55.977], ["M6", 69.944, 61.377], ["M6", 69.944, 66.777], ["M6", 69.944, 72.177], ["M6", 69.944, 77.577],
  ["M6", 69.944, 82.977], ["M6", 69.944, 88.377], ["M6", 69.944, 93.777], ["M6", 69.944, 99.177], ["M6", 69.944, 104.577],
  ["M6", 69.944, 109.977], ["M6", 69.944, 115.377], ["M6", 69.944, 120.777], ["M6", 69.944, 123.477], ["M6", 69.944, 126.177],
  ["M6", 69.944, 128.877], ["M6", 69.944, 131.577], ["M6", 69.944, 134.277], ["M6", 69.944, 136.977], ["M6", 69.944, 139.677],
  ["M6", 69.944, 142.377], ["M6", 69.944, 145.077], ["M6", 69.944, 147.777], ["M6", 69.944, 150.477], ["M6", 81.796, 1.977],
  ["M6", 81.796, 7.377], ["M6", 81.796, 12.777], ["M6", 81.796, 18.177], ["M6", 81.796, 23.577], ["M6", 81.796, 28.977],
  ["M6", 81.796, 34.377], ["M6", 81.796, 39.777], ["M6", 81.796, 45.177], ["M6", 81.796, 50.577], ["M6", 81.796, 55.977],
  ["M6", 81.796, 61.377], ["M6", 81.796, 66.777], ["M6", 81.796, 72.177], ["M6", 81.796, 77.577], ["M6", 81.796, 82.977],
  ["M6", 81.796, 88.377], ["M6", 81.796, 93.777], ["M6", 81.796, 99.177], ["M6", 81.796, 104.577], ["M6", 81.796, 109.977],
  ["M6", 81.796, 115.377], ["M6", 81.796, 120.777], ["M6", 81.796, 123.477], ["M6", 81.796, 126.177], ["M6", 81.796, 128.877],
  ["M6", 81.796, 131.577], ["M6", 81.796, 134.277], ["M6", 81.796, 136.977], ["M6", 81.796, 139.677], ["M6", 81.796, 142.377],
  ["M6", 81.796, 145.077], ["M6", 81.796, 147.777], ["M6", 81.796, 150.477], ["M6", 93.648, 1.977], ["M6", 93.648, 7.377],
  ["M6", 93.648, 12.777], ["M6", 93.648, 18.177], ["M6", 93.648, 23.577], ["M6", 93.648, 28.977], ["M6", 93.648, 34.377],
  ["M6", 93.648, 39.777], ["M6", 93.648, 45.177], ["M6", 93.648, 50.577], ["M6", 93.648, 55.977], ["M6", 93.648, 61.377],
  ["M6", 93.648, 66.777], ["M6", 93.648, 72.177], ["M6", 93.648, 77.577], ["M6", 93.648, 82.977], ["M6", 93.648, 88.377],
  ["M6", 93.648, 93.777], ["M6", 93.648, 99.177], ["M6", 93.648, 104.577], ["M6", 93.648, 109.977], ["M6", 93.648, 115.377],
  ["M6", 93.648, 120.777], ["M6", 93.648, 123.477], ["M6", 93.648, 126.177], ["M6", 93.648, 128.877], ["M6", 93.648, 131.577],
  ["M6", 93.648, 134.277], ["M6", 93.648, 136.977], ["M6", 93.648, 139.677], ["M6", 93.648, 142.377], ["M6", 93.648, 145.077],
  ["M6", 93.648, 147.777], ["M6", 93.648, 150.477], ["M6", 105.500, 1.977], ["M6", 105.500, 7.377], ["M6", 105.500, 12.777],
  ["M6", 105.500, 18.177], ["M6", 105.500, 23.577], ["M6", 105.500, 28.977], ["M6", 105.500, 34.377], ["M6", 105.500, 39.777],
  ["M6", 105.500, 45.177], ["M6", 105.500, 50.577], ["M6", 105.500, 55.977], ["M6", 105.500, 61.377], ["M6", 105.500, 66.777],
  ["M6", 105.500, 72.177], ["M6", 105.500, 77.577], ["M6", 105.500, 82.977], ["M6", 105.500, 88.377], ["M6", 105.500, 93.777],
  ["M6", 105.500, 99.177], ["M6", 105.500, 104.577], ["M6", 105.500, 109.977], ["M6", 105.500, 115.377],
  ["M6", 105.500, 120.777], ["M6", 105.500, 123.477], ["M6", 105.500, 126.177], ["M6", 105.500, 128.877],
  ["M6", 105.500, 131.577], ["M6", 105.500, 134.277], ["M6", 105.500, 136.977], ["M6", 105.500, 139.677],
  ["M6", 105.500, 142.377], ["M6", 105.500, 145.077], ["M6", 105.500, 147.777], ["M6", 105.500, 150.477],
  ["M6", 117.352, 1.977], ["M6", 117.352, 7.377], ["M6", 117.352, 12.777], ["M6", 117.352, 18.177], ["M6", 117.352, 23.577],
  ["M6", 117.352, 28.977], ["M6", 117.352, 34.377], ["M6", 117.352, 39.777], ["M6", 117.352, 45.177], ["M6", 117.352, 50.577],
  ["M6", 117.352, 55.977], ["M6", 117.352, 61.377], ["M6", 117.352, 66.777], ["M6", 117.352, 72.177], ["M6", 117.352, 77.577],
  ["M6", 117.352, 82.977], ["M6", 117.352, 88.377], ["M6", 117.352, 93.777], ["M6", 117.352, 99.177], ["M6", 117.352, 104.577],
  ["M6", 117.352, 109.977], ["M6", 117.352, 115.377], ["M6", 117.352, 120.777], ["M6", 117.352, 123.477],
  ["M6", 117.352, 126.177], ["M6", 117.352, 128.877], ["M6", 117.352, 131.577], ["M6", 117.352, 134.277],
  ["M6", 117.352, 136.977], ["M6", 117.352, 139.677], ["M6", 117.352, 142.377], ["M6", 117.352, 145.077],
  ["M6", 117.352, 147.777], ["M6", 117.352, 150.477], ["M6", 129.204, 1.977], ["M6", 129.204, 7.377], ["M6", 129.204, 12.777],
  ["M6", 129.204, 18.177], ["M6", 129.204, 23.577], ["M6", 129.204, 28.977], ["M6", 129.204, 34.377], ["M6", 129.204, 39.777],
  ["M6", 129.204, 45.177], ["M6", 129.204, 50.577], ["M6", 129.204, 55.977], ["M6", 129.204, 61.377], ["M6", 129.204, 66.777],
  ["M6", 129.204, 72.177], ["M6", 129.204, 77.577], ["M6", 129.204, 82.977], ["M6", 129.204, 88.377], ["M6", 129.204, 93.777],
  ["M6", 129.204, 99.177], ["M6", 129.204, 104.577], ["M6", 129.204, 109.977], ["M6", 129.204, 115.377],
  ["M6", 129.204, 120.777], ["M6", 129.204, 123.477], ["M6", 129.204, 126.177], ["M6", 129.204, 128.877],
  ["M6", 129.204, 131.577], ["M6", 129.204, 134.277], ["M6", 129.204, 136.977], ["M6", 129.204, 139.677],
  ["M6", 129.204, 142.377], ["M6", 129.204, 145.077], ["M6", 129.204, 147.777], ["M6", 129.204, 150.477],
  ["M6", 141.056, 1.977], ["M6", 141.056, 7.377], ["M6", 141.056, 12.777], ["M6", 141.056, 18.177], ["M6", 141.056, 23.577],
  ["M6", 141.056, 28.977], ["M6", 141.056, 34.377], ["M6", 141.056, 39.777], ["M6", 141.056, 45.177], ["M6", 141.056, 50.577],
  ["M6", 141.056, 55.977], ["M6", 141.056, 61.377], ["M6", 141.056, 66.777], ["M6", 141.056, 72.177], ["M6", 141.056, 77.577],
  ["M6", 141.056, 82.977], ["M6", 141.056, 88.377], ["M6", 141.056, 93.777], ["M6", 141.056, 99.177], ["M6", 141.056, 104.577],
  ["M6", 141.056, 109.977], ["M6", 141.056, 115.377], ["M6", 141.056, 120.777], ["M6", 141.056, 123.477],
  ["M6", 141.056, 126.177], ["M6", 141.056, 128.877], ["M6", 141.056, 131.577], ["M6", 141.056, 134.277],
  ["M6", 141.056, 136.977], ["M6", 141.056, 139.677], ["M6", 141.056, 142.377], ["M6", 141.056, 145.077],
  ["M6", 141.056, 147.777], ["M6", 141.056, 150.477], ["M6", 152.908, 1.977], ["M6", 152.908, 7.377], ["M6", 152.908, 12.777],
  ["M6", 152.908, 18.177], ["M6", 152.908, 23.577], ["M6", 152.908, 28.977], ["M6", 152.908, 34.377], ["M6", 152.908, 39.777],
  ["M6", 152.908, 45.177], ["M6", 152.908, 50.577], ["M6", 152.908, 55.977], ["M6", 152.908, 61.377], ["M6", 152.908, 66.777],
  ["M6", 152.908, 72.177], ["M6", 152.908, 77.577], ["M6", 152.908, 82.977], ["M6", 152.908, 88.377], ["M6", 152.908, 93.777],
  ["M6", 152.908, 99.177], ["M6", 152.908, 104.577], ["M6", 152.908, 109.977], ["M6", 152.908, 115.377],
  ["M6", 152.908, 120.777], ["M6", 152.908, 123.477], ["M6", 152.908, 126.177], ["M6", 152.908, 128.877],
  ["M6", 152.908, 131.577], ["M6", 152.908, 134.277], ["M6", 152.908, 136.977], ["M6", 152.908, 139.677],
  ["M6", 152.908, 142.377], ["M6", 152.908, 145.077], ["M6", 152.908, 147.777], ["M6", 152.908, 150.477],
  ["M6", 164.760, 1.977], ["M6", 164.760, 7.377], ["M6", 164.760, 12.777], ["M6", 164.760, 18.177], ["M6", 164.760, 23.577],
  ["M6", 164.760, 28.977], ["M6", 164.760, 34.377], ["M6", 164.760, 39.777], ["M6", 164.760, 45.177], ["M6", 164.760, 50.577],
  ["M6", 164.760, 55.977], ["M6", 164.760, 61.377], ["M6", 164.760, 66.777], ["M6", 164.760, 72.177], ["M6", 164.760, 77.577],
  ["M6", 164.760, 82.977], ["M6", 164.760, 88.377], ["M6", 164.760, 93.777], ["M6", 164.760, 99.177], ["M6", 164.760, 104.577],
  ["M6", 164.760, 109.977], ["M6", 164.760, 115.377], ["M6", 164.760, 120.777], ["M6", 164.760, 123.477],
  ["M6", 164.760, 126.177], ["M6", 164.760, 128.877], ["M6", 164.760, 131.577], ["M6", 164.760, 134.277],
  ["M6", 164.760, 136.977], ["M6", 164.760, 139.677], ["M6", 164.760, 142.377], ["M6", 164.760, 145.077],
  ["M6", 164.760, 147.777], ["M6", 164.760, 150.477], ["M6", 176.612, 1.977], ["M6", 176.612, 7.377], ["M6", 176.612, 12.777],
  ["M6", 176.612, 18.177], ["M6", 176.612, 23.577], ["M6", 176.612, 28.977], ["M6", 176.612, 34.377], ["M6", 176.612, 39.777],
  ["M6", 176.612, 45.177], ["M6", 176.612, 50.577], ["M6", 176.612, 55.977], ["M6", 176.612, 61.377], ["M6", 176.612, 66.777],
  ["M6", 176.612, 72.177], ["M6", 176.612, 77.577], ["M6", 176.612, 82.977], ["M6", 176.612, 88.377], ["M6", 176.612, 93.777],
  ["M6", 176.612, 99.177], ["M6", 176.612, 104.577], ["M6", 176.612, 109.977], ["M6", 176.612, 115.377],
  ["M6", 176.612, 120.777], ["M6", 176.612, 123.477], ["M6", 176.612, 126.177], ["M6", 176.612, 128.877],
  ["M6", 176.612, 131.577], ["M6", 176.612, 134.277], ["M6", 176.612, 136.977], ["M6", 176.612, 139.677],
  ["M6", 176.612, 142.377], ["M6", 176.612, 145.077], ["M6", 176.612, 147.777], ["M6", 176.612, 150.477],
  ["M6", 188.464, 1.977], ["M6", 188.464, 7.377], ["M6", 188.464, 12.777], ["M6", 188.464, 18.177], ["M6", 188.464, 23.577],
  ["M6", 188.464, 28.977], ["M6", 188.464, 34.377], ["M6", 188.464, 39.777], ["M6", 188.464, 45.177], ["M6", 188.464, 50.577],
  ["M6", 188.464, 55.977], ["M6", 188.464, 61.377], ["M6", 188.464, 66.777], ["M6", 188.464, 72.177], ["M6", 188.464, 77.577],
  ["M6", 188.464, 82.977], ["M6", 188.464, 88.377], ["M6", 188.464, 93.777], ["M6", 188.464, 99.177], ["M6", 188.464, 104.577],
  ["M6", 188.464, 109.977], ["M6", 188.464, 115.377], ["M6", 188.464, 120.777], ["M6", 188.464, 123.477],
  ["M6", 188.464, 126.177], ["M6", 188.464, 128.877], ["M6", 188.464, 131.577], ["M6", 188.464, 134.277],
  ["M6", 188.464, 136.977], ["M6", 188.464, 139.677], ["M6", 188.464, 142.377], ["M6", 188.464, 145.077],
  ["M6", 188.464, 147.777], ["M6", 188.464, 150.477], ["M6", 200.316, 1.977], ["M6", 200.316, 7.377], ["M6", 200.316, 12.777],
  ["M6", 200.316, 18.177], ["M6", 200.316, 23.577], ["M6", 200.316, 28.977], ["M6", 200.316, 34.377], ["M6", 200.316, 39.777],
  ["M6", 200.316, 45.177], ["M6", 200.316, 50.577], ["M6", 200.316, 55.977], ["M6", 200.316, 61.377], ["M6", 200.316, 66.777],
  ["M6", 200.316, 72.177], ["M6", 200.316, 77.577], ["M6", 200.316, 82.977], ["M6", 200.316, 88.377], ["M6", 200.316, 93.777],
  ["M6", 200.316, 99.177], ["M6", 200.316, 104.577], ["M6", 200.316, 109.977], ["M6", 200.316, 115.377],
  ["M6", 200.316, 120.777], ["M6", 200.316, 123.477], ["M6", 200.316, 126.177], ["M6", 200.316, 128.877],
  ["M6", 200.316, 131.577], ["M6", 200.316, 134.277], ["M6", 200.316, 136.977], ["M6", 200.316, 139.677],
  ["M6", 200.316, 142.377], ["M6", 200.316, 145.077], ["M6", 200.316, 147.777], ["M6", 200.316, 150.477],
  ["M6", 212.168, 1.977], ["M6", 212.168, 7.377], ["M6", 212.168, 12.777], ["M6", 212.168, 18.177], ["M6", 212.168, 23.577],
  ["M6", 212.168, 28.977], ["M6", 212.168, 34.377], ["M6", 212.168, 39.777], ["M6", 212.168, 45.177], ["M6", 212.168, 50.577],
  ["M6", 212.168, 55.977], ["M6", 212.168, 61.377], ["M6", 212.168, 66.777], ["M6", 212.168, 72.177], ["M6", 212.168, 77.577],
  ["M6", 212.168, 82.977], ["M6", 212.168, 88.377], ["M6", 212.168, 93.777], ["M6", 212.168, 99.177], ["M6", 212.168, 104.577],
  ["M6", 212.168, 109.977], ["M6", 212.168, 115.377], ["M6", 212.168, 120.777], ["M6", 212.168, 123.477],
  ["M6", 212.168, 126.177], ["M6", 212.168, 128.877], ["M6", 212.168, 131.577], ["M6", 212.168, 134.277],
  ["M6", 212.168, 136.977], ["M6", 212.168, 139.677], ["M6", 212.168, 142.377], ["M6", 212.168, 145.077],
  ["M6", 212.168, 147.777], ["M6", 212.168, 150.477], ["M6", 224.020, 1.977], ["M6", 224.020, 7.377], ["M6", 224.020, 12.777],
  ["M6", 224.020, 18.177], ["M6", 224.020, 23.577], ["M6", 224.020, 28.977], ["M6", 224.020, 34.377], ["M6", 224.020, 39.777],
  ["M6", 224.020, 45.177], ["M6", 224.020, 50.577], ["M6", 224.020, 55.977], ["M6", 224.020, 61.377], ["M6", 224.020, 66.777],
  ["M6", 224.020, 72.177], ["M6", 224.020, 77.577], ["M6", 224.020, 82.977], ["M6", 224.020, 88.377], ["M6", 224.020, 93.777],
  ["M6", 224.020, 99.177], ["M6", 224.020, 104.577], ["M6", 224.020, 109.977], ["M6", 224.020, 115.377],
  ["M6", 224.020, 120.777], ["M6", 224.020, 123.477], ["M6", 224.020, 126.177], ["M6", 224.020, 128.877],
  ["M6", 224.020, 131.577], ["M6", 224.020, 134.277], ["M6", 224.020, 136.977], ["M6", 224.020, 139.677],
  ["M6", 224.020, 142.377], ["M6", 224.020, 145.077], ["M6", 224.020, 147.777], ["M6", 224.020, 150.477],
  ["M6", 235.872, 1.977], ["M6", 235.872, 7.377], ["M6", 235.872, 12.777], ["M6", 235.872, 18.177], ["M6", 235.872, 23.577],
  ["M6", 235.872, 28.977], ["M6", 235.872, 34.377], ["M6", 235.872, 39.777], ["M6", 235.872, 45.177], ["M6", 235.872, 50.577],
  ["M6", 235.872, 55.977], ["M6", 235.872, 61.377], ["M6", 235.872, 66.777], ["M6", 235.872, 72.177], ["M6", 235.872, 77.577],
  ["M6", 235.872, 82.977], ["M6", 235.872, 88.377], ["M6", 235.872, 93.777], ["M6", 235.872, 99.177], ["M6", 235.872, 104.577],
  ["M6", 235.872, 109.977], ["M6", 235.872, 115.377], ["M6", 235.872, 120.777], ["M6", 235.872, 123.477],
  ["M6", 235.872, 126.177], ["M6", 235.872, 128.877], ["M6", 235.872, 131.577], ["M6", 235.872, 134.277],
  ["M6", 235.872, 136.977], ["M6", 235.872, 139.677], ["M6", 235.872, 142.377], ["M6", 235.872, 145.077],
  ["M6", 235.872, 147.777], ["M6", 235.872, 150.477],
]
sources.VSS = [
  ["M6", 9.916, 1.593], ["M6", 9.916, 6.993], ["M6", 9.916, 12.393], ["M6", 9.916, 17.793], ["M6", 9.916, 23.193],
  ["M6", 9.916, 28.593], ["M6", 9.916, 33.993], ["M6", 9.916, 39.393], ["M6", 9.916, 44.793], ["M6", 9.916, 50.193],
  ["M6", 9.916, 55.593], ["M6", 9.916, 60.993], ["M6", 9.916, 66.393], ["M6", 9.916, 71.793], ["M6", 9.916, 77.193],
  ["M6", 9.916, 82.593], ["M6", 9.916, 87.993], ["M6", 9.916, 93.393], ["M6", 9.916, 98.793], ["M6", 9.916, 104.193],
  ["M6", 9.916, 109.593], ["M6", 9.916, 114.993], ["M6", 9.916, 120.393], ["M6", 9.916, 123.093], ["M6", 9.916, 125.793],
  ["M6", 9.916, 128.493], ["M6", 9.916, 131.193], ["M6", 9.916, 133.893], ["M6", 9.916, 136.593], ["M6", 9.916, 139.293],
  ["M6", 9.916, 141.993], ["M6", 9.916, 144.693], ["M6", 9.916, 147.393], ["M6", 9.916, 150.093], ["M6", 21.768, 1.593],
  ["M6", 21.768, 6.993], ["M6", 21.768, 12.393], ["M6", 21.768, 17.793], ["M6", 21.768, 23.193], ["M6", 21.768, 28.593],
  ["M6", 21.768, 33.993], ["M6", 21.768, 39.393], ["M6", 21.768, 44.793], ["M6", 21.768, 50.193], ["M6", 21.768, 55.593],
  ["M6", 21.768, 60.993], ["M6", 21.768, 66.393], ["M6", 21.768, 71.793], ["M6", 21.768, 77.193], ["M6", 21.768, 82.593],
  ["M6", 21.768, 87.993], ["M6", 21.768, 93.393], ["M6", 21.768, 98.793], ["M6", 21.768, 104.193], ["M6", 21.768, 109.593],
  ["M6", 21.768, 114.993], ["M6", 21.768, 120.393], ["M6", 21.768, 123.093], ["M6", 21.768, 125.793], ["M6", 21.768, 128.493],
  ["M6", 21.768, 131.193], ["M6", 21.768, 133.893], ["M6", 21.768, 136.593], ["M6", 21.768, 139.293], ["M6", 21.768, 141.993],
  ["M6", 21.768, 144.693], ["M6", 21.768, 147.393], ["M6", 21.768, 150.093], ["M6", 33.620, 1.593], ["M6", 33.620, 6.993],
  ["M6", 33.620, 12.393], ["M6", 33.620, 17.793], ["M6", 33.620, 23.193], ["M6", 33.620, 28.593], ["M6", 33.620, 33.993],
  ["M6", 33.620, 39.393], ["M6", 33.620, 44.793], ["M6", 33.620, 50.193], ["M6", 33.620, 55.593], ["M6", 33.620, 60.993],
  ["M6", 33.620, 66.393], ["M6", 33.620, 71.793], ["M6", 33.620, 77.193], ["M6", 33.620, 82.593], ["M6", 33.620, 87.993],
  ["M6", 33.620, 93.393], ["M6", 33.620, 98.793], ["M6", 33.620, 104.193], ["M6", 33.620, 109.593], ["M6", 33.620, 114.993],
  ["M6", 33.620, 120.393], ["M6", 33.620, 123.093], ["M6", 33.620, 125.793], ["M6", 33.620, 128.493], ["M6", 33.620, 131.193],
  ["M6", 33.620, 133.893], ["M6", 33.620, 136.593], ["M6", 33.620, 139.293], ["M6", 33.620, 141.993], ["M6", 33.620, 144.693],
  ["M6", 33.620, 147.393], ["M6", 33.620, 150.093], ["M6", 45.472, 1.593], ["M6", 45.472, 6.993], ["M6", 45.472, 12.393],
  ["M6", 45.472, 17.793], ["M6", 45.472, 23.193], ["M6", 45.472, 28.593], ["M6", 45.472, 33.993], ["M6", 45.472, 39.393],
  ["M6", 45.472, 44.793], ["M6", 45.472, 50.193], ["M6", 45.472, 55.593], ["M6", 45.472, 60.993], ["M6", 45.472, 66.393],
  ["M6", 45.472, 71.793], ["M6", 45.472, 77.193], ["M6", 45.472, 82.593], ["M6", 45.472, 87.993], ["M6", 45.472, 93.393],
  ["M6", 45.472, 98.793], ["M6", 45.472, 104.193], ["M6", 45.472, 109.593], ["M6", 45.472, 114.993], ["M6", 45.472, 120.393],
  ["M6", 45.472, 123.093], ["M6", 45.472, 125.793], ["M6", 45.472, 128.493], ["M6", 45.472, 131.193], ["M6", 45.472, 133.893],
  ["M6", 45.472, 136.593], ["M6", 45.472, 139.293], ["M6", 45.472, 141.993], ["M6", 45.472, 144.693], ["M6", 45.472, 147.393],
  ["M6", 45.472, 150.093], ["M6", 57.324, 1.593], ["M6", 57.324, 6.993], ["M6", 57.324, 12.393], ["M6", 57.324, 17.793],
  ["M6", 57.324, 23.193], ["M6", 57.324, 28.593], ["M6", 57.324, 33.993], ["M6", 57.324, 39.393], ["M6", 57.324, 44.793],
  ["M6", 57.324, 50.193], ["M6", 57.324, 55.593], ["M6", 57.324, 60.993], ["M6", 57.324, 66.393], ["M6", 57.324, 71.793],
  ["M6", 57.324, 77.193], ["M6", 57.324, 82.593], ["M6", 57.324, 87.993], ["M6", 57.324, 93.393], ["M6", 57.324, 98.793],
  ["M6", 57.324, 104.193], ["M6", 57.324, 109.593], ["M6", 57.324, 114.993], ["M6", 57.324, 120.393], ["M6", 57.324, 123.093],
  ["M6", 57.324, 125.793], ["M6", 57.324, 128.493], ["M6", 57.324, 131.193], ["M6", 57.324, 133.893], ["M6", 57.324, 136.593],
  ["M6", 57.324, 139.293], ["M6", 57.324, 141.993], ["M6", 57.324, 144.693], ["M6", 57.324, 147.393], ["M6", 57.324, 150.093],
  ["M6", 69.176, 1.593], ["M6", 69.176, 6.993], ["M6", 69.176, 12.393], ["M6", 69.176, 17.793], ["M6", 69.176, 23.193],
  ["M6", 69.176, 28.593], ["M6", 69.176, 33.993], ["M6", 69.176, 39.393], ["M6", 69.176, 44.793], ["M6", 69.176, 50.193],
  ["M6", 69.176, 55.593], ["M6", 69.176, 60.993], ["M6", 69.176, 66.393], ["M6", 69.176, 71.793], ["M6", 69.176, 77.193],
  ["M6", 69.176, 82.593], ["M6", 69.176, 87.993], ["M6", 69.176, 93.393], ["M6", 69.176, 98.793], ["M6", 69.176, 104.193],
  ["M6", 69.176, 109.593], ["M6", 69.176, 114.993], ["M6", 69.176, 120.393], ["M6", 69.176, 123.093], ["M6", 69.176, 125.793],
  ["M6", 69.176, 128.493], ["M6", 69.176, 131.193], ["M6", 69.176, 133.893], ["M6", 69.176, 136.593], ["M6", 69.176, 139.293],
  ["M6", 69.176, 141.993], ["M6", 69.176, 144.693], ["M6", 69.176, 147.393], ["M6", 69.176, 150.093], ["M6", 81.028, 1.593],
  ["M6", 81.028, 6.993], ["M6", 81.028, 12.393], ["M6", 81.028, 17.793], ["M6", 81.028, 23.193], ["M6", 81.028, 28.593],
  ["M6", 81.028, 33.993], ["M6", 81.028, 39.393], ["M6", 81.028, 44.793], ["M6", 81.028, 50.193], ["M6", 81.028, 55.593],
  ["M6", 81.028, 60.993], ["M6", 81.028, 66.393], ["M6", 81.028, 71.793], ["M6", 81.028, 77.193], ["M6", 81.028, 82.593],
  ["M6", 81.028, 87.993], ["M6", 81.028, 93.393], ["M6", 81.028, 98.793], ["M6", 81.028, 104.193], ["M6", 81.028, 109.593],
  ["M6", 81.028, 114.993], ["M6", 81.028, 120.393], ["M6", 81.028, 123.093], ["M6", 81.028, 125.793], ["M6", 81.028, 128.493],
  ["M6", 81.028, 131.193], ["M6", 81.028, 133.893], ["M6", 81.028, 136.593], ["M6", 81.028, 139.293], ["M6", 81.028, 141.993],
  ["M6", 81.028, 144.693], ["M6", 81.028, 147.393], ["M6", 81.028, 150.093], ["M6", 92.880, 1.593], ["M6", 92.880, 6.993],
  ["M6", 92.880, 12.393], ["M6", 92.880, 17.793], ["M6", 92.880, 23.193], ["M6", 92.880, 28.593], ["M6", 92.880, 33.993],
  ["M6", 92.880, 39.393], ["M6", 92.880, 44.793], ["M6", 92.880, 50.193], ["M6", 92.880, 55.593], ["M6", 92.880, 60.993],
  ["M6", 92.880, 66.393], ["M6", 92.880, 71.793], ["M6", 92.880, 77.193], ["M6", 92.880, 82.593], ["M6", 92.880, 87.993],
  ["M6", 92.880, 93.393], ["M6", 92.880, 98.793], ["M6", 92.880, 104.193], ["M6", 92.880, 109.593], ["M6", 92.880, 114.993],
  ["M6", 92.880, 120.393], ["M6", 92.880, 123.093], ["M6", 92.880, 125.793], ["M6", 92.880, 128.493], ["M6", 92.880, 131.193],
  ["M6", 92.880, 133.893], ["M6", 92.880, 136.593], ["M6", 92.880, 139.293], ["M6", 92.880, 141.993], ["M6", 92.880, 144.693],
  ["M6", 92.880, 147.393], ["M6", 92.880, 150.093], ["M6", 104.732, 1.593], ["M6", 104.732, 6.993], ["M6", 104.732, 12.393],
  ["M6", 104.732, 17.793], ["M6", 104.732, 23.193], ["M6", 104.732, 28.593], ["M6", 104.732, 33.993], ["M6", 104.732, 39.393],
  ["M6", 104.732, 44.793], ["M6", 104.732, 50.193], ["M6", 104.732, 55.593], ["M6", 104.732, 60.993], ["M6", 104.732, 66.393],
  ["M6", 104.732, 71.793], ["M6", 104.732, 77.193], ["M6", 104.732, 82.593], ["M6", 104.732, 87.993], ["M6", 104.732, 93.393],
  ["M6", 104.732, 98.793], ["M6", 104.732, 104.193], ["M6", 104.732, 109.593], ["M6", 104.732, 114.993],
  ["M6", 104.732, 120.393], ["M6", 104.732, 123.093], ["M6", 104.732, 125.793], ["M6", 104.732, 128.493],
  ["M6", 104.732, 131.193], ["M6", 104.732, 133.893], ["M6", 104.732, 136.593], ["M6", 104.732, 139.293],
  ["M6", 104.732, 141.993], ["M6", 104.732, 144.693], ["M6", 104.732, 147.393], ["M6", 104.732, 150.093],
  ["M6", 116.584, 1.593], ["M6", 116.584, 6.993], ["M6", 116.584, 12.393], ["M6", 116.584, 17.793], ["M6", 116.584, 23.193],
  ["M6", 116.584, 28.593], ["M6", 116.584, 33.993], ["M6", 116.584, 39.393], ["M6", 116.584, 44.793], ["M6", 116.584, 50.193],
  ["M6", 116.584, 55.593], ["M6", 116.584, 60.993], ["M6", 116.584, 66.393], ["M6", 116.584, 71.793], ["M6", 116.584, 77.193],
  ["M6", 116.584, 82.593], ["M6", 116.584, 87.993], ["M6", 116.584, 93.393], ["M6", 116.584, 98.793], ["M6", 116.584, 104.193],
  ["M6", 116.584, 109.593], ["M6", 116.584, 114.993], ["M6", 116.584, 120.393], ["M6", 116.584, 123.093],
  ["M6", 116.584, 125.793], ["M6", 116.584, 128.493], ["M6", 116.584, 131.193], ["M6", 116.584, 133.893],
  ["M6", 116.584, 136.593], ["M6", 116.584, 139.293], ["M6", 116.584, 141.993], ["M6", 116.584, 144.693],
  ["M6", 116.584, 147.393], ["M6", 116.584, 150.093], ["M6", 128.436, 1.593], ["M6", 128.436, 6.993], ["M6", 128.436, 12.393],
  ["M6", 128.436, 17.793], ["M6", 128.436, 23.193], ["M6", 128.436, 28.593], ["M6", 128.436, 33.993], ["M6", 128.436, 39.393],
  ["M6", 128.436, 44.793], ["M6", 128.436, 50.193], ["M6", 128.436, 55.593], ["M6", 128.436, 60.993], ["M6", 128.436, 66.393],
  ["M6", 128.436, 71.793], ["M6", 128.436, 77.193], ["M6", 128.436, 82.593], ["M6", 128.436, 87.993], ["M6", 128.436, 93.393],
  ["M6", 128.436, 98.793], ["M6", 128.436, 104.193], ["M6", 128.436, 109.593], ["M6", 128.436, 114.993],
  ["M6", 128.436, 120.393], ["M6", 128.436, 123.093], ["M6", 128.436, 125.793], ["M6", 128.436, 128.493],
  ["M6", 128.436, 131.193], ["M6", 128.436, 133.893], ["M6", 128.436, 136.593], ["M6", 128.436, 139.293],
  ["M6", 128.436, 141.993], ["M6", 128.436, 144.693], ["M6", 128.436, 147.393], ["M6", 128.436, 150.093],
  ["M6", 140.288, 1.593], ["M6", 140.288, 6.993], ["M6", 140.288, 12.393], ["M6", 140.288, 17.793], ["M6", 140.288, 23.193],
  ["M6", 140.288, 28.593], ["M6", 140.288, 33.993], ["M6", 140.288, 39.393], ["M6", 140.288, 44.793], ["M6", 140.288, 50.193],
  ["M6", 140.288, 55.593], ["M6", 140.288, 60.993], ["M6", 140.288, 66.393], ["M6", 140.288, 71.793], ["M6", 140.288, 77.193],
  ["M6", 140.288, 82.593], ["M6", 140.288, 87.993], ["M6", 140.288, 93.393], ["M6", 140.288, 98.793], ["M6", 140.288, 104.193],
  ["M6", 140.288, 109.593], ["M6", 140.288, 114.993], ["M6", 140.288, 120.393], ["M6", 140.288, 123.093],
  ["M6", 140.288, 125.793], ["M6", 140.288, 128.493], ["M6", 140.288, 131.193], ["M6", 140.288, 133.893],
  ["M6", 140.288, 136.593], ["M6", 140.288, 139.293], ["M6", 140.288, 141.993], ["M6", 140.288, 144.693],
  ["M6", 140.288, 147.393], ["M6", 140.288, 150.093], ["M6", 152.140, 1.593], ["M6", 152.140, 6.993], ["M6", 152.140, 12.393],
  ["M6", 152.140, 17.793], ["M6", 152.140, 23.193], ["M6", 152.140, 28.593], ["M6", 152.140, 33.993], ["M6", 152.140, 39.393],
  ["M6", 152.140, 44.793], ["M6", 152.140, 50.193], ["M6", 152.140, 55.593], ["M6", 152.140, 60.993], ["M6", 152.140, 66.393],
  ["M6", 152.140, 71.793], ["M6", 152.140, 77.193], ["M6", 152.140, 82.593], ["M6", 152.140, 87.993], ["M6", 152.140, 93.393],
  ["M6", 152.140, 98.793], ["M6", 152.140, 104.193], ["M6", 152.140, 109.593], ["M6", 152.140, 114.993],
  ["M6", 152.140, 120.393], ["M6", 152.140, 123.093], ["M6", 152.140, 125.793], ["M6", 152.140, 128.493],
  ["M6", 152.140, 131.193], ["M6", 152.140, 133.893], ["M6", 152.140, 136.593], ["M6", 152.140, 139.293],
  ["M6", 152.140, 141.993], ["M6", 152.140, 144.693], ["M6", 152.140, 147.393], ["M6", 152.140, 150.093],
  ["M6", 163.992, 1.593], ["M6", 163.992, 6.993], ["M6", 163.992, 12.393], ["M6", 163.992, 17.793], ["M6", 163.992, 23.193],
  ["M6", 163.992, 28.593], ["M6", 163.992, 33.993], ["M6", 163.992, 39.393], ["M6", 163.992, 44.793], ["M6", 163.992, 50.193],
  ["M6", 163.992, 55.593], ["M6", 163.992, 60.993], ["M6", 163.992, 66.393], ["M6", 163.992, 71.793], ["M6", 163.992, 77.193],
  ["M6", 163.992, 82.593], ["M6", 163.992, 87.993], ["M6", 163.992, 93.393], ["M6", 163.992, 98.793], ["M6", 163.992, 104.193],
  ["M6", 163.992, 109.593], ["M6", 163.992, 114.993], ["M6", 163.992, 120.393], ["M6", 163.992, 123.093],
  ["M6", 163.992, 125.793], ["M6", 163.992, 128.493], ["M6", 163.992, 131.193], ["M6", 163.992, 133.893],
  ["M6", 163.992, 136.593], ["M6", 163.992, 139.293], ["M6", 163.992, 141.993], ["M6", 163.992, 144.693],
  ["M6", 163.992, 147.393], ["M6", 163.992, 150.093], ["M6", 175.844, 1.593], ["M6", 175.844, 6.993], ["M6", 175.844, 12.393],
  ["M6", 175.844, 17.793], ["M6", 175.844, 23.193], ["M6", 175.844, 28.593], ["M6", 175.844, 33.993], ["M6", 175.844, 39.393],
  ["M6", 175.844, 44.793], ["M6", 175.844, 50.193], ["M6", 175.844, 55.593], ["M6", 175.844, 60.993], ["M6", 175.844, 66.393],
  ["M6", 175.844, 71.793], ["M6", 175.844, 77.193], ["M6", 175.844, 82.593], ["M6", 175.844, 87.993], ["M6", 175.844, 93.393],
  ["M6", 175.844, 98.793], ["M6", 175.844, 104.193], ["M6", 175.844, 109.593], ["M6", 175.844, 114.993],
  ["M6", 175.844, 120.393], ["M6", 175.844, 123.093], ["M6", 175.844, 125.793], ["M6", 175.844, 128.493],
  ["M6", 175.844, 131.193], ["M6", 175.844, 133.893], ["M6", 175.844, 136.593], ["M6", 175.844, 139.293],
  ["M6", 175.844, 141.993], ["M6", 175.844, 144.693], ["M6", 175.844, 147.393], ["M6", 175.844, 150.093],
  ["M6", 187.696, 1.593], ["M6", 187.696, 6.993], ["M6", 187.696, 12.393], ["M6", 187.696, 17.793], ["M6", 187.696, 23.193],
  ["M6", 187.696, 28.593], ["M6", 187.696, 33.993], ["M6", 187.696, 39.393], ["M6", 187.696, 44.793], ["M6", 187.696, 50.193],
  ["M6", 187.696, 55.593], ["M6", 187.696, 60.993], ["M6", 187.696, 66.393], ["M6", 187.696, 71.793], ["M6", 187.696, 77.193],
  ["M6", 187.696, 82.593], ["M6", 187.696, 87.993], ["M6", 187.696, 93.393], ["M6", 187.696, 98.793], ["M6", 187.696, 104.193],
  ["M6", 187.696, 109.593], ["M6", 187.696, 114.993], ["M6", 187.696, 120.393], ["M6", 187.696, 123.093],
  ["M6", 187.696, 125.793], ["M6", 187.696, 128.493], ["M6", 187.696, 131.193], ["M6", 187.696, 133.893],
  ["M6", 187.696, 136.593], ["M6", 187.696, 139.293], ["M6", 187.696, 141.993], ["M6", 187.696, 144.693],
  ["M6", 187.696, 147.393], ["M6", 187.696, 150.093], ["M6", 199.548, 1.593], ["M6", 199.548, 6.993], ["M6", 199.548, 12.393],
  ["M6", 199.548, 17.793], ["M6", 199.548, 23.193], ["M6", 199.548, 28.593], ["M6", 199.548, 33.993], ["M6", 199.548, 39.393],
  ["M6", 199.548, 44.793], ["M6", 199.548, 50.193], ["M6", 199.548, 55.593], ["M6", 199.548, 60.993], ["M6", 199.548, 66.393],
  ["M6", 199.548, 71.793], ["M6", 199.548, 77.193], ["M6", 199.548, 82.593], ["M6", 199.548, 87.993], ["M6", 199.548, 93.393],
  ["M6", 199.548, 98.793], ["M6", 199.548, 104.193], ["M6", 199.548, 109.593], ["M6", 199.548, 114.993],
  ["M6", 199.548, 120.393], ["M6", 199.548, 123.093], ["M6", 199.548, 125.793], ["M6", 199.548, 128.493],
  ["M6", 199.548, 131.193], ["M6", 199.548, 133.893], ["M6", 199.548, 136.593], ["M6", 199.548, 139.293],
  ["M6", 199.548, 141.993], ["M6", 199.548, 144.693], ["M6", 199.548, 147.393], ["M6", 199.548, 150.093],
  ["M6", 211.400, 1.593], ["M6", 211.400, 6.993], ["M6", 211.400, 12.393], ["M6", 211.400, 17.793], ["M6", 211.400, 23.193],
  ["M6", 211.400, 28.593], ["M6", 211.400, 33.993], ["M6", 211.400, 39.393], ["M6", 211.400, 44.793], ["M6", 211.400, 50.193],
  ["M6", 211.400, 55.593], ["M6", 211.400, 60.993], ["M6", 211.400, 66.393], ["M6", 211.400, 71.793], ["M6", 211.400, 77.193],
  ["M6", 211.400, 82.593], ["M6", 211.400, 87.993], ["M6", 211.400, 93.393], ["M6", 211.400, 98.793], ["M6", 211.400, 104.193],
  ["M6", 211.400, 109.593], ["M6", 211.400, 114.993], ["M6", 211.400, 120.393], ["M6", 211.400, 123.093],
  ["M6", 211.400, 125.793], ["M6", 211.400, 128.493], ["M6", 211.400, 131.193], ["M6", 211.400, 133.893],
  ["M6", 211.400, 136.593], ["M6", 211.400, 139.293], ["M6", 211.400, 141.993], ["M6", 211.400, 144.693],
  ["M6", 211.400, 147.393], ["M6", 211.400, 150.093], ["M6", 223.252, 1.593], ["M6", 223.252, 6.993], ["M6", 223.252, 12.393],
  ["M6", 223.252, 17.793], ["M6", 223.252, 23.193], ["M6", 223.252, 28.593], ["M6", 223.252, 33.993], ["M6", 223.252, 39.393],
  ["M6", 223.252, 44.793], ["M6", 223.252, 50.193], ["M6", 223.252, 55.593], ["M6", 223.252, 60.993], ["M6", 223.252, 66.393],
  ["M6", 223.252, 71.793], ["M6", 223.252, 77.193], ["M6", 223.252, 82.593], ["M6", 223.252, 87.993], ["M6", 223.252, 93.393],
  ["M6", 223.252, 98.793], ["M6", 223.252, 104.193], ["M6", 223.252, 109.593], ["M6", 223.252, 114.993],
  ["M6", 223.252, 120.393], ["M6", 223.252, 123.093], ["M6", 223.252, 125.793], ["M6", 223.252, 128.493],
  ["M6", 223.252, 131.193], ["M6", 223.252, 133.893], ["M6", 223.252, 136.593], ["M6", 223.252, 139.293],
  ["M6", 223.252, 141.993], ["M6", 223.252, 144.693], ["M6", 223.252, 147.393], ["M6", 223.252, 150.093],
  ["M6", 235.104, 1.593], ["M6", 235.104, 6.993], ["M6", 235.104, 12.393], ["M6", 235.104, 17.793], ["M6", 235.104, 23.193],
  ["M6", 235.104, 28.593], ["M6", 235.104, 33.993], ["M6", 235.104, 39.393], ["M6", 235.104, 44.793], ["M6", 235.104, 50.193],
  ["M6", 235.104, 55.593], ["M6", 235.104, 60.993], ["M6", 235.104, 66.393], ["M6", 235.104, 71.793], ["M6", 235.104, 77.193],
  ["M6", 235.104, 82.593], ["M6", 235.104, 87.993], ["M6", 235.104, 93.393], ["M6", 235.104, 98.793], ["M6", 235.104, 104.193],
  ["M6", 235.104, 109.593], ["M6", 235.104, 114.993], ["M6", 235.104, 120.393], ["M6", 235.104, 123.093],
  ["M6", 235.104, 125.793], ["M6", 235.104, 128.493], ["M6", 235.104, 131.193], ["M6", 235.104, 133.893],
  ["M6", 235.104, 136.593], ["M6", 235.104, 139.293], ["M6", 235.104, 141.993], ["M6", 235.104, 144.693],
  ["M6", 235.104, 147.393], ["M6", 235.104, 150.093], ["M6", 246.956, 1.593], ["M6", 246.956, 6.993], ["M6", 246.956, 12.393],
  ["M6", 246.956, 17.793], ["M6", 246.956, 23.193], ["M6", 246.956, 28.593], ["M6", 246.956, 33.993], ["M6", 246.956, 39.393],
  ["M6", 246.956, 44.793], ["M6", 246.956, 50.193], ["M6", 246.956, 55.593], ["M6", 246.956, 60.993], ["M6", 246.956, 66.393],
  ["M6", 246.956, 71.793], ["M6", 246.956, 77.193], ["M6", 246.956, 82.593], ["M6", 246.956, 87.993], ["M6", 246.956, 93.393],
  ["M6", 246.956, 98.793], ["M6", 246.956, 104.193], ["M6", 246.956, 109.593], ["M6", 246.956, 114.993],
  ["M6", 246.956, 120.393], ["M6", 246.956, 123.093], ["M6", 246.956, 125.793], ["M6", 246.956, 128.493],
  ["M6", 246.956, 131.193], ["M6", 246.956, 133.893], ["M6", 246.956, 136.593], ["M6", 246.956, 139.293],
  ["M6", 246.956, 141.993], ["M6", 246.956, 144.693], ["M6", 246.956, 147.393], ["M6", 246.956, 150.093],
]
