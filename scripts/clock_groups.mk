# Clock arrival at the registers by gated group, and the clock gates' enable timing at
# slow and fast, from a level's database with the flow's SDC. The routed engine reads the
# finish stage's extraction and the engine after the tree the flow's wire estimates.

# A gated group's mean arrival may lie at most the tree's skew bound (0.15 ns in the clock
# tree stage) from the ungated registers' mean.
GROUPS_DIR := build/checks/clock_groups
GROUPS_OFFSET_LIMIT ?= 0.15
CLOCK_GROUPS = THREADS=$(FLOW_THREADS) GROUPS_OFFSET_LIMIT=$(GROUPS_OFFSET_LIMIT) $(PNR) scripts/clock_groups.tcl

# clock_groups: label, folder, settings
define clock_groups
	@mkdir -p $(2)
	@RESULTS_DIR=$(2) GROUPS_LABEL=$(1) $(3) $(CLOCK_GROUPS) > $(2)/check.log 2>&1; status=$$?; \
	grep -E "^(clock groups|PASS clock_groups|FAIL clock_groups)" $(2)/check.log || tail -n 5 $(2)/check.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS clock_groups" $(2)/check.log; then exit 1; fi
endef

.PHONY: clock-groups clock-groups-cts clock-groups-fails

clock-groups: $(ENGINE_DIR)/final.odb
	$(call clock_groups,vamos_engine,$(GROUPS_DIR)/engine,GROUPS_DB=$(ENGINE_DIR)/final.odb \
		GROUPS_SDC=$(ENGINE_DIR)/flow.sdc GROUPS_PARASITICS=$(ENGINE_DIR)/parasitics/final)

clock-groups-cts: $(ENGINE_DIR)/cts.odb
	$(call clock_groups,vamos_engine_cts,$(GROUPS_DIR)/engine_cts,GROUPS_DB=$(ENGINE_DIR)/cts.odb \
		GROUPS_SDC=$(ENGINE_DIR)/flow.sdc)

# Four free registers and two gates on a small placed case: one gate's registers hang
# behind four more buffers, and the other gate's enable arrives after the edge. Both must
# fail, and a run whose parasitics are missing must fail without a verdict.
GROUPS_CASE := tests/cases/clock_groups_late
GROUPS_CASE_RUN = GROUPS_LABEL=clock_groups_late GROUPS_DEF=$(GROUPS_CASE)/clock_groups_late.def \
	GROUPS_SDC=$(GROUPS_CASE)/clock_groups_late.sdc $(CLOCK_GROUPS)

clock-groups-fails:
	@mkdir -p $(GROUPS_DIR)/late $(GROUPS_DIR)/missing
	@if RESULTS_DIR=$(GROUPS_DIR)/late $(GROUPS_CASE_RUN) > $(GROUPS_DIR)/late/check.log 2>&1; then \
		echo "clock groups passed a late group and a late enable"; exit 1; \
	fi
	@grep -E "^FAIL clock_groups: clock_groups_late: gate_late mean \+0\.[0-9]+ ns from the ungated registers; gate_open enable setup -0\.[0-9]+ ns at slow$$" \
		$(GROUPS_DIR)/late/check.log \
		|| { echo "the check did not fail on the late group and the late enable alone"; tail -n 5 $(GROUPS_DIR)/late/check.log; exit 1; }
	@if RESULTS_DIR=$(GROUPS_DIR)/missing GROUPS_PARASITICS=$(GROUPS_CASE)/missing $(GROUPS_CASE_RUN) \
		> $(GROUPS_DIR)/missing/check.log 2>&1; then \
		echo "clock groups ran without its parasitics"; exit 1; \
	fi
	@if grep -q "^PASS clock_groups" $(GROUPS_DIR)/missing/check.log; then \
		echo "clock groups passed without its parasitics"; exit 1; \
	fi
	@grep "no $(GROUPS_CASE)/missing_slow.spef" $(GROUPS_DIR)/missing/check.log \
		|| { echo "the check did not stop on the missing parasitics"; tail -n 5 $(GROUPS_DIR)/missing/check.log; exit 1; }
