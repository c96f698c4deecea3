# Release 1.4's clock gates against their enables in the bench's runs, and the mutants of the
# lines that release 1.4 added for the enables and gates. A gate left open changes no port, so
# every bench run here has the gated edge monitor of scripts/gated_edges.mk beside it.

CLOCK_GATE_DIR := build/clock_gate_tests
CLOCK_GATE_MONITOR = $(GATED_EDGES_MONITOR)
CLOCK_GATE_CASES := tests/cases/clock_gate_mutants
CLOCK_GATE_RUNS ?= workload core_reset backpressure
CLOCK_GATE_JOBS ?= 4

# Each job is one simulation on one thread.
CLOCK_GATE_MUTANTS = $(ENGINE_STATUS_CHECK) mutants --simulator "$(SIM)" --jobs $(CLOCK_GATE_JOBS) \
	--source . --rtl $(IHP_FILES) --bench $(BENCH_FILES) --bench-monitor $(CLOCK_GATE_MONITOR) \
	--added $(CLOCK_GATE_CASES)/release_1_4_rtl.patch --mutants $(CLOCK_GATE_CASES)/mutants.txt

.PHONY: clock-gate-mutants clock-gate-mutants-fails

clock-gate-mutants clock-gate-mutants-fails: TOOL_THREADS = 1

# The runs pass on the RTL with the monitor first, then each mutant gets them. A survivor fails
# the target unless survivors.txt gives its reason.
clock-gate-mutants:
	$(CLOCK_GATE_MUTANTS) --survivors $(CLOCK_GATE_CASES)/survivors.txt --runs $(CLOCK_GATE_RUNS) \
		--out $(CLOCK_GATE_DIR)/mutants

# The chain gate left open shifts zeros through a chain of zeros, so only the monitor sees it.
# Without the monitor it must survive unlisted. A listed survivor that the runs kill must fail
# as well.
CLOCK_GATE_FAILS_DIR := $(CLOCK_GATE_DIR)/mutants_fails
CLOCK_GATE_BLIND = $(ENGINE_STATUS_CHECK) mutants --simulator "$(SIM)" --jobs 1 --source . --rtl $(IHP_FILES) \
	--bench $(BENCH_FILES) --added $(CLOCK_GATE_CASES)/release_1_4_rtl.patch --mutants $(CLOCK_GATE_CASES)/mutants.txt

clock-gate-mutants-fails:
	@mkdir -p $(CLOCK_GATE_FAILS_DIR)
	@if $(CLOCK_GATE_BLIND) --survivors $(CLOCK_GATE_CASES)/survivors.txt --runs workload \
		--only chain_gate_open --out $(CLOCK_GATE_FAILS_DIR)/blind > $(CLOCK_GATE_FAILS_DIR)/blind.log 2>&1; then \
		echo "the mutant check passed the chain gate left open without the monitor"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: 1 survivors not listed: chain_gate_open$$" $(CLOCK_GATE_FAILS_DIR)/blind.log \
		|| { echo "the mutant check did not fail on the open chain gate alone"; tail -n 5 $(CLOCK_GATE_FAILS_DIR)/blind.log; exit 1; }
	@if $(CLOCK_GATE_MUTANTS) --survivors $(CLOCK_GATE_CASES)/stale_survivors.txt --runs workload \
		--only chain_gate_open --out $(CLOCK_GATE_FAILS_DIR)/stale > $(CLOCK_GATE_FAILS_DIR)/stale.log 2>&1; then \
		echo "the mutant check passed a listed survivor that is killed"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: listed survivors that are killed: chain_gate_open \(killed by workload\)$$" \
		$(CLOCK_GATE_FAILS_DIR)/stale.log \
		|| { echo "the mutant check did not fail on the stale survivor"; tail -n 5 $(CLOCK_GATE_FAILS_DIR)/stale.log; exit 1; }
