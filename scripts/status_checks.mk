# ENGINE_STATUS with stray sample words forced into the engines, on the RTL and on a netlist
# pair, and the mutants of the lines that release 1.3 added. The bench never makes an engine
# overflow, so only these checks see a 1 in the register.

STATUS_TESTS_DIR := build/status_tests
ENGINE_STATUS_CHECK = scripts/engine_status_check
ENGINE_STATUS_MONITOR := tests/checks/engine_overflow_force.sv
ENGINE_STATUS_FORCE = $(ENGINE_STATUS_CHECK) force --simulator "$(SIM)" --monitor $(ENGINE_STATUS_MONITOR)

# The top's routed netlist with the engine's; STATUS_TOP=$(TOP_DIR)/synth.v and
# STATUS_ENGINE=$(SYNTH_ENGINE_DIR)/synth.v give the synthesized pair.
STATUS_TOP ?= $(TOP_DIR)/final.v
STATUS_ENGINE ?= $(ENGINE_DIR)/final.v

.PHONY: status-rtl status-netlist status-fails status-mutants status-mutants-fails

status-rtl:
	$(ENGINE_STATUS_FORCE) --bench $(BENCH_FILES) --rtl $(IHP_FILES) --out $(STATUS_TESTS_DIR)/force_rtl

# The netlists are not prerequisites, so that this target never starts a synthesis. A
# missing netlist fails the check.
status-netlist:
	$(ENGINE_STATUS_FORCE) --bench $(BENCH_FILES) --netlist $(STATUS_TOP) $(STATUS_ENGINE) \
		--out $(STATUS_TESTS_DIR)/force_netlist

# Engines 1 and 2 swapped where the top hands their flags to the counters, in a copy of the
# RTL, release 1.2's snapshot handshake in another copy, which answers a request left
# pending across a core reset before the tables are back, and release 1.2's RTL, whose ID
# reads version 1 and which the bench stops at its first read.
STATUS_SWAP_DIR := $(STATUS_TESTS_DIR)/engines_swapped
STATUS_HANDSHAKE_DIR := $(STATUS_TESTS_DIR)/handshake_1_2
STATUS_RELEASE_DIR := $(STATUS_TESTS_DIR)/release_1_2

status-fails:
	@rm -rf $(STATUS_SWAP_DIR)
	@mkdir -p $(STATUS_SWAP_DIR)
	@cp -r rtl $(STATUS_SWAP_DIR)/
	@patch -d $(STATUS_SWAP_DIR) -p1 -s --no-backup-if-mismatch --fuzz=0 -i $(abspath tests/cases/engine_status_swap/engines_swapped.patch)
	@if $(ENGINE_STATUS_FORCE) --bench $(BENCH_FILES) --rtl $(patsubst rtl/%,$(STATUS_SWAP_DIR)/rtl/%,$(IHP_FILES)) \
		--out $(STATUS_SWAP_DIR)/run > $(STATUS_SWAP_DIR)/check.log 2>&1; then \
		echo "the force check passed engines 1 and 2 swapped"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check force: ERROR overflow cycle [0-9]+: engine 1, after its stray word: ENGINE_STATUS reads 00000004, expected 00000002$$" \
		$(STATUS_SWAP_DIR)/check.log \
		|| { echo "the force check did not fail on engine 1's bit"; tail -n 5 $(STATUS_SWAP_DIR)/check.log; exit 1; }
	@rm -rf $(STATUS_HANDSHAKE_DIR)
	@mkdir -p $(STATUS_HANDSHAKE_DIR)
	@cp -r rtl $(STATUS_HANDSHAKE_DIR)/
	@patch -d $(STATUS_HANDSHAKE_DIR) -p1 -s --no-backup-if-mismatch --fuzz=0 -i $(abspath tests/cases/engine_status_handshake/release_1_2_handshake.patch)
	@if $(ENGINE_STATUS_FORCE) --bench $(BENCH_FILES) --rtl $(patsubst rtl/%,$(STATUS_HANDSHAKE_DIR)/rtl/%,$(IHP_FILES)) \
		--out $(STATUS_HANDSHAKE_DIR)/run > $(STATUS_HANDSHAKE_DIR)/check.log 2>&1; then \
		echo "the force check passed release 1.2's snapshot handshake"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check force: ERROR overflow cycle [0-9]+: written as core_rst_n falls: answered [0-9.]+ core_clk cycles after core_rst_n rose, before the tables could be ready$$" \
		$(STATUS_HANDSHAKE_DIR)/check.log \
		|| { echo "the force check did not fail on the early answer"; tail -n 5 $(STATUS_HANDSHAKE_DIR)/check.log; exit 1; }
	@rm -rf $(STATUS_RELEASE_DIR)
	@mkdir -p $(STATUS_RELEASE_DIR)
	@cp -r rtl $(STATUS_RELEASE_DIR)/
	@patch -d $(STATUS_RELEASE_DIR) -p1 -R -s --no-backup-if-mismatch --fuzz=0 -i $(abspath $(STATUS_ADDED))
	@if $(ENGINE_STATUS_FORCE) --bench $(BENCH_FILES) --rtl $(patsubst rtl/%,$(STATUS_RELEASE_DIR)/rtl/%,$(IHP_FILES)) --out $(STATUS_RELEASE_DIR)/run \
		> $(STATUS_RELEASE_DIR)/check.log 2>&1; then \
		echo "the force check passed release 1.2"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check force: ERROR bench cycle [0-9]+: first read after hresetn: hresp 0 hrdata 56414d01$$" \
		$(STATUS_RELEASE_DIR)/check.log \
		|| { echo "the force check did not fail on release 1.2's ID"; tail -n 5 $(STATUS_RELEASE_DIR)/check.log; exit 1; }

# Each mutant gets the bench's engine_status and ahb_protocol runs and the force check. A
# survivor fails the target unless survivors.txt gives its reason.
STATUS_MUTANT_JOBS ?= 1
STATUS_MUTANT_CASES := tests/cases/engine_status_mutants
STATUS_ADDED := $(STATUS_MUTANT_CASES)/release_1_3_rtl.patch
ENGINE_STATUS_MUTANTS = $(ENGINE_STATUS_CHECK) mutants --simulator "$(SIM)" --jobs $(STATUS_MUTANT_JOBS) \
	--source . --rtl $(IHP_FILES) --bench $(BENCH_FILES) --monitor $(ENGINE_STATUS_MONITOR) \
	--added $(STATUS_ADDED) --mutants $(STATUS_MUTANT_CASES)/mutants.txt

status-mutants:
	$(ENGINE_STATUS_MUTANTS) --survivors $(STATUS_MUTANT_CASES)/survivors.txt --runs engine_status ahb_protocol force \
		--out $(STATUS_TESTS_DIR)/mutants

# The saturation run never reads ENGINE_STATUS, so a stuck flag must survive it unlisted. A
# survivor listed for a mutant that the runs kill must fail as well.
STATUS_MUTANT_FAILS_DIR := $(STATUS_TESTS_DIR)/mutants_fails

status-mutants-fails:
	@mkdir -p $(STATUS_MUTANT_FAILS_DIR)
	@if $(ENGINE_STATUS_MUTANTS) --survivors $(STATUS_MUTANT_CASES)/survivors.txt --runs saturation \
		--only identification_old overflow_bit_0_stuck_0 --out $(STATUS_MUTANT_FAILS_DIR)/blind \
		> $(STATUS_MUTANT_FAILS_DIR)/blind.log 2>&1; then \
		echo "the mutant check passed a run that does not read ENGINE_STATUS"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: 1 survivors not listed: overflow_bit_0_stuck_0$$" $(STATUS_MUTANT_FAILS_DIR)/blind.log \
		|| { echo "the mutant check did not fail on the stuck flag alone"; tail -n 5 $(STATUS_MUTANT_FAILS_DIR)/blind.log; exit 1; }
	@if $(ENGINE_STATUS_MUTANTS) --survivors $(STATUS_MUTANT_CASES)/stale_survivors.txt --runs ahb_protocol \
		--only identification_old --out $(STATUS_MUTANT_FAILS_DIR)/stale > $(STATUS_MUTANT_FAILS_DIR)/stale.log 2>&1; then \
		echo "the mutant check passed a listed survivor that is killed"; exit 1; \
	fi
	@grep -E "^FAIL engine_status_check mutants: listed survivors that are killed: identification_old \(killed by ahb_protocol\)$$" \
		$(STATUS_MUTANT_FAILS_DIR)/stale.log \
		|| { echo "the mutant check did not fail on the stale survivor"; tail -n 5 $(STATUS_MUTANT_FAILS_DIR)/stale.log; exit 1; }
