# Power by unit and cell class from the power runs of scripts/signoff_power.mk, and the
# memory access counts of the bench's workload on the RTL

POWER_UNITS = $(PYTHON) scripts/power_units.py
POWER_UNITS_CORNER ?= typ
POWER_UNITS_ENGINE_RUN = $(SIGNOFF_RUNS)/power_$(POWER_UNITS_CORNER)_vamos_engine
POWER_UNITS_TOP_RUN = $(SIGNOFF_RUNS)/power_$(POWER_UNITS_CORNER)_$(SIGNOFF_POWER_TOP)
POWER_UNITS_CASE := tests/cases/power_units
POWER_UNITS_OUT := $(CHECKS_DIR)/power_units

.PHONY: power-units power-units-fails memory-access memory-access-fails stage-power stage-power-fails

# The top counts each engine at the engine's own run at the same corner.
power-units:
	$(POWER_UNITS) $(POWER_UNITS_ENGINE_RUN)/power/instances.tsv --report $(POWER_UNITS_ENGINE_RUN)/report.json \
		--title "vamos_engine, $(POWER_UNITS_CORNER)"
	$(POWER_UNITS) $(POWER_UNITS_TOP_RUN)/power/instances.tsv --report $(POWER_UNITS_TOP_RUN)/report.json \
		--macro-report vamos_engine=$(POWER_UNITS_ENGINE_RUN)/report.json --title "$(SIGNOFF_POWER_TOP), $(POWER_UNITS_CORNER)"

# power_units_fault: case, the message that it must give
define power_units_fault
	@if $(POWER_UNITS) $(2) > $(POWER_UNITS_OUT)/$(1).log 2>&1; then \
		echo "power_units passed the $(1) case"; exit 1; fi
	@grep -qE "^FAIL power_units: $(3)" $(POWER_UNITS_OUT)/$(1).log \
		|| { echo "power_units did not give the $(1) message"; cat $(POWER_UNITS_OUT)/$(1).log; exit 1; }
	@grep -E "^FAIL power_units: " $(POWER_UNITS_OUT)/$(1).log
endef

power-units-fails:
	@mkdir -p $(POWER_UNITS_OUT)
	@$(POWER_UNITS) $(POWER_UNITS_CASE)/good.tsv > $(POWER_UNITS_OUT)/good.log 2>&1 \
		|| { echo "power_units failed the good case"; cat $(POWER_UNITS_OUT)/good.log; exit 1; }
	$(call power_units_fault,missing_file,$(POWER_UNITS_CASE)/absent.tsv,no file )
	$(call power_units_fault,empty,$(POWER_UNITS_CASE)/empty.tsv,.*empty.tsv is empty$$)
	$(call power_units_fault,missing_column,$(POWER_UNITS_CASE)/missing_column.tsv,.*no column total_w$$)
	$(call power_units_fault,unknown_column,$(POWER_UNITS_CASE)/unknown_column.tsv,.*unknown column glitch_w$$)
	$(call power_units_fault,unparsed_value,$(POWER_UNITS_CASE)/unparsed_value.tsv,.*line 8: switching_w 'nan\?' is not a number$$)
	$(call power_units_fault,short_line,$(POWER_UNITS_CASE)/short_line.tsv,.*line 8: 1 fields, not 6$$)
	$(call power_units_fault,total_mismatch,$(POWER_UNITS_CASE)/total_mismatch.tsv,.*line 8: total_w .* is not internal)
	$(call power_units_fault,second_file,$(POWER_UNITS_CASE)/good.tsv $(POWER_UNITS_CASE)/unknown_column.tsv,.*unknown column glitch_w$$)
	$(call power_units_fault,report_mismatch,$(POWER_UNITS_CASE)/good.tsv --report $(POWER_UNITS_CASE)/report.json,.*adds up to)

# Memory accesses on the RTL, with tests/checks/memory_access.sv beside the bench
MEMORY_ACCESS_OUT := build/memory_access
MEMORY_ACCESS_MODELS = $(addprefix $(IHP_LIB_DIR)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
MEMORY_ACCESS_FILES = $(IHP_FILES) $(MEMORY_ACCESS_MODELS) $(sort $(wildcard tb/*.sv)) \
	tests/checks/memory_probe.sv tests/checks/memory_access.sv

# memory_access_run: name, plusargs
# The simulator's exit status alone does not judge the counts, so the log must hold both verdicts.
define memory_access_run
	@mkdir -p $(MEMORY_ACCESS_OUT)/$(1)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(MEMORY_ACCESS_FILES); } > $(MEMORY_ACCESS_OUT)/$(1)/files.f
	@timeout 600 $(SIM) -f $(MEMORY_ACCESS_OUT)/$(1)/files.f --top vamos_canceller_tb --top memory_access $(2) \
		> $(MEMORY_ACCESS_OUT)/$(1)/sim.log 2>&1; echo "exit $$?" >> $(MEMORY_ACCESS_OUT)/$(1)/sim.log
endef

memory-access:
	$(call memory_access_run,workload,+test=workload)
	@grep -E "^(FIGURE|BENCH|MEMORY (PASS|FAIL)|exit)" $(MEMORY_ACCESS_OUT)/workload/sim.log
	@grep -q "^exit 0$$" $(MEMORY_ACCESS_OUT)/workload/sim.log && grep -q "^BENCH PASS$$" $(MEMORY_ACCESS_OUT)/workload/sim.log \
		&& grep -q "^MEMORY PASS$$" $(MEMORY_ACCESS_OUT)/workload/sim.log \
		&& ! grep -q "^MEMORY FAIL" $(MEMORY_ACCESS_OUT)/workload/sim.log

# A run in which three engines take no burst must not give counts.
memory-access-fails:
	$(call memory_access_run,no_burst,$(shell cat $(POWER_UNITS_CASE)/memory_no_burst.plusargs))
	@if grep -q "^MEMORY PASS$$" $(MEMORY_ACCESS_OUT)/no_burst/sim.log; then \
		echo "the memory check passed a run without bursts"; exit 1; fi
	@grep -m 1 -E "^MEMORY FAIL engine 1 burst_store_0: no burst seen$$" $(MEMORY_ACCESS_OUT)/no_burst/sim.log \
		|| { echo "the memory check did not fail on the run without bursts"; exit 1; }

# The router's power of the engine after placement and after the tree, on the activity of
# sign-off's typical power run, to judge a change before routing
STAGE_POWER_ACTIVITY ?= $(SIGNOFF_RUNS)/power_typ_vamos_engine/activity/activity.tcl
STAGE_POWER_OUT := $(CHECKS_DIR)/stage_power
STAGE_POWER = THREADS=$(FLOW_THREADS) RESULTS_DIR=$(STAGE_POWER_OUT) $(PNR) scripts/stage_power.tcl

# stage_power_run: stage, activity
define stage_power_run
	@mkdir -p $(STAGE_POWER_OUT)
	@STAGE=$(1) STAGE_DB=$(ENGINE_DIR)/$(1).odb STAGE_SDC=$(ENGINE_DIR)/flow.sdc STAGE_ACTIVITY=$(2) \
		STAGE_REPORT=$(STAGE_POWER_OUT)/$(1).txt $(STAGE_POWER) > $(STAGE_POWER_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E "^(stage power|FAIL stage_power)" $(STAGE_POWER_OUT)/$(1).log || tail -n 5 $(STAGE_POWER_OUT)/$(1).log; \
	[ $$status -eq 0 ] && grep -q "^stage power: $(1) " $(STAGE_POWER_OUT)/$(1).log
endef

stage-power: $(ENGINE_DIR)/placed.odb $(ENGINE_DIR)/cts.odb
	$(call stage_power_run,placed,$(STAGE_POWER_ACTIVITY))
	$(call stage_power_run,cts,$(STAGE_POWER_ACTIVITY))

# An activity file of the wrong level names too few pins. The placed engine of CI has no
# flow SDC yet, so this case reads the engine's own.
stage-power-fails: $(ENGINE_DIR)/placed.odb
	@mkdir -p $(STAGE_POWER_OUT)
	@if STAGE=placed STAGE_DB=$(ENGINE_DIR)/placed.odb STAGE_SDC=$(ENGINE_SDC) \
		STAGE_ACTIVITY=$(POWER_CORNERS_CASE)/sample_block_activity.tcl \
		STAGE_REPORT=$(STAGE_POWER_OUT)/foreign.txt $(STAGE_POWER) > $(STAGE_POWER_OUT)/foreign.log 2>&1; then \
		echo "stage power passed a foreign activity"; exit 1; \
	fi
	@grep -E "^FAIL stage_power: the activity names [0-9]+ of [0-9]+ pins$$" $(STAGE_POWER_OUT)/foreign.log \
		|| { echo "stage power did not fail on the foreign activity"; tail -n 5 $(STAGE_POWER_OUT)/foreign.log; exit 1; }
