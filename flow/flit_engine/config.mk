# ============================================================================
# config.mk : flit engine flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = flit_engine
export DESIGN_NICKNAME = flit_engine
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# Sources come from the design file once it exists
design_file = designs/flit_engine.json
ifneq ($(wildcard $(design_file)),)
export VERILOG_FILES        := $(shell flow/scripts/design_files.py files $(design_file))
export VERILOG_INCLUDE_DIRS := $(shell flow/scripts/design_files.py inc $(design_file))
else
export VERILOG_FILES        := rtl/common/kamenz_pkg.sv $(filter-out rtl/common/kamenz_pkg.sv,$(wildcard rtl/common/*.sv)) \
                               $(wildcard rtl/flit_engine/*.sv)
endif

export SDC_FILE = constraints/flit_engine.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The log tables and the CRC error table are constant arrays that Yosys
# takes for memories. They map to logic, so the memory limit is raised.
export SYNTH_MEMORY_MAX_BITS   = 8192

# The stock adder map uses HAxp5, which the dont-use list bars
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA           = 0 0 171.72 93.15
export CORE_AREA          = 1.08 1.08 170.64 92.07
export FOOTPRINT_TCL      = flow/flit_engine/pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export PDN_TCL            = flow/flit_engine/pdn.tcl
export POST_PDN_TCL       = flow/scripts/check_grid.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = flow/flit_engine/post_place.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/supplies.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Run flit_engine_route_3 met slew and setup with global-route parasitics
# but its extracted final report had 323 max-slew violations (worst 423 ps
# against the 320 ps limit, on the CRC and syndrome trees and on scan hops)
# and setup at -78.8 ps, since routed wires came out longer than the
# global-route estimate. Every repair from placement on keeps a fifth of the
# slew limit and 40 ps of setup in hand, so that detailed routing starts
# with room for that growth.
export SLEW_MARGIN        = 20
export SETUP_SLACK_MARGIN = 40

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/post_cts.tcl
export FLOW_SDC               = constraints/flit_engine.sdc

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Clock tree, routing and views
# ----------------------------------------------------------------------------

# Kept apart, so that a change there restarts the flow at the clock tree
include flow/flit_engine/route.mk
