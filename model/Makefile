# ============================================================================
# Makefile : build and check the replay protocol models
# ============================================================================

BUILD      ?= ../build/model
RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -O2 -mcx16
THREADS    ?= 4
TIME_LIMIT ?= 300
MEMORY_KB  ?= 16000000

export RUMUR CC CFLAGS THREADS TIME_LIMIT MEMORY_KB

# ============================================================================
# Runs
# ============================================================================

# Each run names its model, its constant overrides and the expected result:
# pass, or the text of the error that a seeded fault must raise.

RUNS :=

# Message model
RUNS += protocol
protocol.model  := replay_protocol
protocol.set    :=
protocol.expect := pass

RUNS += protocol_window4
protocol_window4.model  := replay_protocol
protocol_window4.set    := WINDOW=4 TX_LIMIT=3
protocol_window4.expect := pass

RUNS += protocol_lag
protocol_lag.model  := replay_protocol
protocol_lag.set    := WINDOW=4
protocol_lag.expect := credit reported for a flit behind E

RUNS += protocol_no_timer
protocol_no_timer.model  := replay_protocol
protocol_no_timer.set    := REPLAY_TIMER=false
protocol_no_timer.expect := liveness property

RUNS += protocol_bug1
protocol_bug1.model  := replay_protocol
protocol_bug1.set    := BUG=1
protocol_bug1.expect := window holds only flits ahead of E

RUNS += protocol_bug2
protocol_bug2.model  := replay_protocol
protocol_bug2.set    := BUG=2
protocol_bug2.expect := credit reported twice

RUNS += protocol_bug3
protocol_bug3.model  := replay_protocol
protocol_bug3.set    := BUG=3
protocol_bug3.expect := liveness property

RUNS += protocol_bug4
protocol_bug4.model  := replay_protocol
protocol_bug4.set    := BUG=4
protocol_bug4.expect := delivered out of order

# ============================================================================
# Rules
# ============================================================================

.PHONY: all clean
.SECONDEXPANSION:

all: $(RUNS:%=$(BUILD)/%.result)
	@echo "models: $(words $(RUNS)) runs as expected"

$(BUILD)/%.result: $$($$*.model).m run_model.sh
	sh run_model.sh $(BUILD) $* $($*.model).m "$($*.set)" "$($*.expect)"

clean:
	rm -f $(RUNS:%=$(BUILD)/%*)
