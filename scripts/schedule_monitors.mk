# The engines' memory accesses and gated clock edges against the burst schedule, by the
# monitors of tests/checks bound by module name to the macros, the gate cells and the
# engine, on the RTL and with the engine's netlists in place of its RTL. Sign-off's bench
# may not bind into the design, so these runs stand beside it.

SCHEDULE_OUT := build/schedule_monitors
SCHEDULE_CASES := tests/cases/memory_access
SCHEDULE_MONITORS := tests/checks/engine_burst_monitor.sv tests/checks/gated_edge_monitor.sv \
	tests/checks/memory_access_monitor.sv tests/checks/monitor_bindings.sv
SCHEDULE_PACKAGE := tests/checks/bench_monitor_pkg.sv
ENGINE_MODULES := vamos_engine engine_control mac_array burst_bank estimator canceller solver rsqrt_unit \
	rsqrt_seed equalizer viterbi traceback
SCHEDULE_RUNS := "+test=workload" "+test=backpressure +seed=1" "+test=core_reset" "+test=first_access" \
	"+test=hreset" "+test=commit_strobe" "+test=malformed" "+test=saturation" "+test=ahb_protocol" \
	"+test=spare_bank" "+test=engine_status"
SCHEDULE_JOBS ?= 3
SCHEDULE = scripts/schedule_monitors --simulator "$(SIM)" --rtl $(IHP_FILES) --models $(MEMORY_ACCESS_MODELS) \
	--bench-package $(SCHEDULE_PACKAGE) --bench $(BENCH_FILES) --monitors $(SCHEDULE_MONITORS) \
	--engine-modules $(ENGINE_MODULES) --jobs $(SCHEDULE_JOBS)
SCHEDULE_FAULT_RUNS := "+test=first_access"

.PHONY: schedule-monitors schedule-monitors-netlist schedule-monitors-fails

schedule-monitors schedule-monitors-netlist schedule-monitors-fails: TOOL_THREADS = 4

schedule-monitors:
	$(SCHEDULE) --runs $(SCHEDULE_RUNS) --out $(SCHEDULE_OUT)/rtl

# The netlists are not prerequisites, so that this target never starts a synthesis or a
# layout. A missing netlist fails the check. The final netlist also runs from a random start.
schedule-monitors-netlist:
	$(SCHEDULE) --netlist $(ENGINE_DIR)/synth.v --runs $(SCHEDULE_RUNS) --out $(SCHEDULE_OUT)/synth
	$(SCHEDULE) --netlist $(ENGINE_DIR)/final.v --runs $(SCHEDULE_RUNS) --out $(SCHEDULE_OUT)/final
	$(SCHEDULE) --netlist $(ENGINE_DIR)/final.v --random-start 1 --runs $(SCHEDULE_RUNS) --out $(SCHEDULE_OUT)/final_random

# schedule_fault: name, patch, message
define schedule_fault
	$(SCHEDULE) --patch $(2) --expect '$(3)' --runs $(SCHEDULE_FAULT_RUNS) --out $(SCHEDULE_OUT)/fails/$(1)

endef

# Sign-off's survivors 6 and 12 of the engine's draw, a gate held open, sign-off's survivors 4
# and 17 of the top's draw, and a run away from the project's root that finds no table.
schedule-monitors-fails:
	$(call schedule_fault,coefficient_read_always,tests/cases/mutants/coefficient_read_always/mutation.patch,coefficient_store: read outside every burst)
	$(call schedule_fault,burst_store_0_read_always,tests/cases/mutants/burst_store_0_read_always/mutation.patch,u_burst_store_0.u_macro.*: read in a write cycle)
	$(call schedule_fault,equalizer_gate_open,tests/cases/gated_edges/equalizer_gate_open.patch,equalizer: gated edge outside every burst)
	$(call schedule_fault,solver_history_inverted,$(SCHEDULE_CASES)/solver_history_inverted.patch,solver: gated edge outside every burst)
	$(call schedule_fault,product_test_inverted,$(SCHEDULE_CASES)/product_test_inverted.patch,product_[0-6]: gated edge outside every burst)
	$(SCHEDULE) --away --expect 'no access table' --runs "+test=first_access" --out $(SCHEDULE_OUT)/fails/no_table
