# ============================================================================
# Makefile : Kamenz-RXP build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
export TMPDIR := /tmp
SIGNOFF    ?= signoff
LEVELS     := flit_engine rx_buffer kamenz_rxp

.PHONY: help ci bench model lint

help:
	@echo "make ci       bench, mutants, flit_engine through global placement, early checks"
	@echo "make bench    signoff bench on the RTL (top level)"
	@echo "make model    protocol model checks (rumur)"
	@echo "make lint     Verilator lint of the whole design"
	@echo "make signoff  every level to GDS, signoff and the own checks (hours)"

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/kamenz_rxp.toml --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C model

lint:
	bash scripts/lint.sh

# ---------------------------------------------------------------------------
# Full sign-off, outside CI
# ---------------------------------------------------------------------------

# Every level to GDS and its views, signoff on each, then the project's own
# checks on the final databases and flat timing across the levels. Make
# stops at the first failing step, so '-k' lists every failure of one pass.
.PHONY: signoff signoff-own

signoff: $(foreach level,$(LEVELS),signoff-$(level)) signoff-own flat-timing

signoff-own:
	$(MAKE) targets TARGETS_STAGE=6_final
	$(MAKE) scan-shift-kamenz_rxp SCAN_STAGE=6_final
	$(MAKE) reset-x
	$(foreach level,$(LEVELS),$(MAKE) skew-$(level) &&) true

# ---------------------------------------------------------------------------
# Flat timing across the levels
# ---------------------------------------------------------------------------

# The top's netlist links the engine four times and the receive buffer once,
# each copy with its level's SPEF. Every mode is timed for setup at the slow
# corner and for hold at the fast one, one corner a session. A stage before
# routing takes the netlist and placement estimate of flat-estimate, with
# ideal clocks where a level has no tree (FLAT_CLOCKS=ideal).
.PHONY: flat-timing flat-estimate flat-timing-test

FLAT_STAGE   ?= 6_final
FLAT_CLOCKS  ?= propagated
FLAT_OUT     ?= build/flat_timing/$(FLAT_STAGE)
FLAT_LEVELS   = kamenz_rxp flit_engine rx_buffer
flat_results  = build/flow/$(1)/results/asap7/$(1)/base
flat_nldm     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_liberty  = $(foreach vt,L R SL,$(addprefix $(flat_nldm)/asap7sc7p5t_, \
                  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) \
                $(flat_nldm)/fakeregfile_64x64.lib $(flat_nldm)/fakeregfile_128x64.lib
flat_corner   = $(if $(filter slow,$(1)),SS,FF)

# One session: mode, corner, output folder, then overrides as NAME=VALUE
flat_session  = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$(3) \
                  FLAT_SDC=constraints/kamenz_rxp.$(1).sdc \
                  FLAT_LIBERTY="$(call flat_liberty,$(call flat_corner,$(2)))" \
                  FLAT_TOP=kamenz_rxp FLAT_PARTITIONS="flit_engine rx_buffer" \
                  $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(call flat_results,$(level))/$(FLAT_STAGE).v \
                    FLAT_SPEF_$(level)=$(call flat_results,$(level))/$(FLAT_STAGE).spef) \
                  $(4) sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl

# Every session runs, and the step fails unless each ended on its PASS line.
# Each prints its last line, and its log lies beside its reports.
flat_run = status=0; $(call flat_session,$(1),$(2),$(FLAT_OUT)/$(1)_$(2)) >$(FLAT_OUT)/$(1)_$(2).log 2>&1 || status=$$?; \
           verdict=$$(tail -n 1 $(FLAT_OUT)/$(1)_$(2).log); echo "$(1) $(2) (exit $$status): $$verdict"; \
           if [ $$status -ne 0 ] || ! grep -q '^PASS' <<<"$$verdict"; then failed=1; fi;

flat-timing:
	mkdir -p $(FLAT_OUT)
	@failed=0; $(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,$(mode),$(corner)))) exit $$failed

# Netlists and placement-estimate SPEFs of an unrouted stage
flat-estimate:
	$(foreach level,$(FLAT_LEVELS),$(call flow_orfs,$(level)) run RUN_LOG_NAME_STEM=flat_estimate \
	  RUN_SCRIPT=flow/scripts/flat_estimate.tcl FLAT_STAGE=$(FLAT_STAGE) &&) true

# Bad inputs, each made from the stage's files, must end on an ERROR line
# that names the fault, with exit 2. Each case is a setup session at SS.
FLAT_CASES = build/flat_timing/cases
flat_expect = status=0; $(call flat_session,func,slow,$(FLAT_CASES)/$(1),$(3)) >$(FLAT_CASES)/$(1).log 2>&1 || status=$$?; \
              last=$$(tail -n 1 $(FLAT_CASES)/$(1).log); echo "case $(1) (exit $$status): $$last"; \
              if [ $$status -ne 2 ] || ! grep -q '^ERROR: .*$(2)' <<<"$$last"; then \
                echo "FAIL: case $(1) did not fail on $(2)"; exit 1; fi

flat-timing-test:
	mkdir -p $(FLAT_CASES)
	@$(call flat_expect,missing_liberty,Liberty .*missing,FLAT_LIBERTY="$(call flat_liberty,SS) $(FLAT_CASES)/missing.lib")
	@$(call flat_expect,wrong_corner,not of the slow corner,FLAT_LIBERTY="$(call flat_liberty,FF)")
	@$(call flat_expect,missing_spef,rx_buffer SPEF .*missing,FLAT_SPEF_rx_buffer=$(FLAT_CASES)/missing.spef)
	tests/cases/flat_timing/unlinked_cell.tcl $(call flat_results,flit_engine)/$(FLAT_STAGE).v $(FLAT_CASES)/unlinked_engine.v
	@$(call flat_expect,unlinked_instance,does not link,FLAT_NETLIST_flit_engine=$(FLAT_CASES)/unlinked_engine.v)
	tests/cases/flat_timing/bare_spef.tcl $(call flat_results,rx_buffer)/$(FLAT_STAGE).spef $(FLAT_CASES)/bare_rx_buffer.spef
	@$(call flat_expect,no_parasitics,timed drivers lack parasitics,FLAT_SPEF_rx_buffer=$(FLAT_CASES)/bare_rx_buffer.spef)

# ---------------------------------------------------------------------------
# Violation report counts
# ---------------------------------------------------------------------------

# flow/scripts/drc_columns.py counts a detailed-route violation report by
# type, layer and column of the receive buffer's logic band for the run
# records; it must read a whole report and refuse one with a line it
# cannot read
.PHONY: drc-columns-test
drc-columns-test:
	python3 flow/scripts/drc_columns.py tests/cases/flow/drc_report.rpt | grep -qx 'band 38 to 102 um: 2'
	status=0; python3 flow/scripts/drc_columns.py tests/cases/flow/drc_report_unread.rpt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL: case drc_report_unread was read"; exit 1; fi; \
	  echo "case drc_report_unread: refused as it must"

# ---------------------------------------------------------------------------
# IR-drop feed points
# ---------------------------------------------------------------------------

# The [power] sources of every level, from the top's floorplan. Each file is
# copied by hand into the [power] table of its level's configuration.
.PHONY: power-sources

power-sources:
	SOURCES_DB=build/flow/kamenz_rxp/results/asap7/kamenz_rxp/base/2_floorplan.odb SOURCES_OUT=build/power_sources \
	  openroad -no_init -no_splash -exit flow/scripts/power_sources.tcl

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

-include flow/flow.mk
-include flow/targets.mk
