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
targets_expect = mkdir -p $(TARGETS_OUT); status=0; $(2) >$(TARGETS_OUT)/$(1).log 2>&1 || status=$$?; \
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

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# Icarus cannot index the RTL's multidimensional packed arrays with loop
# variables, so the Yosys slang front end elaborates the top first. Only proc
# runs on it, and its multiplexers pass an unknown select on as X, which is
# stricter than the RTL's if and case.
RESET_X_OUT  = build/reset_x
reset_x_rtl  = $(shell flow/scripts/design_files.py files designs/kamenz_rxp.json)
reset_x_inc  = $(addprefix -I ,$(shell flow/scripts/design_files.py inc designs/kamenz_rxp.json))
reset_x_cell = tb/reset_x/clock_gate_cell.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v

.PHONY: reset-x reset-x-test

$(RESET_X_OUT)/kamenz_rxp_rtl.v: $(reset_x_rtl) $(reset_x_cell)
	mkdir -p $(RESET_X_OUT)
	yosys -q -l $(RESET_X_OUT)/elaborate.log -p "read_verilog -lib $(reset_x_cell); \
	  read_slang $(reset_x_inc) --top kamenz_rxp $(reset_x_rtl); hierarchy -top kamenz_rxp; \
	  proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

# The reset pins of the bench, and of the case that leaves one undriven
$(RESET_X_OUT)/good.vvp: reset_x_pins = tb/reset_x/reset_x_pins.sv
$(RESET_X_OUT)/open_fabric_reset.vvp: reset_x_pins = tests/cases/reset_x/open_fabric_reset.sv
$(RESET_X_OUT)/good.vvp $(RESET_X_OUT)/open_fabric_reset.vvp: tb/reset_x/reset_x_pins.sv \
  tests/cases/reset_x/open_fabric_reset.sv tb/reset_x/reset_x_tb.sv $(RESET_X_OUT)/kamenz_rxp_rtl.v
	iverilog -g2012 -o $@ -s reset_x_tb rtl/common/kamenz_pkg.sv tb/reset_x/reset_x_tb.sv $(reset_x_pins) \
	  $(reset_x_cell) $(RESET_X_OUT)/kamenz_rxp_rtl.v

reset-x: $(RESET_X_OUT)/good.vvp
	vvp -n $< >$(RESET_X_OUT)/good.log 2>&1; status=$$?; grep '^RESET_X' $(RESET_X_OUT)/good.log | tail -n 5; \
	  [ $$status -eq 0 ] && grep -q '^RESET_X PASS' $(RESET_X_OUT)/good.log

# fabric_rst_n left undriven must fail
reset-x-test: reset-x $(RESET_X_OUT)/open_fabric_reset.vvp
	status=0; vvp -n $(RESET_X_OUT)/open_fabric_reset.vvp >$(RESET_X_OUT)/open_fabric_reset.log 2>&1 || status=$$?; \
	  grep '^RESET_X' $(RESET_X_OUT)/open_fabric_reset.log | tail -n 3; \
	  if [ $$status -eq 0 ] || ! grep -q '^RESET_X FAIL' $(RESET_X_OUT)/open_fabric_reset.log; then \
	    echo "FAIL: case open_fabric_reset passed"; exit 1; fi; \
	  echo "case open_fabric_reset: failed as it must"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The netlists come from each level's database at SCAN_STAGE, and the top
# reads its partitions' netlists beside its own
SCAN_STAGE     ?= 3_place
SCAN_OUT        = build/scan_shift
scan_parts_flit_engine =
scan_parts_rx_buffer   =
scan_parts_kamenz_rxp  = flit_engine rx_buffer

.PHONY: scan-shift-flit_engine scan-shift-rx_buffer scan-shift-kamenz_rxp scan-shift-test

# Netlist, bench, simulation and check of one level; $(1) level, $(2) case
# name, $(3) the command that writes the level's own netlist
define scan_shift_run
	mkdir -p $(SCAN_OUT)/$(2)
	$(3)
	for part in $(scan_parts_$(1)); do \
	  tb/scan_shift/write_netlist.tcl $(call targets_db,$$part,$(SCAN_STAGE)) $(SCAN_OUT)/$(2)/$$part.v || exit 1; \
	done
	tb/scan_shift/scan_shift.py bench --top $(1) --out $(SCAN_OUT)/$(2) $(SCAN_OUT)/$(2)/$(1).v \
	  $(foreach part,$(scan_parts_$(1)),$(SCAN_OUT)/$(2)/$(part).v)
	iverilog -o $(SCAN_OUT)/$(2)/sim.vvp -s scan_shift_tb -c $(SCAN_OUT)/$(2)/files.f
	vvp -n $(SCAN_OUT)/$(2)/sim.vvp >$(SCAN_OUT)/$(2)/sim.log 2>&1
endef

scan-shift-flit_engine scan-shift-rx_buffer scan-shift-kamenz_rxp: scan-shift-%:
	$(call scan_shift_run,$*,$*,tb/scan_shift/write_netlist.tcl $(call targets_db,$*,$(SCAN_STAGE)) $(SCAN_OUT)/$*/$*.v)
	tb/scan_shift/scan_shift.py check $(SCAN_OUT)/$* $(SCAN_OUT)/$*/sim.log

# One chain of the engine opened in its middle must fail
scan-shift-test: scan-shift-flit_engine
	$(call scan_shift_run,flit_engine,open_scan_input,tests/cases/scan_shift/open_scan_input.tcl \
	  $(call targets_db,flit_engine,$(SCAN_STAGE)) $(SCAN_OUT)/open_scan_input/flit_engine.v)
	$(call targets_expect,open_scan_input,tb/scan_shift/scan_shift.py check $(SCAN_OUT)/open_scan_input \
	  $(SCAN_OUT)/open_scan_input/sim.log,1)
