# ============================================================================
# flow.mk : implementation targets from synthesis to routed views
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

# A stage is redone when the content of its inputs changed since it was
# built, whatever their dates: a fresh checkout keeps every result whose
# RTL, constraints and hooks are unchanged.
flow_stamps = python3 flow/scripts/stage_stamps.py

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) views-$(1) abstract-$(1)
.PHONY: timing-$(1) image-$(1) image-routed-$(1) skew-$(1) signoff-$(1)
.PHONY: check-$(1) check-placed-$(1) check-floorplan-$(1)

# Synthesis stops at the netlist, because the top's partitions have no
# views until they are placed
synth-$(1):
	$(flow_stamps) check $(1)
	$(call flow_orfs,$(1)) $(call flow_results,$(1))/1_2_yosys.v
	$(flow_stamps) record $(1) synth
	@grep -A3 "Number of cells" $(call flow_reports,$(1))/synth_stat.txt | head -4

floorplan-$(1): synth-$(1) $(flow_$(1)_needs)
	$(call flow_orfs,$(1)) floorplan
	$(flow_stamps) record $(1) floorplan

place-$(1): floorplan-$(1)
	$(call flow_orfs,$(1)) place
	$(flow_stamps) record $(1) place

cts-$(1): place-$(1)
	$(call flow_orfs,$(1)) cts
	$(flow_stamps) record $(1) cts

# Global routing ends with its own repair and antenna passes. It is run
# and judged on its own before detailed routing starts.
grt-$(1): cts-$(1)
	$(call flow_orfs,$(1)) grt
	$(flow_stamps) record $(1) grt

route-$(1): grt-$(1)
	$(call flow_orfs,$(1)) finish $(flow_$(1)_route)
	$(flow_stamps) record $(1) route

# Routed views for the level above, one corner per session, from the ECO's
# database where the level has an ECO stage
views-$(1): route-$(1) $(if $(wildcard flow/$(1)/eco.tcl),eco-$(1))
	$(flow_stamps) current $(1) views || { \
	  for corner in slow fast typical; do \
	    $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=views_$$$$corner RUN_SCRIPT=flow/scripts/write_views.tcl \
	      CORNERS=$$$$corner VIEWS_SDC=constraints/$(1).views.sdc || exit 1; \
	  done; \
	  $(flow_stamps) record $(1) views; }

# Views for the level above: routed ones once the level is routed, else
# placed ones, one corner per run
abstract-$(1): place-$(1)
	if [ -f $(call flow_results,$(1))/6_final.odb ]; then \
	  $(MAKE) --no-print-directory views-$(1); \
	else \
	  $(flow_stamps) forget $(1) views; \
	  $(call flow_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow && \
	  $(call flow_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast && \
	  $(call flow_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typical; \
	fi

# Skew and insertion delay at the level's own registers, on the latest
# database from the tree on
skew-$(1): cts-$(1)
	$(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=clock_skew RUN_SCRIPT=flow/scripts/clock_skew.tcl \
	  SKEW_STAGE=$$$$(if [ -f $(call flow_results,$(1))/6_final.odb ]; then echo 6_final; else echo 4_cts; fi)

signoff-$(1): views-$(1)
	signoff run signoff/$(1).toml -j $(FLOW_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(1)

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

# Routing picture of the routed database, supply nets hidden
image-routed-$(1): route-$(1)
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTED=1 IMAGE_STAGE=6_final $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=image_routed RUN_SCRIPT=flow/scripts/save_image.tcl
endef

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Timing is extracted from 5_route.odb, the repair runs on it with the
# level's detailed-route settings (detail_route.mk), and the
# result goes through the flow's final report and GDS as 6_1_fill.odb, so
# that 6_final.* come from the ECO. The stage counts as built only while
# 6_1_fill.odb is still the ECO's database.
define flow_eco
.PHONY: eco-$(1)
eco-$(1): route-$(1)
	$(flow_stamps) current $(1) eco && cmp -s $(call flow_results,$(1))/$(call flow_eco_last,$(1)) $(call flow_results,$(1))/6_1_fill.odb || { \
	  rm -f $(call flow_results,$(1))/6_eco.odb $(call flow_results,$(1))/6_eco2.odb $(call flow_results,$(1))/6_eco3.odb $(call flow_results,$(1))/6_eco4.odb && \
	  $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=6_eco_before RUN_SCRIPT=flow/$(1)/eco_timing.tcl \
	    ECO_SOURCE=5_route ECO_TITLE=before && \
	  $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=6_eco RUN_SCRIPT=flow/$(1)/eco.tcl $(flow_$(1)_route) && \
	  cp $(call flow_results,$(1))/6_eco.odb $(call flow_results,$(1))/6_1_fill.odb && \
	  $(call flow_orfs,$(1)) do-6_report do-gds && \
	  $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=6_eco_after RUN_SCRIPT=flow/$(1)/eco_timing.tcl \
	    ECO_SOURCE=6_final ECO_TITLE=after && \
	  $(if $(wildcard flow/$(1)/eco2.tcl),$(call flow_eco2,$(1)) && ) \
	  $(if $(wildcard flow/$(1)/eco_skew.tcl),$(call flow_eco_skew,$(1),6_eco2,final,6_eco3,third,0) && \
	    $(call flow_eco_skew,$(1),6_eco3,third,6_eco4,fourth,5) && ) \
	  $(flow_stamps) record $(1) eco; }
endef

# A second round, where the level has one (eco2.tcl), repairs on the
# extraction of the first round's routed database and hands its own
# database to the final report in the same way. Where the level has
# eco_skew.tcl, a third and a fourth round run it, each on the database of
# the round before, with the setup slack below which registers are
# captured later (0 and +5 ps). All are defined as macros, which the stage
# stamps do not count among flow.mk's settings.
define flow_eco_last
$(if $(wildcard flow/$(1)/eco_skew.tcl),6_eco4.odb,$(if $(wildcard flow/$(1)/eco2.tcl),6_eco2.odb,6_eco.odb))
endef
define flow_eco2
$(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=6_eco2 RUN_SCRIPT=flow/$(1)/eco2.tcl && \
	  cp $(call flow_results,$(1))/6_eco2.odb $(call flow_results,$(1))/6_1_fill.odb && \
	  $(call flow_orfs,$(1)) do-6_report do-gds && \
	  $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=6_eco_final RUN_SCRIPT=flow/$(1)/eco_timing.tcl \
	    ECO_SOURCE=6_final ECO_TITLE=final
endef
define flow_eco_skew
$(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=$(4) RUN_SCRIPT=flow/$(1)/eco_skew.tcl \
	    ECO_INPUT=$(2) ECO_INPUT_TITLE=$(3) ECO_OUTPUT=$(4) ECO_SKEW_BELOW=$(6) && \
	  cp $(call flow_results,$(1))/$(4).odb $(call flow_results,$(1))/6_1_fill.odb && \
	  $(call flow_orfs,$(1)) do-6_report do-gds && \
	  $(call flow_orfs,$(1)) run RUN_LOG_NAME_STEM=6_eco_$(5) RUN_SCRIPT=flow/$(1)/eco_timing.tcl \
	    ECO_SOURCE=6_final ECO_TITLE=$(5)
endef

# A level's detailed-route settings lie in its own detail_route.mk, an input
# of the route stage alone, so that a change there restarts the level at the
# detailed route and not at the clock tree, as route.mk would
-include $(wildcard flow/*/detail_route.mk)

# Rounds of the receive buffer's detailed route, each on the saved database
# of the round before (flow/rx_buffer/route_round.tcl): ROUND=1 routes the
# global route (5_1_grt) step by step in place of the route stage, ROUND=2
# reads round 1's database and violation report (ROUND_AFTER=5_2_route:
# the route stage's), ROUND=N those of round N-1. Once a round ends without
# violations,
# route-rounds-finish-rx_buffer ROUND=N hands its database to the flow's
# fill, final report and GDS and stamps the route stage as built. Until
# then a stage target's stamp check counts the route stage as not built
# and deletes the rounds' databases with its results. The rounds are not stage-stamped: after a
# change of route_round.tcl they are run again by hand. ROUND_STEPS bounds
# a round's repair steps, and ROUND_UNTIL (seconds since 1970) lets no step
# start after that time. The round's variables are the targets' own, so
# that they stay out of the settings that the stage stamps read.
.PHONY: route-round-rx_buffer route-rounds-finish-rx_buffer
route-round-rx_buffer route-rounds-finish-rx_buffer: ROUND ?= 2
route-round-rx_buffer: ROUND_STEPS ?= 14
route-round-rx_buffer: ROUND_AFTER ?= 5_2_route_round1
route-round-rx_buffer:
	previous=$$(case $(ROUND) in 1) echo 5_1_grt;; 2) echo $(ROUND_AFTER);; *) echo 5_2_route_round$$(($(ROUND) - 1));; esac); \
	report=$$(case $(ROUND) in 1) ;; 2) echo $(call flow_reports,rx_buffer)/$$(if [ $(ROUND_AFTER) = 5_2_route ]; then echo 5_route_drc.rpt; else echo $(ROUND_AFTER)_drc.rpt; fi);; \
	  *) echo $(call flow_reports,rx_buffer)/$${previous}_drc.rpt;; esac); \
	$(call flow_orfs,rx_buffer) run RUN_LOG_NAME_STEM=5_2_route_round$(ROUND) RUN_SCRIPT=flow/rx_buffer/route_round.tcl \
	  ROUND_INPUT=$$previous ROUND_INPUT_DRC="$$report" \
	  ROUND_OUTPUT=5_2_route_round$(ROUND) ROUND_STEPS=$(ROUND_STEPS) ROUND_UNTIL=$(ROUND_UNTIL) \
	  ROUND_DESTROY_PINS=$(ROUND_DESTROY_PINS)

route-rounds-finish-rx_buffer:
	grep -q "FLW-0907\] route round: 0 violations" build/flow/rx_buffer/logs/asap7/rx_buffer/base/5_2_route_round$(ROUND).log
	cp $(call flow_results,rx_buffer)/5_2_route_round$(ROUND).odb $(call flow_results,rx_buffer)/5_2_route.odb
	cp $(call flow_reports,rx_buffer)/5_2_route_round$(ROUND)_drc.rpt $(call flow_reports,rx_buffer)/5_route_drc.rpt
	$(call flow_orfs,rx_buffer) finish $(flow_rx_buffer_route)
	$(flow_stamps) record rx_buffer route

# The top places the partitions by their placed abstracts
flow_kamenz_rxp_needs = abstract-flit_engine abstract-rx_buffer

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_LEVELS),$(if $(wildcard flow/$(level)/eco.tcl),$(eval $(call flow_eco,$(level)))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The engine through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or a floating supply
.PHONY: ci-flit_engine
ci-flit_engine: check-placed-flit_engine
