# Release 1.4's clock gates against their enables in the bench's runs, and the mutants of the
# lines that release 1.4 added for the enables and gates. A gate left open changes no port, so
# every bench run here has the gated edge monitor of scripts/gated_edges.mk beside it.

CLOCK_GATE_DIR := build/clock_gate_tests
CLOCK_GATE_MONITOR = $(GATED_EDGES_MONITOR)
CLOCK_GATE_CASES := tests/cases/clock_gate_mutants
CLOCK_GATE_RUNS ?= workload core_reset backpressure
CLOCK_GATE_JOBS ?= 4

# The test enable mutants also run the engine's scan shift simulation on a copy of its placed
# netlist, once as scan-shift-engine runs it and once from a random register state with every
# chain flushed first. The canceller's unit enable is set in reset, so its register holds the
# inverse and a chain of zeros keeps the tap read gate open. Chain 0, which holds it, is
# filled with ones in the second run, so that gate follows its own terms there.
CLOCK_GATE_SHIFT = --netlist $(ENGINE_DIR)/placed.v --chains $(ENGINE_DIR)/scan_chains.txt \
	--shift scan_shift '$(SCAN_SHIFT) $(ENGINE_SHIFT_PORTS)' \
	--shift scan_shift_filled 'scripts/scan_shift_sim --simulator "$(SIM_SHIFT_RANDOM)" \
		$(ENGINE_SHIFT_PORTS) --flush --fill 0=1'

# Each job is one simulation on one thread.
CLOCK_GATE_MUTANTS = $(ENGINE_STATUS_CHECK) mutants --simulator "$(SIM)" --jobs $(CLOCK_GATE_JOBS) \
	--source . --rtl $(IHP_FILES) --bench $(BENCH_FILES) --bench-monitor $(CLOCK_GATE_MONITOR) \
	--added $(CLOCK_GATE_CASES)/release_1_4_rtl.patch --mutants $(CLOCK_GATE_CASES)/mutants.txt $(CLOCK_GATE_SHIFT)

.PHONY: clock-gate-mutants clock-gate-mutants-fails

clock-gate-mutants clock-gate-mutants-fails: TOOL_THREADS = 1

# The runs pass on the RTL with the monitor first, then each mutant gets them. A survivor fails
# the target unless survivors.txt gives its reason.
clock-gate-mutants: $(ENGINE_DIR)/placed.v
	$(CLOCK_GATE_MUTANTS) --survivors $(CLOCK_GATE_CASES)/survivors.txt --runs $(CLOCK_GATE_RUNS) \
		--out $(CLOCK_GATE_DIR)/mutants

# The chain gate left open shifts zeros through a chain of zeros, so only the monitor sees it.
# Without the monitor it must survive unlisted. A listed survivor that the runs kill must fail
# as well, whether a bench run or the shift run kills it. A test enable mutant whose cells
# match no gate, a count other than expected or another wrapper must stop the check before
# any run.
CLOCK_GATE_FAILS_DIR := $(CLOCK_GATE_DIR)/mutants_fails
CLOCK_GATE_BLIND = $(ENGINE_STATUS_CHECK) mutants --simulator "$(SIM)" --jobs 1 --source . --rtl $(IHP_FILES) \
	--bench $(BENCH_FILES) --added $(CLOCK_GATE_CASES)/release_1_4_rtl.patch --mutants $(CLOCK_GATE_CASES)/mutants.txt

clock-gate-mutants-fails: $(ENGINE_DIR)/placed.v
	@mkdir -p $(CLOCK_GATE_FAILS_DIR)
	@if $(CLOCK_GATE_BLIND) --survivors $(CLOCK_GATE_CASES)/survivors.txt --runs workload \
		--only chain_gate_open --out $(CLOCK_GATE_FAILS_DIR)/blind > $(CLOCK_GATE_FAILS_DIR)/blind.log 2>&1; then \
		echo "the mutant check passed the chain gate left open without the monitor"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: 1 survivors not listed: chain_gate_open$$" $(CLOCK_GATE_FAILS_DIR)/blind.log \
		|| { echo "the mutant check did not fail on the open chain gate alone"; tail -n 5 $(CLOCK_GATE_FAILS_DIR)/blind.log; exit 1; }
	@if $(CLOCK_GATE_MUTANTS) --survivors $(CLOCK_GATE_CASES)/stale_survivors.txt --runs workload \
		--only estimator_gate_test_closed chain_gate_open --out $(CLOCK_GATE_FAILS_DIR)/stale \
		> $(CLOCK_GATE_FAILS_DIR)/stale.log 2>&1; then \
		echo "the mutant check passed a listed survivor that is killed"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: listed survivors that are killed: estimator_gate_test_closed \(killed by scan_shift\), chain_gate_open \(killed by workload\)$$" \
		$(CLOCK_GATE_FAILS_DIR)/stale.log \
		|| { echo "the mutant check did not fail on the stale survivors"; tail -n 5 $(CLOCK_GATE_FAILS_DIR)/stale.log; exit 1; }
	@if $(CLOCK_GATE_MUTANTS:$(CLOCK_GATE_CASES)/mutants.txt=$(CLOCK_GATE_CASES)/shift_faults.txt) --runs workload \
		--out $(CLOCK_GATE_FAILS_DIR)/cells > $(CLOCK_GATE_FAILS_DIR)/cells.log 2>&1; then \
		echo "the mutant check passed test enable mutants whose cells are named wrongly"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: netlist mutants that do not apply: estimator_gate_test_unmatched \(u_estimator\.u_clock_gate\.u_latch matches 0 cells, 1 expected\); product_gate_test_miscounted \(u_mac_array\.g_lane\[\*\]\.u_product_gate\.u_cell matches 7 cells, 8 expected\); estimator_gate_test_elsewhere \(the line is in clock_gate u_clock_gate, and u_estimator\.u_window_gate\.u_cell names no cell of it\)$$" \
		$(CLOCK_GATE_FAILS_DIR)/cells.log \
		|| { echo "the mutant check did not stop on the wrongly named cells"; tail -n 5 $(CLOCK_GATE_FAILS_DIR)/cells.log; exit 1; }
