# ============================================================================
# targets.mk : own target checks and simulations
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

TARGETS_FLOW  ?= build/flow
TARGETS_STAGE ?= 3_place
TARGETS_OUT    = build/targets
targets_db     = $(TARGETS_FLOW)/$(1)/results/asap7/$(1)/base/$(2).odb

# Runs a check that must fail in the given way: exit 1 with a FAIL line for
# a missed target, exit 2 with an ERROR line for an input it cannot read
targets_expect = status=0; $(2) >$(TARGETS_OUT)/$(1).log 2>&1 || status=$$?; \
                 tail -n 1 $(TARGETS_OUT)/$(1).log; \
                 if [ $$status -ne $(3) ] || ! grep -q '^$(if $(filter 1,$(3)),FAIL,ERROR)' $(TARGETS_OUT)/$(1).log; then \
                   echo "FAIL: case $(1) gave exit $$status, expected $(3)"; exit 1; fi; \
                 echo "case $(1): failed as it must (exit $$status)"

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

.PHONY: targets targets-cases targets-test
.PHONY: target-utilization-flit_engine target-utilization-rx_buffer target-slvt target-channels target-aspect

targets: target-utilization-flit_engine target-utilization-rx_buffer target-slvt target-channels target-aspect

# Starting utilization is taken before placement adds its repair buffers
target-utilization-flit_engine target-utilization-rx_buffer: target-utilization-%:
	scripts/targets/utilization.tcl $(call targets_db,$*,2_floorplan)

target-slvt:
	scripts/targets/slvt_share.tcl $(call targets_db,kamenz_rxp,$(TARGETS_STAGE)) \
	  $(call targets_db,flit_engine,$(TARGETS_STAGE)) $(call targets_db,rx_buffer,$(TARGETS_STAGE))

target-channels:
	scripts/targets/channels.tcl $(call targets_db,kamenz_rxp,$(TARGETS_STAGE))

target-aspect:
	scripts/targets/aspect_ratio.tcl $(call targets_db,kamenz_rxp,$(TARGETS_STAGE))

# Bad inputs, each made from the current databases, must fail
targets-cases:
	mkdir -p $(TARGETS_OUT)/cases
	tests/cases/targets/crowded_core.tcl $(call targets_db,rx_buffer,2_floorplan) $(TARGETS_OUT)/cases/crowded_rx_buffer.odb
	$(call targets_expect,crowded_rx_buffer,scripts/targets/utilization.tcl $(TARGETS_OUT)/cases/crowded_rx_buffer.odb,1)
	tests/cases/targets/slvt_engine.tcl $(call targets_db,flit_engine,$(TARGETS_STAGE)) $(TARGETS_OUT)/cases/slvt_flit_engine.odb
	$(call targets_expect,slvt_engine,scripts/targets/slvt_share.tcl $(call targets_db,kamenz_rxp,$(TARGETS_STAGE)) \
	  $(TARGETS_OUT)/cases/slvt_flit_engine.odb $(call targets_db,rx_buffer,$(TARGETS_STAGE)),1)
	tests/cases/targets/wide_channel.tcl $(call targets_db,kamenz_rxp,$(TARGETS_STAGE)) $(TARGETS_OUT)/cases/wide_channel.odb
	$(call targets_expect,wide_channel,scripts/targets/channels.tcl $(TARGETS_OUT)/cases/wide_channel.odb,1)
	tests/cases/targets/tall_outline.tcl $(call targets_db,kamenz_rxp,$(TARGETS_STAGE)) $(TARGETS_OUT)/cases/tall_outline.odb
	$(call targets_expect,tall_outline,scripts/targets/aspect_ratio.tcl $(TARGETS_OUT)/cases/tall_outline.odb,1)
	$(call targets_expect,missing_database,scripts/targets/utilization.tcl $(TARGETS_OUT)/cases/missing.odb,2)
	$(call targets_expect,missing_partition,scripts/targets/slvt_share.tcl $(call targets_db,kamenz_rxp,$(TARGETS_STAGE)),2)
	$(call targets_expect,no_channel,scripts/targets/channels.tcl $(call targets_db,rx_buffer,$(TARGETS_STAGE)),2)
	$(call targets_expect,no_outline_target,scripts/targets/aspect_ratio.tcl $(call targets_db,flit_engine,$(TARGETS_STAGE)),2)

targets-test: targets targets-cases
