# ============================================================================
# config.mk : receive buffer flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rx_buffer
export DESIGN_NICKNAME = rx_buffer
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# Sources come from the design file once it exists
design_file = designs/rx_buffer.json
ifneq ($(wildcard $(design_file)),)
export VERILOG_FILES        := $(shell flow/scripts/design_files.py files $(design_file))
export VERILOG_INCLUDE_DIRS := $(shell flow/scripts/design_files.py inc $(design_file))
else
export VERILOG_FILES        := rtl/common/kamenz_pkg.sv $(filter-out rtl/common/kamenz_pkg.sv,$(wildcard rtl/common/*.sv)) \
                               $(wildcard rtl/rx_buffer/*.sv)
endif

export SDC_FILE = constraints/rx_buffer.sdc

# Register files, black boxes in synthesis
macro_views       = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
macro_timing      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(macro_views)
export ADDITIONAL_LIBS = $(macro_timing)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 909

# The stock adder map uses HAxp5, which the dont-use list bars
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was 192.24 um wide through run rx_buffer_route_12. Its
# detailed route did not converge: 73,415 violations after three
# iterations, 90% of them on M2 to M4 in the band between the macro rows,
# where the cells stood at 53 to 95% of the row area in 20 um squares after
# the tree and the repairs (66% over the level). The engine, at 55%, routes
# clean. The width grows by 56.16 um (130 x 0.432 um, so that the top keeps
# its engines' and the receive buffer's pins on its tracks), which adds
# about 5,800 um2 of rows to the band and the credit row's east strip and
# brings the level to about 55%. The top's die is unchanged: its east margin
# gives the width up (92.66 to 36.50 um).
export DIE_AREA            = 0 0 248.4 152.55
export CORE_AREA           = 1.08 1.08 247.32 151.47
export FOOTPRINT_TCL       = flow/rx_buffer/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/rx_buffer/macros.tcl
# Rows stop 2.5 um beside a macro, so that no row stands in a pin channel.
# With shorter halos the 1 um channel rows took buffers and tie cells on the
# macro pins, 81 in the window channels and 136 in the credit channels (run
# rx_buffer_route_5), where every pin net already crowds the tracks.
export MACRO_ROWS_HALO_X   = 2.5
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = flow/rx_buffer/pdn.tcl

# One tie cell of each module drives all the write-mask pins of its macros.
# Split into a tie cell per pin, 2,048 short nets each entered a pin channel
# from the band and crowded it (run rx_buffer_place_6). On the write-enable
# net instead, the masks' fanout was buffered into a chain of eight buffers
# per macro, 413 ps late (run rx_buffer_place_7).
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_PDN_TCL        = flow/rx_buffer/post_pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
# Global placement without its routability mode. On the outline of 248.4 um
# (43% of the core), that mode inflated the cells by up to 42% on the
# placer's own congestion estimate and spread them over the whole band: the
# placed wirelength doubled (1,497k against 865k um of HPWL at the end of
# global placement), placed setup fell to -179.5 ps after repair, and the
# global route kept 57,765 tracks of overflow after 20 extra iterations
# (run rx_buffer_route_13). Without it the same floorplan placed with
# +0.1 ps of setup, and the first pass of the global route left the band
# itself nearly free, with the overflow at the macro rows' band ends.
export GPL_ROUTABILITY_DRIVEN = 0
# Sourced on both sides of global placement, where the crossbar output
# registers are held beside their pins while the rest is placed, and after
# the resizer for setup repair
export PRE_GLOBAL_PLACE_TCL  = flow/rx_buffer/post_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/rx_buffer/post_place.tcl
export POST_RESIZE_TCL       = flow/rx_buffer/post_place.tcl

# Three long-wire buffers beside the window row find no site within the
# default displacement (DPL-0036, run rx_buffer_place_8)
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 300}
# Two free sites beside each cell of the classifier and crossbar column,
# where the detailed route of rx_buffer_route_19 left most of its violations
export PRE_DETAIL_PLACE_TCL  = flow/rx_buffer/column_padding.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = constraints/rx_buffer.sdc

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(macro_timing)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(macro_timing)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(macro_timing)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# Kept apart, so that a change there restarts the flow at the clock tree
include flow/rx_buffer/route.mk
