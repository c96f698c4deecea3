# Power and drop of both levels at each corner, from sign-off's runs of the variants
# signoff/NAME.power_CORNER.toml. Use make -j 2 at most. Each top run waits for the engine's
# run at its corner. The top is the one that the release ships.

SIGNOFF_RUNS ?= build/signoff
SIGNOFF_POWER_THREADS ?= 4
SIGNOFF_POWER_CORNERS := slow typ fast
SIGNOFF_POWER_TOP ?= vamos_canceller
SIGNOFF_POWER_CSV := $(SIGNOFF_RUNS)/power_corners.csv
SIGNOFF_POWER_CHECKED := $(SIGNOFF_RUNS)/power_check_corners.txt
SIGNOFF_POWER_SUMMARY = $(PYTHON) scripts/signoff_power.py summary --block vamos_engine --top $(SIGNOFF_POWER_TOP) \
	--copies 4 $(foreach corner,$(SIGNOFF_POWER_CORNERS),--corner $(corner) $(call corner_name,$(corner)))

.PHONY: signoff-power signoff-power-summary signoff-power-check signoff-power-fails \
	$(foreach corner,$(SIGNOFF_POWER_CORNERS),signoff-power-engine-$(corner) signoff-power-top-$(corner))

# power_run: level, corner
# A run that fails still leaves its report, which the summary judges. The bench and placement
# give the figures that the locked goals bound, so that each variant's power goal is judged.
define power_run
	@mkdir -p $(SIGNOFF_RUNS)
	@$(SIGNOFF) run signoff/$(1).power_$(2).toml -j $(SIGNOFF_POWER_THREADS) --only bench,placement,power,ir,goals \
		--out $(SIGNOFF_RUNS)/power_$(2)_$(1) > $(SIGNOFF_RUNS)/power_$(2)_$(1).log 2>&1; \
		grep -E "^(PASS|FAIL|SIGNOFF) " $(SIGNOFF_RUNS)/power_$(2)_$(1).log | sed "s/^/$(2) $(1): /"; true
endef

# The top's variant at each corner includes the engine's power from this run.
$(foreach corner,$(SIGNOFF_POWER_CORNERS),signoff-power-engine-$(corner)): signoff-power-engine-%:
	$(call power_run,vamos_engine,$*)
	@$(PYTHON) scripts/signoff_power.py macro --report $(SIGNOFF_RUNS)/power_$*_vamos_engine/report.json \
		--corner $(call corner_name,$*) --macro vamos_engine --out $(SIGNOFF_RUNS)/power_$*_vamos_engine.macro.toml

$(foreach corner,$(SIGNOFF_POWER_CORNERS),signoff-power-top-$(corner)): signoff-power-top-%: signoff-power-engine-%
	$(call power_run,$(SIGNOFF_POWER_TOP),$*)

# The summary alone reads the runs that are there.
SIGNOFF_POWER_TABLE = $(SIGNOFF_POWER_SUMMARY) --runs $(SIGNOFF_RUNS) --out $(SIGNOFF_POWER_CSV) --typical typ \
	--check-corners $(SIGNOFF_POWER_CHECKED)

# The three corners go side by side, each engine run ahead of its top.
signoff-power:
	@$(MAKE) --no-print-directory -j 3 $(foreach corner,$(SIGNOFF_POWER_CORNERS),signoff-power-top-$(corner))
	$(SIGNOFF_POWER_TABLE)

signoff-power-summary:
	$(SIGNOFF_POWER_TABLE)

# Stacked drop and grid current density at the typical corner and at the corner of highest
# power, as the summary found them
signoff-power-check:
	@test -s $(SIGNOFF_POWER_CHECKED) \
		|| { echo "FAIL signoff_power: no $(SIGNOFF_POWER_CHECKED), which make signoff-power writes"; exit 1; }
	@failed=0; while read corner volts; do \
		log=$(SIGNOFF_RUNS)/power_check_$$corner.log; \
		$(PYTHON) scripts/check_power.py --supply $$volts --share 1.0 --total 2.0 \
			--level vamos_engine $(SIGNOFF_RUNS)/power_$${corner}_vamos_engine $(ENGINE_DIR)/final.def \
			--level vamos_canceller $(SIGNOFF_RUNS)/power_$${corner}_$(SIGNOFF_POWER_TOP) $(TOP_DIR)/final.def \
			--macro-lef $(POWER_LEFS) $(ENGINE_DIR)/vamos_engine.lef \
			--stack vamos_canceller vamos_engine 'u_engine_*' > $$log 2>&1 || failed=1; \
		grep -E "^(FIGURE|PASS|FAIL) " $$log | sed "s/^/$$corner: /"; \
	done < $(SIGNOFF_POWER_CHECKED); exit $$failed

# Reports that the summary must refuse: cut off, without a figure, failed, and none at all
SIGNOFF_POWER_CASE := tests/cases/signoff_power
SIGNOFF_POWER_CASE_OUT := $(CHECKS_DIR)/signoff_power

signoff-power-fails:
	@mkdir -p $(SIGNOFF_POWER_CASE_OUT)
	@for case in damaged no_figure failed missing; do \
		if $(PYTHON) scripts/signoff_power.py summary --block vamos_engine --top vamos_canceller --copies 4 \
			--corner typ typ_1p20V_25C --runs $(SIGNOFF_POWER_CASE)/$$case \
			--out $(SIGNOFF_POWER_CASE_OUT)/$$case.csv > $(SIGNOFF_POWER_CASE_OUT)/$$case.log 2>&1; then \
			echo "the power summary passed the $$case case"; exit 1; \
		fi; \
		grep -E "^FAIL signoff_power: " $(SIGNOFF_POWER_CASE_OUT)/$$case.log; \
	done
	@grep -qE "^FAIL signoff_power: $(SIGNOFF_POWER_CASE)/damaged/power_typ_vamos_engine/report.json is damaged \(JSONDecodeError" \
		$(SIGNOFF_POWER_CASE_OUT)/damaged.log || { echo "the power summary did not fail on the damaged report"; exit 1; }
	@grep -qE "^FAIL signoff_power: $(SIGNOFF_POWER_CASE)/no_figure/power_typ_vamos_engine/report.json has no ir_drop_mv$$" \
		$(SIGNOFF_POWER_CASE_OUT)/no_figure.log || { echo "the power summary did not fail on the missing figure"; exit 1; }
	@grep -qE "^FAIL signoff_power: $(SIGNOFF_POWER_CASE)/failed/power_typ_vamos_engine/report.json: the run says SIGNOFF FAIL$$" \
		$(SIGNOFF_POWER_CASE_OUT)/failed.log || { echo "the power summary did not fail on the failed run"; exit 1; }
	@grep -qE "^FAIL signoff_power: no report $(SIGNOFF_POWER_CASE)/missing/power_typ_vamos_engine/report.json$$" \
		$(SIGNOFF_POWER_CASE_OUT)/missing.log || { echo "the power summary did not fail on the missing report"; exit 1; }
