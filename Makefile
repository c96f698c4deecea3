# vamos_canceller: model tests, sign-off checks, synthesis and layout of both levels

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: all model-test lock bench-engine bench-top early-engine early-top \
	ci ci-flow signoff signoff-engine signoff-top clean

all: engine-place top-place

# model
model-test:
	$(PYTHON) -m pytest -q model

# sign-off checks that need only the sources
lock:
	$(SIGNOFF) lock

bench-engine:
	$(SIGNOFF) run signoff/vamos_engine.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench_engine

bench-top:
	$(SIGNOFF) run signoff/vamos_canceller.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench_top

# constraints and taps before routing
early-engine: $(ENGINE_DIR)/placed.def
	$(SIGNOFF) run signoff/vamos_engine.toml -j $(SIGNOFF_THREADS) --early $(ENGINE_DIR)/placed.def --out build/signoff/early_engine

early-top: $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/vamos_canceller.toml -j $(SIGNOFF_THREADS) --early $(TOP_DIR)/synth.v --out build/signoff/early_top

# CI: each step is a make target, counted by the step runner
CI_STEPS ?= model-test lock bench-engine bench-top engine-place equiv-engine \
	early-engine early-top floorplan-check-engine floorplan-check-fails

ci:
	scripts/ci_steps.sh $(CI_STEPS)

clean:
	rm -rf build/*
