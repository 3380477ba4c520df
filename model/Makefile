# ============================================================================
# Makefile : build and check the replay protocol models
# ============================================================================

BUILD      ?= ../build/model
RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -O2 -mcx16
THREADS    ?= 3
TIME_LIMIT ?= 300
MEMORY_KB  ?= 16000000

export RUMUR CC CFLAGS THREADS TIME_LIMIT MEMORY_KB

# ============================================================================
# Runs
# ============================================================================

# Each run names its model, its constant overrides and the expected result:
# pass, or the text of the error that a seeded fault or a known
# counterexample must raise.

RUNS :=

# The pipeline model has an idle cycle that changes nothing, so only a
# state with no rule enabled counts as a deadlock there.
STUCK := --deadlock-detection stuck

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

# Pipeline model, x16 unless a beat gap is set
RUNS += pipeline
pipeline.model  := window_pipeline
pipeline.set    :=
pipeline.expect := pass
pipeline.flags  := $(STUCK)

RUNS += pipeline_x8
pipeline_x8.model  := window_pipeline
pipeline_x8.set    := BEAT_GAP=2
pipeline_x8.expect := pass
pipeline_x8.flags  := $(STUCK)

RUNS += pipeline_x4
pipeline_x4.model  := window_pipeline
pipeline_x4.set    := BEAT_GAP=4
pipeline_x4.expect := pass
pipeline_x4.flags  := $(STUCK)

RUNS += pipeline_store_held
pipeline_store_held.model  := window_pipeline
pipeline_store_held.set    := STORE_INTO_HELD=true
pipeline_store_held.expect := pass
pipeline_store_held.flags  := $(STUCK)

RUNS += pipeline_store_held_x4
pipeline_store_held_x4.model  := window_pipeline
pipeline_store_held_x4.set    := STORE_INTO_HELD=true BEAT_GAP=4
pipeline_store_held_x4.expect := pass
pipeline_store_held_x4.flags  := $(STUCK)

RUNS += pipeline_bug1
pipeline_bug1.model  := window_pipeline
pipeline_bug1.set    := BUG=1
pipeline_bug1.expect := release reads a row before it is written
pipeline_bug1.flags  := $(STUCK)

RUNS += pipeline_bug2
pipeline_bug2.model  := window_pipeline
pipeline_bug2.set    := BUG=2 BEAT_GAP=4
pipeline_bug2.expect := beat 1 stored without its beat 0
pipeline_bug2.flags  := $(STUCK)

RUNS += pipeline_bug3
pipeline_bug3.model  := window_pipeline
pipeline_bug3.set    := BUG=3
pipeline_bug3.expect := bypass meets a release read
pipeline_bug3.flags  := $(STUCK)

RUNS += pipeline_bug4
pipeline_bug4.model  := window_pipeline
pipeline_bug4.set    := BUG=4 RELEASE_STAGES=1
pipeline_bug4.expect := release reads a row before it is written
pipeline_bug4.flags  := $(STUCK)

RUNS += pipeline_bug5
pipeline_bug5.model  := window_pipeline
pipeline_bug5.set    := BUG=5 BEAT_GAP=4
pipeline_bug5.expect := beat 0 overwrites a row not yet released
pipeline_bug5.flags  := $(STUCK)

RUNS += pipeline_bug6
pipeline_bug6.model  := window_pipeline
pipeline_bug6.set    := BUG=6
pipeline_bug6.expect := flits classified out of order
pipeline_bug6.flags  := $(STUCK)

RUNS += pipeline_bug7
pipeline_bug7.model  := window_pipeline
pipeline_bug7.set    := BUG=7
pipeline_bug7.expect := liveness property
pipeline_bug7.flags  := $(STUCK)

# Credit-queue flush by a state ring
RUNS += flush
flush.model  := credit_flush
flush.set    :=
flush.expect := pass

RUNS += flush_bug1
flush_bug1.model  := credit_flush
flush_bug1.set    := BUG=1
flush_bug1.expect := slot read before it is written

# The threads of a search can meet either of two failures of a seeded fault
# first, so flush_bug2, flush_bug3, status_bug1 and status_bug4 accept both.
RUNS += flush_bug2
flush_bug2.model  := credit_flush
flush_bug2.set    := BUG=2
flush_bug2.expect := flush state\(s differ by at most one ring step\| the .* side never held\)

RUNS += flush_bug3
flush_bug3.model  := credit_flush
flush_bug3.set    := BUG=3
flush_bug3.expect := flush state\(s differ by at most one ring step\| the .* side never held\)

RUNS += flush_bug4
flush_bug4.model  := credit_flush
flush_bug4.set    := BUG=4
flush_bug4.expect := credit released for a slot not read

# Credit-queue flush by link-reset status, as in the receive buffer
RUNS += status
status.model  := credit_status
status.set    := CHECK_PROGRESS=false
status.expect := pass

RUNS += status_progress
status_progress.model  := credit_status
status_progress.set    := FABRIC_RESETS=false
status_progress.expect := pass

RUNS += status_no_hold
status_no_hold.model  := credit_status
status_no_hold.set    := FABRIC_RESETS=false ECHO_HOLD=false
status_no_hold.expect := liveness property

RUNS += status_first
status_first.model  := credit_status
status_first.set    := STATUS_ECHO=false ECHO_HOLD=false REOPEN=4 CHECK_PROGRESS=false
status_first.expect := credit released for a slot not read

RUNS += status_latency1
status_latency1.model  := credit_status
status_latency1.set    := CHECK_PROGRESS=false WRITE_LATENCY=1
status_latency1.expect := slot read out of order or from another reset epoch

RUNS += status_bug1
status_bug1.model  := credit_status
status_bug1.set    := CHECK_PROGRESS=false BUG=1
status_bug1.expect := slot read \(before it is written\|out of order\)

RUNS += status_bug2
status_bug2.model  := credit_status
status_bug2.set    := CHECK_PROGRESS=false BUG=2
status_bug2.expect := credit released for a slot not read

RUNS += status_bug3
status_bug3.model  := credit_status
status_bug3.set    := CHECK_PROGRESS=false BUG=3
status_bug3.expect := credit released for a slot not read

RUNS += status_bug4
status_bug4.model  := credit_status
status_bug4.set    := CHECK_PROGRESS=false BUG=4
status_bug4.expect := \(slot read before it is written\|write count never held\)

# ============================================================================
# Rules
# ============================================================================

.PHONY: all clean
.SECONDEXPANSION:

all: $(RUNS:%=$(BUILD)/%.result)
	@echo "models: $(words $(RUNS)) runs as expected"

$(BUILD)/%.result: $$($$*.model).m run_model.sh Makefile
	sh run_model.sh $(BUILD) $* $($*.model).m "$($*.set)" "$($*.expect)" "$($*.flags)"

clean:
	rm -f $(RUNS:%=$(BUILD)/%*)
