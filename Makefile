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
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

-include flow/flow.mk
-include flow/targets.mk
