# vamos_canceller: model tests, sign-off checks, synthesis and layout of both levels

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8

# Content stamps
# Stages depend on the stamps of their sources, and a stamp is rewritten only when the
# source's content changes. A fresh checkout or a branch switch then redoes only what an
# edit touched, however the files' dates fall.
STAMP_DIR := build/.content
content = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))
source_of = $(patsubst $(STAMP_DIR)/%.sha256,%,$(1))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/clock_groups.mk
include scripts/status_checks.mk
include scripts/handoff_checks.mk
include scripts/power_corners.mk
include scripts/signoff_power.mk
include scripts/power_units.mk
include scripts/gated_edges.mk
include scripts/clock_gate_checks.mk
include scripts/schedule_monitors.mk

.PHONY: all model-test lock bench-engine bench-top early-engine early-top \
	floorplan-check-engine equiv-engine-placed ci signoff signoff-engine signoff-top clean

all: engine-place top-place

# model
model-test:
	$(PYTHON) -m pytest -q model

# sign-off checks that need only the sources
lock:
	$(SIGNOFF) lock

bench-engine:
	$(SIGNOFF) run signoff/vamos_engine.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench_engine

bench-top:
	$(SIGNOFF) run signoff/vamos_canceller.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench_top

# constraints and taps before routing
early-engine: $(ENGINE_DIR)/placed.def
	$(SIGNOFF) run signoff/vamos_engine.toml -j $(SIGNOFF_THREADS) --early $(ENGINE_DIR)/placed.def --out build/signoff/early_engine

early-top: $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/vamos_canceller.toml -j $(SIGNOFF_THREADS) --early $(TOP_DIR)/synth.v --out build/signoff/early_top

# the placed engine held to the floorplan targets, at the floorplan and after placement
floorplan-check-engine: $(ENGINE_DIR)/placed.odb
	$(CHECK_ENV) LEVEL=engine STAGE=start DEF=$(ENGINE_DIR)/floorplan.def PENDING=signoff/pending $(FLOORPLAN_CHECK)
	$(CHECK_ENV) LEVEL=engine STAGE=placed DEF=$(ENGINE_DIR)/placed.def PENDING=signoff/pending $(FLOORPLAN_CHECK)

# the last netlist of the CI flow, the placed engine with its chains, against the RTL
equiv-engine-placed: $(ENGINE_DIR)/placed.v
	$(MAKE) --no-print-directory equiv-engine ENGINE_NETLIST_TO_PROVE=$(ENGINE_DIR)/placed.v

# CI: each step is a make target, counted by the step runner
CI_STEPS ?= model-test lock bench-top bench-engine engine-place floorplan-check-engine \
	floorplan-check-fails scan-shift-engine scan-shift-fails equiv-engine-placed \
	early-engine early-top unit-benches status-rtl gated-edges schedule-monitors checks-fail-cases

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# Sign-off of every level
# Both levels are built to GDS, and the engine's whole sign-off run comes before the top's,
# which needs its verdict. The project's own checks follow, with the hand-off views and
# their checks last. Every step runs whatever the one before gave, and the verdicts go to
# runs/verdicts.txt. SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_STEPS ?= engine-final engine-gds top-final top-gds power-sources-check \
	power-sources-fails signoff-engine signoff-top signoff-power signoff-power-check power-units stage-power memory-access gated-edges \
	floorplan-check pin-table-fails clock-groups scan-shift xstate-check flat-timing check-power \
	sky130-slack netlist-identity status-rtl status-netlist status-mutants clock-gate-mutants schedule-monitors-netlist \
	handoff handoff-check sky130-reference unit-benches
SIGNOFF_RECORD ?=

signoff:
	scripts/ci_steps.sh --record runs/verdicts.txt $(SIGNOFF_STEPS)

# whole_signoff: level
define whole_signoff
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > build/signoff/$(1).log 2>&1; \
		grep -E "^(PASS|FAIL|SIGNOFF) " build/signoff/$(1).log
	@tail -n 1 build/signoff/$(1).log | grep -q "^SIGNOFF PASS"
endef

# Release: the release bars at every level, the engine first, on the same build as make
# signoff, then the hand-off views.
.PHONY: release release-engine release-top

release: release-top handoff

release-engine: engine-final engine-gds
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/vamos_engine.toml --release -j $(SIGNOFF_THREADS) > build/signoff/release_vamos_engine.log 2>&1; \
		grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " build/signoff/release_vamos_engine.log
	@tail -n 1 build/signoff/release_vamos_engine.log | grep -q "^SIGNOFF PASS"

release-top: release-engine top-final top-gds
	$(SIGNOFF) run signoff/vamos_canceller.toml --release -j $(SIGNOFF_THREADS) > build/signoff/release_vamos_canceller.log 2>&1; \
		grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " build/signoff/release_vamos_canceller.log
	@tail -n 1 build/signoff/release_vamos_canceller.log | grep -q "^SIGNOFF PASS"

signoff-engine: engine-final engine-gds
	$(call whole_signoff,vamos_engine)

signoff-top: top-final top-gds
	$(call whole_signoff,vamos_canceller)

clean:
	rm -rf build/*
