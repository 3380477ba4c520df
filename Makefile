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
# checks on the final databases. Make stops at the first failing step, so
# '-k' lists every failure of one pass. Flat timing across the hierarchy has
# no script yet, so this target cannot end in a pass.
.PHONY: signoff signoff-own flat-timing

signoff: $(foreach level,$(LEVELS),signoff-$(level)) signoff-own flat-timing

signoff-own:
	$(MAKE) targets TARGETS_STAGE=6_final
	$(MAKE) scan-shift-kamenz_rxp SCAN_STAGE=6_final
	$(MAKE) reset-x
	$(foreach level,$(LEVELS),$(MAKE) skew-$(level) &&) true

flat-timing:
	@echo "flat-timing: no flat timing script exists yet" >&2
	@exit 1

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

-include flow/flow.mk
-include flow/targets.mk
