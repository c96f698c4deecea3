# Edges of every gated clock in the engines on the bench's runs on the RTL, with
# tests/checks/gated_clock_edges.sv beside the bench

GATED_EDGES_OUT := build/gated_edges
GATED_EDGES_CASES := tests/cases/gated_edges
GATED_EDGES_EXPECTED := $(GATED_EDGES_CASES)/expected.txt
GATED_EDGES_MONITOR := tests/checks/gated_edge_engine.sv tests/checks/gated_clock_edges.sv
GATED_EDGES_FAULTS := equalizer_gate_open product_gates_open chain_gate_open tap_read_gate_open \
	solver_enable_open tail_2 chain_gate_closed

.PHONY: gated-edges gated-edges-fails

# gated_edges_run: folder, RTL files, plusargs
# The memory models are those of the memory access check.
define gated_edges_run
	@mkdir -p $(1)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(2) $(MEMORY_ACCESS_MODELS) $(BENCH_FILES) $(GATED_EDGES_MONITOR); } > $(1)/files.f
	@timeout 600 $(SIM) -f $(1)/files.f --top vamos_canceller_tb --top gated_clock_edges +seed=1 $(3) \
		> $(1)/sim.log 2>&1; echo "exit $$?" >> $(1)/sim.log
endef

# gated_edges_pass: folder
# The simulator's exit status alone does not judge the edges, so the log must hold both verdicts.
define gated_edges_pass
	@grep -E "^(FIGURE|BENCH|PASS gated_clock_edges|EDGES FAIL|exit)" $(1)/sim.log
	@grep -q "^exit 0$$" $(1)/sim.log && grep -q "^BENCH PASS$$" $(1)/sim.log && grep -q "^PASS gated_clock_edges: " $(1)/sim.log \
		&& ! grep -qE "^EDGES (ERROR|FAIL)" $(1)/sim.log \
		|| { echo "gated edges: $(1) fails"; grep -m 20 -E "^EDGES (ERROR|FAIL)" $(1)/sim.log; exit 1; }
endef

# gated_edges_caught: folder, case
# A fault run must end with the check's own verdict and give every message of its case.
define gated_edges_caught
	@if grep -q "^PASS gated_clock_edges: " $(1)/sim.log; then echo "gated edges: the check passed $(2)"; exit 1; fi
	@grep -qE "^EDGES FAIL: [0-9]+ faults$$" $(1)/sim.log || { echo "gated edges: no verdict on $(2)"; tail -n 5 $(1)/sim.log; exit 1; }
	@while read -r message; do \
		grep -m 1 -E "$$message" $(1)/sim.log || { echo "gated edges: $(2) did not give $$message"; exit 1; }; \
	done < $(GATED_EDGES_CASES)/$(2).messages
endef

# Counts are judged on the workload only, since a core reset cuts bursts and backpressure
# can hold the equalizer's phase open.
gated-edges:
	$(call gated_edges_run,$(GATED_EDGES_OUT)/workload,$(IHP_FILES),+test=workload +gated_edges_expected=$(GATED_EDGES_EXPECTED))
	$(call gated_edges_pass,$(GATED_EDGES_OUT)/workload)
	$(call gated_edges_run,$(GATED_EDGES_OUT)/core_reset,$(IHP_FILES),+test=core_reset)
	$(call gated_edges_pass,$(GATED_EDGES_OUT)/core_reset)
	$(call gated_edges_run,$(GATED_EDGES_OUT)/backpressure,$(IHP_FILES),+test=backpressure)
	$(call gated_edges_pass,$(GATED_EDGES_OUT)/backpressure)

# gated_edges_fault: case
define gated_edges_fault
	@rm -rf $(GATED_EDGES_OUT)/faults/$(1)
	@mkdir -p $(GATED_EDGES_OUT)/faults/$(1)
	@cp -r rtl $(GATED_EDGES_OUT)/faults/$(1)/
	@patch -d $(GATED_EDGES_OUT)/faults/$(1) -p1 -s --no-backup-if-mismatch --fuzz=0 -i $(abspath $(GATED_EDGES_CASES)/$(1).patch)
	$(call gated_edges_run,$(GATED_EDGES_OUT)/faults/$(1),$(patsubst rtl/%,$(GATED_EDGES_OUT)/faults/$(1)/rtl/%,$(IHP_FILES)),+test=workload +gated_edges_expected=$(GATED_EDGES_EXPECTED))
	$(call gated_edges_caught,$(GATED_EDGES_OUT)/faults/$(1),$(1))

endef

# Each planted fault in a copy of the RTL, a count file one edge short, a compared run in
# which three engines take no burst and a run with no complete burst at all, against the
# unchanged RTL, which must pass.
gated-edges-fails:
	$(call gated_edges_run,$(GATED_EDGES_OUT)/fails/unchanged,$(IHP_FILES),+test=workload +gated_edges_expected=$(GATED_EDGES_EXPECTED))
	$(call gated_edges_pass,$(GATED_EDGES_OUT)/fails/unchanged)
	$(foreach fault,$(GATED_EDGES_FAULTS),$(call gated_edges_fault,$(fault)))
	$(call gated_edges_run,$(GATED_EDGES_OUT)/fails/expected_equalizer_short,$(IHP_FILES),+test=workload +gated_edges_expected=$(GATED_EDGES_CASES)/expected_equalizer_short.txt)
	$(call gated_edges_caught,$(GATED_EDGES_OUT)/fails/expected_equalizer_short,expected_equalizer_short)
	$(call gated_edges_run,$(GATED_EDGES_OUT)/fails/no_burst,$(IHP_FILES),+test=ahb_protocol +gated_edges_expected=$(GATED_EDGES_EXPECTED))
	$(call gated_edges_caught,$(GATED_EDGES_OUT)/fails/no_burst,no_burst)
	$(call gated_edges_run,$(GATED_EDGES_OUT)/fails/no_burst_run,$(IHP_FILES),+test=engine_overflow)
	$(call gated_edges_caught,$(GATED_EDGES_OUT)/fails/no_burst_run,no_burst_run)
