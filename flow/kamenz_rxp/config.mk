# ============================================================================
# config.mk : receive port top-level flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = kamenz_rxp
export DESIGN_NICKNAME = kamenz_rxp
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# Sources come from the design file once it exists
design_file = designs/kamenz_rxp.json
ifneq ($(wildcard $(design_file)),)
export VERILOG_FILES        := $(shell flow/scripts/design_files.py files $(design_file))
export VERILOG_INCLUDE_DIRS := $(shell flow/scripts/design_files.py inc $(design_file))
else
export VERILOG_FILES        := rtl/common/kamenz_pkg.sv $(filter-out rtl/common/kamenz_pkg.sv,$(wildcard rtl/common/*.sv)) \
                               $(wildcard rtl/flit_engine/*.sv) $(wildcard rtl/rx_buffer/*.sv) $(wildcard rtl/top/*.sv)
endif

export SDC_FILE = constraints/kamenz_rxp.sdc

# Partitions are black boxes in synthesis, so that the top synthesizes
# before they are placed. From the floorplan on they are read by their
# placed abstracts, one timing view a corner.
export SYNTH_BLACKBOXES       = flit_engine rx_buffer
export SYNTH_CANONICALIZE_TCL = flow/kamenz_rxp/blackboxes.tcl
engine_results = build/flow/flit_engine/results/asap7/flit_engine/base
buffer_results = build/flow/rx_buffer/results/asap7/rx_buffer/base
engine_views   = $(wildcard $(engine_results)/flit_engine.lef)
buffer_views   = $(wildcard $(buffer_results)/rx_buffer.lef)
macro_timing   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(engine_views) $(buffer_views)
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

# West margin, four engines with three channels, a channel, the receive
# buffer and an east margin across. South band, engine and north band up,
# with a strip above the receive buffer. Row keep-outs of half a channel
# beside each partition leave the channels without rows.
export DIE_AREA            = 0 0 999.0 199.8
export CORE_AREA           = 0.54 0.54 998.46 199.26
export FOOTPRINT_TCL       = flow/kamenz_rxp/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/kamenz_rxp/macros.tcl
export MACRO_ROWS_HALO_X   = 2.7
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = flow/kamenz_rxp/pdn.tcl
export POST_PDN_TCL        = flow/kamenz_rxp/post_pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Band cells carry several long nets each. At 0.5 the merge select packed
# into the rows along the engines' north edges, beside their beat pins.
export PLACE_DENSITY          = 0.30
export POST_GLOBAL_PLACE_TCL  = flow/kamenz_rxp/post_place.tcl
export POST_RESIZE_TCL        = flow/kamenz_rxp/post_place.tcl
export POST_DETAIL_PLACE_TCL  = flow/scripts/supplies.tcl

# Global placement runs without its timing and routability passes. The top's
# cells fill 5% of the free core, so the first timing pass buffered the clump
# at the core centre, and the routability passes chased overflow over the
# partitions, where no cell can go.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = constraints/kamenz_rxp.sdc

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(macro_timing) \
                        $(wildcard $(engine_results)/flit_engine_slow.lib $(buffer_results)/rx_buffer_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(macro_timing) \
                        $(wildcard $(engine_results)/flit_engine_fast.lib $(buffer_results)/rx_buffer_fast.lib)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

# Kept apart, so that a change there restarts the flow at the clock tree
include flow/kamenz_rxp/route.mk
