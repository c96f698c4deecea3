# Checks of our own beside sign-off, each printing PASS or FAIL with its figure. Each
# *-fails target passes only when its check fails on the small faulty input in tests/cases.

CHECKS_DIR := build/checks
SIGNOFF_RUNS ?= build/signoff
STA ?= sta -threads $(TOOL_THREADS)
XSTATE_AFTER ?= 8000
BENCH_FILES := $(sort $(wildcard tb/*.sv))

.PHONY: checks checks-fail-cases xstate-check xstate-check-fails sky130-slack sky130-slack-fails

checks: xstate-check flat-timing sky130-slack netlist-identity check-power mutant-proofs \
	mutant-proofs-visible-fails unit-benches mutant-trace mutant-trace-survivors antenna-strict \
	clock-gate-mutants
checks-fail-cases: xstate-check-fails flat-timing-fails sky130-slack-fails netlist-identity-fails check-power-fails \
	mutant-proofs-fails unit-benches-fails mutant-trace-fails antenna-strict-fails power-corners-fails \
	bench-mutants-fails worst-endpoints-fails kit-views-fails signoff-power-fails status-fails status-mutants-fails \
	power-units-fails memory-access-fails clock-groups-fails stage-power-fails \
	gated-edges-fails clock-gate-mutants-fails schedule-monitors-fails

# four-state run of the shipped RTL from power-up through the workload's first bursts
XSTATE_RUN = scripts/xstate_check --simulator "$(SIM)" --monitor tests/checks/xstate_monitor.sv \
	--test workload --from-edge 8 --after-release $(XSTATE_AFTER)
XSTATE = $(XSTATE_RUN) --rtl $(IHP_FILES) --bench $(BENCH_FILES)

xstate-check:
	$(XSTATE) --out $(CHECKS_DIR)/xstate

# The egress output register loses its reset in a copy of release 1.2's RTL, whose paths the
# case's patch names.
xstate-check-fails:
	@mkdir -p $(CHECKS_DIR)/xstate_unreset
	@if $(XSTATE_RUN) --rtl $(IHP_FILES) --bench $(BENCH_FILES) --patch tests/cases/xstate_unreset/reorder_buffer.patch \
		--out $(CHECKS_DIR)/xstate_unreset > $(CHECKS_DIR)/xstate_unreset/check.log 2>&1; then \
		echo "xstate check passed an output register without reset"; exit 1; \
	fi
	@grep -E "^xstate: egress_valid .* unknown (to the end|at [1-9])" $(CHECKS_DIR)/xstate_unreset/check.log \
		|| { echo "the check did not fail on egress_valid"; tail -n 20 $(CHECKS_DIR)/xstate_unreset/check.log; exit 1; }
	@grep "^FAIL xstate" $(CHECKS_DIR)/xstate_unreset/check.log

# setup, recovery, removal and hold of the buffered sky130 reference at 85 MHz, timed in sta
SKY130_SLACK = scripts/sky130_slack --sta "$(STA)" --sdc $(SKY130_SDC)

sky130-slack: $(SKY130_REFERENCE)
	$(SKY130_SLACK) --netlist $< --reports $(SYNTH_SKY130_DIR)/synth/reports --out $(CHECKS_DIR)/sky130_slack

# Stand-in netlists with the top's ports, a reset synchronizer and registers on both clocks.
# In sky130_slow_path one register-to-register path runs through 16 delay cells, and in
# sky130_slow_reset the core reset does. Each must fail on its own check alone.
sky130-slack-fails:
	@for entry in sky130_slow_path:setup sky130_slow_reset:recovery; do \
		name=$${entry%%:*}; check=$${entry##*:}; log=$(CHECKS_DIR)/$$name/check.log; \
		mkdir -p $(CHECKS_DIR)/$$name; \
		if $(SKY130_SLACK) --netlist tests/cases/$$name/synth.v --out $(CHECKS_DIR)/$$name > $$log 2>&1; then \
			echo "slack check passed $$name"; exit 1; \
		fi; \
		grep -E "^FAIL sky130_slack: negative slack at 85 MHz, ss_100C_1v60: $$check core_clk -[0-9.]+ ns$$" $$log \
			|| { echo "the check did not fail on $$check alone in $$name"; tail -n 20 $$log; exit 1; }; \
	done

# soft-decision streams of the IHP netlists and the buffered sky130 reference over the
# workload, word for word
IDENTITY = scripts/netlist_identity
IDENTITY_RUN = $(IDENTITY) run --simulator "$(SIM)" --bench $(BENCH_FILES) \
	--monitor tests/checks/egress_capture.sv --test workload
IDENTITY_DIR := $(CHECKS_DIR)/identity

.PHONY: netlist-identity netlist-identity-fails

# The IHP side is the synthesized pair of levels, which sign-off proves equal to the layouts.
$(IDENTITY_DIR)/ihp/egress_stream.txt: $(call content,$(TOP_DIR)/synth.v $(SYNTH_ENGINE_DIR)/synth.v \
		tests/checks/egress_capture.sv $(BENCH_FILES) tests/cases/workload.program.hex)
	$(IDENTITY_RUN) --kit ihp --netlist $(TOP_DIR)/synth.v $(SYNTH_ENGINE_DIR)/synth.v --out $(dir $@)

$(IDENTITY_DIR)/sky130/egress_stream.txt: $(call content,$(SKY130_REFERENCE) \
		tests/checks/egress_capture.sv $(BENCH_FILES) tests/cases/workload.program.hex)
	$(IDENTITY_RUN) --kit sky130 --netlist $(SKY130_REFERENCE) --out $(dir $@)

netlist-identity: $(IDENTITY_DIR)/ihp/egress_stream.txt $(IDENTITY_DIR)/sky130/egress_stream.txt
	$(IDENTITY) compare --ihp $(IDENTITY_DIR)/ihp/egress_stream.txt --sky130 $(IDENTITY_DIR)/sky130/egress_stream.txt \
		--expected tests/cases/workload.egress.hex

# Eight words of a burst, where the sky130 stream has one soft value a step off.
netlist-identity-fails:
	@mkdir -p $(CHECKS_DIR)/identity_mismatch
	@if $(IDENTITY) compare --ihp tests/cases/identity_mismatch/ihp.txt --sky130 tests/cases/identity_mismatch/sky130.txt \
		--expected tests/cases/identity_mismatch/expected.hex > $(CHECKS_DIR)/identity_mismatch/check.log 2>&1; then \
		echo "identity check passed streams that differ"; exit 1; \
	fi
	@grep -E "^FAIL netlist_identity: ihp and sky130 differ in 1 words; sky130 and expected differ in 1 words$$" \
		$(CHECKS_DIR)/identity_mismatch/check.log \
		|| { echo "the check did not fail on the changed word"; cat $(CHECKS_DIR)/identity_mismatch/check.log; exit 1; }

# Grid currents against the technology LEF's DC limits, and the engines' drop added to the
# top's, from the drop analysis files of each level's sign-off run. Sign-off analyses the
# supply at its typical corner, 1.20 V.
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LEFS := $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	$(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECK_POWER = $(PYTHON) scripts/check_power.py --supply 1.20 --share 1.0 --total 2.0

.PHONY: check-power check-power-fails

check-power:
	$(CHECK_POWER) --level vamos_engine $(SIGNOFF_RUNS)/vamos_engine $(ENGINE_DIR)/final.def \
		--level vamos_canceller $(SIGNOFF_RUNS)/vamos_canceller $(TOP_DIR)/final.def \
		--macro-lef $(POWER_LEFS) $(ENGINE_DIR)/vamos_engine.lef \
		--stack vamos_canceller vamos_engine 'u_engine_*'

# A block and a top with one via stack each. The good files pass; in the other set a block
# rail carries 0.6 mA on 0.44 um and the top drops 25 mV at the block.
POWER_CASE := tests/cases/power_grid
check-power-fails:
	@mkdir -p $(CHECKS_DIR)/power_grid
	@for set in good over; do \
		$(CHECK_POWER) --level block $(POWER_CASE)/$$set/block $(POWER_CASE)/block.def \
			--level top $(POWER_CASE)/$$set/top $(POWER_CASE)/top.def --macro-lef $(POWER_CASE)/tiny_block.lef \
			--stack top block 'u_engine_*' > $(CHECKS_DIR)/power_grid/$$set.log 2>&1; \
		echo $$? > $(CHECKS_DIR)/power_grid/$$set.status; \
	done
	@grep -q "^PASS check_power" $(CHECKS_DIR)/power_grid/good.log \
		|| { echo "the power check failed on the good grid"; tail -n 5 $(CHECKS_DIR)/power_grid/good.log; exit 1; }
	@if [ "$$(cat $(CHECKS_DIR)/power_grid/over.status)" = 0 ]; then \
		echo "power check passed a rail over its limit"; exit 1; \
	fi
	@grep -E "^FAIL check_power: block VDD Metal1 at 136% of its limit; VDD drops 2.29% through top and block" \
		$(CHECKS_DIR)/power_grid/over.log \
		|| { echo "the check did not fail on the rail and the drop"; tail -n 5 $(CHECKS_DIR)/power_grid/over.log; exit 1; }

# Flat timing of the top and its four engines in both modes at slow and fast, beside each
# level timed alone. It reads the sign-off runs where they hold parasitics, else the flow's
# finish stage, else the placed databases with estimated wires, and the report says which.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_STAGE ?= $(if $(wildcard $(SIGNOFF_RUNS)/vamos_canceller/parasitics/*.spef),signoff,$(if $(wildcard $(TOP_DIR)/final.v),final,placed))
FLAT_RUN = FLAT_STAGE=$(FLAT_STAGE) FLAT_OUT=$(FLAT_DIR) ENGINE_DIR=$(ENGINE_DIR) TOP_DIR=$(TOP_DIR) SIGNOFF_DIR=$(SIGNOFF_RUNS) \
	FLAT_TOP_RUN=vamos_canceller $(PNR) scripts/flat_timing.tcl

# flat_sessions: runner, folder, scopes
define flat_sessions
	@rm -rf $(2)/results $(2)/logs
	@mkdir -p $(2)/logs
	@missing=0; \
	for corner in slow fast; do for mode in func shift; do for scope in $(3); do \
		log=$(2)/logs/$${scope}_$${mode}_$${corner}.log; \
		if ! FLAT_SCOPE=$$scope FLAT_CORNER=$$corner FLAT_MODE=$$mode $(1) > $$log 2>&1; then \
			echo "flat timing: $$scope in $$mode at $$corner did not run"; tail -n 3 $$log; missing=1; \
		fi; \
	done; done; done; \
	FLAT_SCOPE=report $(1) 2>&1 | grep -v "^generated-by"; status=$${PIPESTATUS[0]}; \
	if [ $$missing -ne 0 ]; then echo "FAIL flat_timing: some sessions did not run"; exit 1; fi; \
	exit $$status
endef

.PHONY: flat-timing flat-timing-fails

# Release 1.2 holds flat setup in func at slow to at least 0.10 ns.
FLAT_SETUP_GOAL ?= 0.10

flat-timing:
	$(call flat_sessions,FLAT_SETUP_GOAL=$(FLAT_SETUP_GOAL) $(FLAT_RUN),$(FLAT_DIR),vamos_engine vamos_canceller flat)

# A top register drives an engine input whose register is clocked through six buffers,
# while the engine's constraints count on 0.8 ns of hold from the top. The engine alone
# meets hold and the flat run must not.
FLAT_CASE := tests/cases/flat_timing_skew
FLAT_CASE_DIR := $(CHECKS_DIR)/flat_timing_skew
FLAT_CASE_RUN = FLAT_STAGE=final FLAT_PORT_REFERENCE=flat FLAT_OUT=$(FLAT_CASE_DIR) ENGINE_DIR=$(FLAT_CASE)/engine TOP_DIR=$(FLAT_CASE)/top \
	FLAT_SDC_DIR=$(FLAT_CASE)/constraints $(PNR) scripts/flat_timing.tcl

flat-timing-fails:
	@mkdir -p $(FLAT_CASE_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-case > $(FLAT_CASE_DIR)/check.log 2>&1; then \
		echo "flat timing passed a hold miss across the engine's edge"; exit 1; \
	fi
	@grep -E "^func +fast +hold +-0\.[0-9]+ +0\.[0-9]+ " $(FLAT_CASE_DIR)/check.log \
		|| { echo "the engine alone did not pass, or flat did not fail, on hold"; tail -n 20 $(FLAT_CASE_DIR)/check.log; exit 1; }
	@grep "^FAIL flat_timing: flat hold" $(FLAT_CASE_DIR)/check.log
	@if FLAT_SCOPE=report FLAT_SETUP_GOAL=5.0 $(FLAT_CASE_RUN) > $(FLAT_CASE_DIR)/goal.log 2>&1; then \
		echo "flat timing passed 4.387 ns of setup against a goal of 5 ns"; exit 1; \
	fi
	@grep -E "^FAIL flat_timing: .*flat setup 4\.387 ns in func at slow, below the goal of 5\.0 ns" $(FLAT_CASE_DIR)/goal.log \
		|| { echo "the flat check did not fail on the setup goal"; tail -n 3 $(FLAT_CASE_DIR)/goal.log; exit 1; }

.PHONY: flat-timing-case
flat-timing-case:
	$(call flat_sessions,$(FLAT_CASE_RUN),$(FLAT_CASE_DIR),vamos_engine flat)

# Sequential equivalence of the RTL with each surviving mutant that changes nothing at the
# ports (see the verification plan, Mutants). Each case holds the mutation as a patch, the
# module at whose ports it is proved and the signals left free to differ.
MUTANT_PROOF = scripts/mutant_proof
MUTANT_PROOFS := coefficient_read_always burst_store_0_read_always
MUTANT_DIR := $(CHECKS_DIR)/mutants

.PHONY: mutant-proofs mutant-proofs-fails mutant-proofs-visible-fails

mutant-proofs:
	@status=0; for case in $(MUTANT_PROOFS); do \
		$(MUTANT_PROOF) --case tests/cases/mutants/$$case --out $(MUTANT_DIR)/$$case || status=1; \
	done; exit $$status

# mutant_fails: case, the failure expected
define mutant_fails
	@if $(MUTANT_PROOF) --case tests/cases/mutants/$(1) --out $(MUTANT_DIR)/$(1) > $(MUTANT_DIR)/$(1).log 2>&1; then \
		echo "mutant proof passed the faulty case $(1)"; exit 1; \
	fi
	@grep -E "^FAIL mutant_proof $(1): $(2)" $(MUTANT_DIR)/$(1).log \
		|| { echo "mutant proof did not fail on $(1) as expected"; tail -n 5 $(MUTANT_DIR)/$(1).log; exit 1; }
endef

# The solver's element 1 takes the factor two rows down instead of one, so its operands
# change. A guard that claims ingress never writes the store in process, even while the engine
# waits for it to fill, must fail its invariant. The solver writing the low half of each word
# inverted changes nothing but the coefficient store's contents, so it must fail on the write.
mutant-proofs-fails:
	@mkdir -p $(MUTANT_DIR)
	@if $(MUTANT_PROOF) --case tests/cases/mutants/solver_element_next --out $(MUTANT_DIR)/solver_element_next \
		> $(MUTANT_DIR)/solver_element_next.log 2>&1; then \
		echo "mutant proof passed a fault that changes the solver's operands"; exit 1; \
	fi
	@grep -E "^FAIL mutant_proof solver_element_next: [0-9]+ of [0-9]+ paired bits not proved equal; at the ports: .*operand_a" \
		$(MUTANT_DIR)/solver_element_next.log \
		|| { echo "the proof did not fail on the solver's operands"; tail -n 5 $(MUTANT_DIR)/solver_element_next.log; exit 1; }
	$(call mutant_fails,burst_store_0_ingress_never,invariant ingress of the RTL fails in cycle [0-9]+ from zeros)
	$(call mutant_fails,solver_write_inverted,[0-9]+ of [0-9]+ paired bits not proved equal; at the ports: none; inside: u_solver.store_write_data)

# Burst store 0 that never reads must fail the step through the true guard. Its step takes
# about 12 minutes, so it runs with the checks and not in CI.
mutant-proofs-visible-fails:
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_fails,burst_store_0_read_never,[0-9]+ of [0-9]+ paired bits not proved equal)

# The top's feed points in its sign-off configuration must be those of the routed top.
POWER_SOURCES = $(PYTHON) scripts/power_sources.py
POWER_SOURCES_FILE := signoff/vamos_canceller.sources.toml
.PHONY: power-sources power-sources-check power-sources-fails

power-sources: $(TOP_DIR)/final.odb
	$(POWER_SOURCES) --def $(TOP_DIR)/final.def --out $(POWER_SOURCES_FILE)

power-sources-check: $(TOP_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)/power_sources
	@$(POWER_SOURCES) --def $(TOP_DIR)/final.def --out $(CHECKS_DIR)/power_sources/sources.toml
	@if cmp -s $(CHECKS_DIR)/power_sources/sources.toml $(POWER_SOURCES_FILE); then \
		echo "PASS power_sources: $(POWER_SOURCES_FILE) matches the routed top"; \
	else \
		echo "FAIL power_sources: $(POWER_SOURCES_FILE) differs from the routed top (make power-sources)"; exit 1; \
	fi

# The top's straps moved up by one pitch in a copy of its DEF.
power-sources-fails: $(TOP_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)/power_sources_moved
	@$(PYTHON) -c 'import re, sys; shift = lambda m: "%s%d%s%d )" % (m.group(1), int(m.group(2)) + 60000, m.group(3), int(m.group(4)) + 60000); \
		sys.stdout.write(re.sub(r"(TopMetal2 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+) \)", shift, sys.stdin.read()))' \
		< $(TOP_DIR)/final.def > $(CHECKS_DIR)/power_sources_moved/final.def
	@$(POWER_SOURCES) --def $(CHECKS_DIR)/power_sources_moved/final.def --out $(CHECKS_DIR)/power_sources_moved/sources.toml \
		|| { echo "the feed-point script did not run on the moved grid"; exit 1; }
	@if cmp -s $(CHECKS_DIR)/power_sources_moved/sources.toml $(POWER_SOURCES_FILE); then \
		echo "the feed-point check passed a moved grid"; exit 1; \
	fi
	@echo "feed points of the moved grid differ from the committed ones, as they must"

# Unit benches at a module's own ports: the one-port store wrapper with each kit's macro model,
# and the burst bank (see the verification plan, Mutants). Each runs three seeds.
UNIT_BENCH = scripts/unit_bench --simulator "$(SIM)"
UNIT_BENCHES := store_ihp store_sky130 burst_bank solver equalizer core_pulse
UNIT_DIR := $(CHECKS_DIR)/units

.PHONY: unit-benches unit-benches-fails

unit-benches:
	@status=0; for bench in $(UNIT_BENCHES); do \
		$(UNIT_BENCH) --bench $$bench --out $(UNIT_DIR)/$$bench || status=1; \
	done; exit $$status

# unit_fails: bench, mutation case, the first failure expected
define unit_fails
	@mkdir -p $(UNIT_DIR)
	@if $(UNIT_BENCH) --bench $(1) --seeds 1 --patch tests/cases/mutants/$(2)/mutation.patch \
		--out $(UNIT_DIR)/$(2) > $(UNIT_DIR)/$(2).log 2>&1; then \
		echo "unit bench $(1) passed the mutant $(2)"; exit 1; \
	fi
	@grep -E "^FAIL unit_bench $(1): seed 1: exit 1, .*first: $(3)" $(UNIT_DIR)/$(2).log \
		|| { echo "unit bench $(1) did not fail on $(2) as expected"; tail -n 5 $(UNIT_DIR)/$(2).log; exit 1; }
endef

# The store's read enable stuck at 1, and the burst bank's take that no longer marks its store
# taken: the two mutants that the top's bench does not catch. The solver's first update one
# cycle early and its back substitution reading on past column 0, both against the model's
# store ports. The equalizer's sample read enable stuck at 1, which the
# top's bench does not catch either. The equalizer's clock gate with its enable tied to 0.
# The bus side blind to core_rst_n until the core's tables_ready has crossed, as in release 1.4.
unit-benches-fails:
	$(call unit_fails,store_ihp,store_read_always,read_data [0-9a-f]+. expected [0-9a-f]+)
	$(call unit_fails,burst_bank,bank_take_keeps_free,job_ready while no store is free)
	$(call unit_fails,solver,solver_factor_gap,burst_5db: cycle [0-9]+: store ports read 1 [0-9]+ write 1 [0-9]+. the schedule has read 0 0)
	$(call unit_fails,solver,solver_back_stop,burst_5db: cycle [0-9]+: store ports read 1)
	$(call unit_fails,equalizer,sample_read_always,sample read of word [0-9]+ while idle)
	$(call unit_fails,equalizer,equalizer_gate_closed,trellis port not zero while idle)
	$(call unit_fails,core_pulse,core_reset_unseen,pulse at [0-9]+/1000 after core_clk edge [12], first hclk edge [0-9.]+ ns after the release, address phase [12]: write to 00[8c] got OKAY)

# The burst bank's take that no longer marks its store taken, in engine 3 alone, against the
# RTL: every top output at every clock edge of the bench's runs, eight seeds each (see the
# verification plan, Mutants). About 5 minutes.
MUTANT_TRACE = scripts/mutant_trace --simulator "$(SIM)" --rtl $(IHP_FILES) \
	--bench $(BENCH_FILES) tests/checks/port_trace.sv --jobs 3 \
	--patch tests/cases/mutants/bank_take_keeps_free/mutation.patch
TRACE_RUNS := workload backpressure commit_strobe core_reset first_access hreset malformed saturation ahb_protocol

.PHONY: mutant-trace mutant-trace-fails

mutant-trace:
	$(MUTANT_TRACE) --engine 3 --runs $(TRACE_RUNS) --seeds 1 2 3 4 5 6 7 8 --out $(CHECKS_DIR)/mutant_trace

# The same mutation in engine 0, which the scheduler prefers, must change the outputs.
mutant-trace-fails:
	@mkdir -p $(CHECKS_DIR)
	@if $(MUTANT_TRACE) --engine 0 --runs workload --out $(CHECKS_DIR)/mutant_trace_engine_0 \
		> $(CHECKS_DIR)/mutant_trace_engine_0.log 2>&1; then \
		echo "the trace comparison passed the mutation in engine 0"; exit 1; \
	fi
	@grep -E "^FAIL mutant_trace bank_take_keeps_free in engine 0: workload seed 1: first difference at line [0-9]+" \
		$(CHECKS_DIR)/mutant_trace_engine_0.log \
		|| { echo "the trace comparison did not fail on engine 0"; tail -n 5 $(CHECKS_DIR)/mutant_trace_engine_0.log; exit 1; }

# Antenna rules on the top's merged GDS, with a diode counted only from the layer that joins
# it to the gate, so that a net across an engine's edge whose diode stands on the other side
# is judged as it is etched. The kit's rules judge such a net with the diode (see the
# integration notes, Antennas). About half an hour on one core.
ANTENNA_STRICT = scripts/antenna_strict --threads $(TOOL_THREADS)
ANTENNA_CASE_DIR := $(CHECKS_DIR)/antenna_late_diode

.PHONY: antenna-strict antenna-strict-fails

antenna-strict: $(TOP_DIR)/final.gds
	$(ANTENNA_STRICT) --gds $< --top vamos_canceller --out $(CHECKS_DIR)/antenna_strict

# An inverter on a 200 um Metal2 wire whose diode only Metal3 joins: the kit's rules pass
# it, and this check must fail it from Metal2 up.
antenna-strict-fails:
	@mkdir -p $(ANTENNA_CASE_DIR)
	@$(PYTHON) tests/cases/antenna_late_diode/make_case.py $(ANTENNA_CASE_DIR)
	@$(ANTENNA_STRICT) --as-kit --gds $(ANTENNA_CASE_DIR)/antenna_late_diode.gds --top antenna_late_diode \
		--out $(ANTENNA_CASE_DIR)/kit || { echo "the kit's rules were expected to pass the case"; exit 1; }
	@if $(ANTENNA_STRICT) --gds $(ANTENNA_CASE_DIR)/antenna_late_diode.gds --top antenna_late_diode \
		--out $(ANTENNA_CASE_DIR)/strict > $(ANTENNA_CASE_DIR)/strict.log 2>&1; then \
		echo "the strict antenna check passed a diode that only Metal3 joins"; exit 1; \
	fi
	@grep -E "^FAIL antenna_strict: [0-9]+ markers: Ant.b_Metal2 [0-9]+," $(ANTENNA_CASE_DIR)/strict.log \
		|| { echo "the strict antenna check did not fail on Metal2"; tail -n 5 $(ANTENNA_CASE_DIR)/strict.log; exit 1; }

# Bench runs that a survivor of the top's mutant draw fails: each must pass on the RTL and
# fail on a mutated copy of it at the error given (see the verification plan, Mutants).
BENCH_MODELS := $(addprefix $(IHP_LIB_DIR)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_MUTANT_DIR := $(CHECKS_DIR)/bench_mutants
BENCH_RUN = $(SIM) -DFUNCTIONAL --top vamos_canceller_tb $(BENCH_MODELS) $(BENCH_FILES)

.PHONY: bench-mutants-fails

# bench_mutant_fails: run, mutation case, the first error expected
define bench_mutant_fails
	@rm -rf $(BENCH_MUTANT_DIR)/$(2)
	@mkdir -p $(BENCH_MUTANT_DIR)/$(2)/copy
	@$(BENCH_RUN) $(IHP_FILES) +test=$(1) +seed=1 > $(BENCH_MUTANT_DIR)/$(2)/rtl.log 2>&1 \
		&& grep -qx "BENCH PASS" $(BENCH_MUTANT_DIR)/$(2)/rtl.log \
		|| { echo "bench run $(1) did not pass on the RTL"; tail -n 5 $(BENCH_MUTANT_DIR)/$(2)/rtl.log; exit 1; }
	@cp --parents $(IHP_FILES) $(BENCH_MUTANT_DIR)/$(2)/copy
	@patch -d $(BENCH_MUTANT_DIR)/$(2)/copy -p1 -s --no-backup-if-mismatch -i $(abspath tests/cases/mutants/$(2)/mutation.patch)
	@$(BENCH_RUN) $(addprefix $(BENCH_MUTANT_DIR)/$(2)/copy/,$(IHP_FILES)) +test=$(1) +seed=1 \
		> $(BENCH_MUTANT_DIR)/$(2)/mutant.log 2>&1 || true
	@if grep -qx "BENCH PASS" $(BENCH_MUTANT_DIR)/$(2)/mutant.log; then \
		echo "bench run $(1) passed the mutant $(2)"; exit 1; \
	fi
	@grep -m 1 "^ERROR" $(BENCH_MUTANT_DIR)/$(2)/mutant.log | grep -E "^ERROR $(3)" \
		|| { echo "bench run $(1) did not fail on $(2) as expected"; tail -n 5 $(BENCH_MUTANT_DIR)/$(2)/mutant.log; exit 1; }
endef

# A copy into the spare bank that also writes carrier 14's pairing entry in bank 1 while
# that bank is active: the late bursts of the slot before see the new pairing.
bench-mutants-fails:
	$(call bench_mutant_fails,spare_bank,pairing_copy_both_banks,egress cycle [0-9]+: egress word 0 of burst 14: )

# The solver's row 14 that loads in every cycle of its back substitution step, in engine 0,
# and the estimator's walks_left that toggles bit 0 in every cycle, in engine 2: every top
# output at every clock edge of the bench's runs, eight seeds each, against the RTL.
MUTANT_TRACE_RUN = scripts/mutant_trace --simulator "$(SIM)" --rtl $(IHP_FILES) \
	--bench $(BENCH_FILES) tests/checks/port_trace.sv --jobs $(TRACE_JOBS) \
	--runs $(TRACE_RUNS) --seeds 1 2 3 4 5 6 7 8
TRACE_JOBS ?= 3

.PHONY: mutant-trace-survivors
mutant-trace-survivors:
	$(MUTANT_TRACE_RUN) --patch tests/cases/mutants/solver_row14_load/mutation.patch --engine 0 \
		--out $(CHECKS_DIR)/mutant_trace_solver_row14_load
	$(MUTANT_TRACE_RUN) --patch tests/cases/mutants/walks_left_toggle/mutation.patch --engine 2 \
		--out $(CHECKS_DIR)/mutant_trace_walks_left_toggle
	$(MUTANT_TRACE_RUN) --patch tests/cases/mutants/estimator_mode_swap/mutation.patch --engine 0 \
		--out $(CHECKS_DIR)/mutant_trace_estimator_mode_swap

# The ten worst setup and hold endpoints of each level's sign-off run, for the run records
WORST_OUT := $(CHECKS_DIR)/worst_endpoints.rst

.PHONY: worst-endpoints worst-endpoints-fails

worst-endpoints:
	@mkdir -p $(CHECKS_DIR)
	@{ $(PYTHON) scripts/worst_endpoints.py $(SIGNOFF_RUNS)/vamos_engine --title vamos_engine && echo && \
		$(PYTHON) scripts/worst_endpoints.py $(SIGNOFF_RUNS)/vamos_canceller --title vamos_canceller; } > $(WORST_OUT)
	@echo "worst endpoints in $(WORST_OUT)"

# a hold slack that reads as a word
worst-endpoints-fails:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/worst_endpoints.py tests/cases/worst_endpoints/run --title case > $(CHECKS_DIR)/worst_endpoints_case.log 2>&1; then \
		echo "the endpoint table passed an unparsed slack"; exit 1; \
	fi
	@grep "^FAIL worst_endpoints: .*slack 'fast' is not a number" $(CHECKS_DIR)/worst_endpoints_case.log

# Differences between the kit's views and the flow platform's copies (document Kit views).
# The comparison reads the build's final DEFs for the cells in use.
.PHONY: kit-views-fails

# an inverter whose rise table holds a row one value short
kit-views-fails:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/compare_kit_views.py --build build --sections cells \
		--kit-cell-lib slow_1p08V_125C=tests/cases/kit_views/damaged_slow.lib > $(CHECKS_DIR)/kit_views_case.log 2>&1; then \
		echo "the view comparison passed a damaged Liberty table"; exit 1; \
	fi
	@grep "^FAIL compare_kit_views: .*damaged_slow.lib line 27: .* row 2 holds 2 values, index_2 has 3" $(CHECKS_DIR)/kit_views_case.log
