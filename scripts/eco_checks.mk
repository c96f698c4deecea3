# Release 1.3: ENGINE_STATUS with stray sample words forced into the engines, on the patched
# copy and on a netlist pair, and the mutants of the lines that the RTL patch adds. The bench
# never makes an engine overflow, so only these checks see a 1 in the register.

ECO_TESTS_DIR := build/eco_tests
ENGINE_STATUS_CHECK = scripts/engine_status_check
ENGINE_STATUS_MONITOR := tests/checks/engine_overflow_force.sv
ENGINE_STATUS_FORCE = $(ENGINE_STATUS_CHECK) force --simulator "$(SIM)" --monitor $(ENGINE_STATUS_MONITOR)

# The ECO's routed netlist with the engine's; ECO_STATUS_TOP=$(ECO_DIR)/synth.v and
# ECO_STATUS_ENGINE=$(SYNTH_ENGINE_DIR)/synth.v give the synthesized pair.
ECO_STATUS_TOP ?= $(ECO_DIR)/final.v
ECO_STATUS_ENGINE ?= $(ENGINE_DIR)/final.v

.PHONY: eco-status-rtl eco-status-netlist eco-status-fails eco-mutants eco-mutants-fails

eco-status-rtl: $(ECO_SOURCE_STAMP)
	$(ENGINE_STATUS_FORCE) --bench $(ECO_BENCH_FILES) --rtl $(ECO_IHP_FILES) --out $(ECO_TESTS_DIR)/force_rtl

# The netlists are not prerequisites, so that this target never starts a synthesis. A
# missing netlist fails the check.
eco-status-netlist: $(ECO_SOURCE_STAMP)
	$(ENGINE_STATUS_FORCE) --bench $(ECO_BENCH_FILES) --netlist $(ECO_STATUS_TOP) $(ECO_STATUS_ENGINE) \
		--out $(ECO_TESTS_DIR)/force_netlist

# Engines 1 and 2 swapped where the top hands their flags to the counters, in a copy of the
# patched RTL, release 1.2's snapshot handshake in another copy, which answers a request left
# pending across a core reset before the tables are back, and release 1.2 with its own bench,
# which answers ENGINE_STATUS with ERROR.
ECO_SWAP_DIR := $(ECO_TESTS_DIR)/engines_swapped
ECO_HANDSHAKE_DIR := $(ECO_TESTS_DIR)/handshake_1_2
ECO_RELEASE_DIR := $(ECO_TESTS_DIR)/release_1_2

eco-status-fails: $(ECO_SOURCE_STAMP)
	@rm -rf $(ECO_SWAP_DIR)
	@mkdir -p $(ECO_SWAP_DIR)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SWAP_DIR)/
	@patch -d $(ECO_SWAP_DIR) -p1 -s --no-backup-if-mismatch --fuzz=0 -i $(abspath tests/cases/engine_status_swap/engines_swapped.patch)
	@if $(ENGINE_STATUS_FORCE) --bench $(ECO_BENCH_FILES) --rtl $(patsubst $(ECO_SOURCE)/%,$(ECO_SWAP_DIR)/%,$(ECO_IHP_FILES)) \
		--out $(ECO_SWAP_DIR)/run > $(ECO_SWAP_DIR)/check.log 2>&1; then \
		echo "the force check passed engines 1 and 2 swapped"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check force: ERROR overflow cycle [0-9]+: engine 1, after its stray word: ENGINE_STATUS reads 00000004, expected 00000002$$" \
		$(ECO_SWAP_DIR)/check.log \
		|| { echo "the force check did not fail on engine 1's bit"; tail -n 5 $(ECO_SWAP_DIR)/check.log; exit 1; }
	@rm -rf $(ECO_HANDSHAKE_DIR)
	@mkdir -p $(ECO_HANDSHAKE_DIR)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_HANDSHAKE_DIR)/
	@patch -d $(ECO_HANDSHAKE_DIR) -p1 -s --no-backup-if-mismatch --fuzz=0 -i $(abspath tests/cases/engine_status_handshake/release_1_2_handshake.patch)
	@if $(ENGINE_STATUS_FORCE) --bench $(ECO_BENCH_FILES) --rtl $(patsubst $(ECO_SOURCE)/%,$(ECO_HANDSHAKE_DIR)/%,$(ECO_IHP_FILES)) \
		--out $(ECO_HANDSHAKE_DIR)/run > $(ECO_HANDSHAKE_DIR)/check.log 2>&1; then \
		echo "the force check passed release 1.2's snapshot handshake"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check force: ERROR overflow cycle [0-9]+: written after core_rst_n fell: answered [0-9.]+ core_clk cycles after core_rst_n rose, before the tables could be ready$$" \
		$(ECO_HANDSHAKE_DIR)/check.log \
		|| { echo "the force check did not fail on the early answer"; tail -n 5 $(ECO_HANDSHAKE_DIR)/check.log; exit 1; }
	@mkdir -p $(ECO_RELEASE_DIR)
	@if $(ENGINE_STATUS_FORCE) --bench $(BENCH_FILES) --rtl $(IHP_FILES) --out $(ECO_RELEASE_DIR)/run \
		> $(ECO_RELEASE_DIR)/check.log 2>&1; then \
		echo "the force check passed release 1.2"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check force: ERROR overflow cycle [0-9]+: engine 0, before its stray word: read 060 got hresp 1, expected 0$$" \
		$(ECO_RELEASE_DIR)/check.log \
		|| { echo "the force check did not fail on release 1.2's ERROR"; tail -n 5 $(ECO_RELEASE_DIR)/check.log; exit 1; }

# Each mutant gets the bench's engine_status and ahb_protocol runs and the force check. A
# survivor fails the target unless survivors.txt gives its reason.
ECO_MUTANT_JOBS ?= 1
ECO_MUTANT_CASES := tests/cases/engine_status_mutants
ENGINE_STATUS_MUTANTS = $(ENGINE_STATUS_CHECK) mutants --simulator "$(SIM)" --jobs $(ECO_MUTANT_JOBS) \
	--source $(ECO_SOURCE) --rtl $(ECO_IHP_FILES) --bench $(ECO_BENCH_FILES) --monitor $(ENGINE_STATUS_MONITOR) \
	--added eco/engine_status_rtl.patch --mutants $(ECO_MUTANT_CASES)/mutants.txt

eco-mutants: $(ECO_SOURCE_STAMP)
	$(ENGINE_STATUS_MUTANTS) --survivors $(ECO_MUTANT_CASES)/survivors.txt --runs engine_status ahb_protocol force \
		--out $(ECO_TESTS_DIR)/mutants

# The saturation run never reads ENGINE_STATUS, so a stuck flag must survive it unlisted. A
# survivor listed for a mutant that the runs kill must fail as well.
ECO_MUTANT_FAILS_DIR := $(ECO_TESTS_DIR)/mutants_fails

eco-mutants-fails: $(ECO_SOURCE_STAMP)
	@mkdir -p $(ECO_MUTANT_FAILS_DIR)
	@if $(ENGINE_STATUS_MUTANTS) --survivors $(ECO_MUTANT_CASES)/survivors.txt --runs saturation \
		--only identification_old overflow_bit_0_stuck_0 --out $(ECO_MUTANT_FAILS_DIR)/blind \
		> $(ECO_MUTANT_FAILS_DIR)/blind.log 2>&1; then \
		echo "the mutant check passed a run that does not read ENGINE_STATUS"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: 1 survivors not listed: overflow_bit_0_stuck_0$$" $(ECO_MUTANT_FAILS_DIR)/blind.log \
		|| { echo "the mutant check did not fail on the stuck flag alone"; tail -n 5 $(ECO_MUTANT_FAILS_DIR)/blind.log; exit 1; }
	@if $(ENGINE_STATUS_MUTANTS) --survivors $(ECO_MUTANT_CASES)/stale_survivors.txt --runs ahb_protocol \
		--only identification_old --out $(ECO_MUTANT_FAILS_DIR)/stale > $(ECO_MUTANT_FAILS_DIR)/stale.log 2>&1; then \
		echo "the mutant check passed a listed survivor that is killed"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: listed survivors that are killed: identification_old \(killed by ahb_protocol\)$$" \
		$(ECO_MUTANT_FAILS_DIR)/stale.log \
		|| { echo "the mutant check did not fail on the stale survivor"; tail -n 5 $(ECO_MUTANT_FAILS_DIR)/stale.log; exit 1; }
