# ============================================================================
# flow.mk : implementation targets through global routing
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  ?= 8
FLOW_LEVELS  = flit_engine rx_buffer kamenz_rxp

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. The platform
# overwrites DONT_USE_CELLS from a design's config, so it goes on the
# command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_work    = build/flow/$(1)
flow_results = build/flow/$(1)/results/asap7/$(1)/base
flow_reports = build/flow/$(1)/reports/asap7/$(1)/base
flow_orfs    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(call flow_work,$(1)) \
               NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ----------------------------------------------------------------------------
# Restart points
# ----------------------------------------------------------------------------

# Each entry names a stage's database and the hooks it was made with. A
# hook newer than the database removes it, and the flow restarts there.
# The dollars are doubled twice, because the rules pass through eval.
flit_engine_hooks = \
  2_1_floorplan:flow/flit_engine/config.mk,flow/scripts/pins.tcl,flow/flit_engine/pins.tcl,flow/scripts/scan_swap.tcl \
  2_4_floorplan_pdn:flow/scripts/partition_pdn.tcl,flow/scripts/check_grid.tcl \
  3_3_place_gp:flow/flit_engine/post_place.tcl,flow/scripts/scan_stitch.tcl,flow/flit_engine/spares.tcl \
  3_5_place_dp:flow/scripts/supplies.tcl

rx_buffer_hooks = \
  2_1_floorplan:flow/rx_buffer/config.mk,flow/scripts/pins.tcl,flow/rx_buffer/pins.tcl,flow/scripts/scan_swap.tcl \
  2_2_floorplan_macro:flow/rx_buffer/macros.tcl \
  2_4_floorplan_pdn:flow/scripts/partition_pdn.tcl,flow/scripts/check_grid.tcl \
  3_3_place_gp:flow/rx_buffer/post_place.tcl,flow/scripts/scan_stitch.tcl \
  3_5_place_dp:flow/scripts/supplies.tcl

kamenz_rxp_hooks = \
  2_1_floorplan:flow/kamenz_rxp/config.mk,flow/scripts/pins.tcl,flow/kamenz_rxp/pins.tcl,flow/scripts/scan_swap.tcl \
  2_2_floorplan_macro:flow/kamenz_rxp/macros.tcl \
  2_4_floorplan_pdn:flow/kamenz_rxp/pdn.tcl,flow/scripts/check_grid.tcl \
  3_3_place_gp:flow/kamenz_rxp/post_place.tcl,flow/scripts/scan_stitch.tcl \
  3_5_place_dp:flow/scripts/supplies.tcl

define flow_restart
	@for entry in $($(1)_hooks); do \
	  stage=$$$${entry%%:*}; \
	  database=$(call flow_results,$(1))/$$$$stage.odb; \
	  if [ -f $$$$database ] && [ -n "$$$$(find $$$$(echo $$$${entry#*:} | tr , ' ') -newer $$$$database)" ]; then \
	    echo "flow: $(1) restarts at $$$$stage"; \
	    rm -f $$$$database; \
	  fi; \
	done
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) grt-$(1) abstract-$(1) timing-$(1) image-$(1)
.PHONY: check-$(1) check-placed-$(1) check-floorplan-$(1)

# Synthesis stops at the netlist, because the top's partitions have no
# views until they are placed
synth-$(1):
	$(call flow_restart,$(1))
	$(call flow_orfs,$(1)) $(call flow_results,$(1))/1_2_yosys.v
	@grep -A3 "Number of cells" $(call flow_reports,$(1))/synth_stat.txt | head -4

floorplan-$(1): synth-$(1) $(flow_$(1)_needs)
	$(call flow_orfs,$(1)) floorplan

place-$(1): floorplan-$(1)
	$(call flow_orfs,$(1)) place

grt-$(1): place-$(1)
	$(call flow_orfs,$(1)) grt

# Placed views for the level above, one corner per run
abstract-$(1): place-$(1)
	$(call flow_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call flow_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast

# Constraints, placement and supplies, in the flow's mode and both of the
# specification's modes
check-placed-$(1): place-$(1)
	for sdc in constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc; do \
	  $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=check_placed RUN_SCRIPT=scripts/check_placed.tcl CHECK_SDC=$$$$sdc || exit 1; \
	done

check-floorplan-$(1): place-$(1)
	$(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=check_floorplan RUN_SCRIPT=scripts/check_floorplan.tcl

check-$(1): check-placed-$(1) check-floorplan-$(1)

timing-$(1): place-$(1)
	$(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=timing RUN_SCRIPT=flow/scripts/report_timing.tcl

# Placement picture and, routed globally in the same run, the congestion map
image-$(1): place-$(1)
	QT_QPA_PLATFORM=offscreen IMAGE_CONGESTION=1 $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=image RUN_SCRIPT=flow/scripts/save_image.tcl
endef

# The top places the partitions by their placed abstracts
flow_kamenz_rxp_needs = abstract-flit_engine abstract-rx_buffer

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The engine through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or a floating supply
.PHONY: ci-flit_engine
ci-flit_engine: check-placed-flit_engine
