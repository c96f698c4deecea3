# Power and supply currents of both levels at the slow, typical and fast corners in the
# router, on the activity of sign-off's typical power run. Each level's final netlist is read
# with sign-off's extraction of the corner. The top counts its own cells and memories, and
# each engine with the engine's own power at that corner. Since release 1.2 the corner figures
# come from sign-off's own runs (signoff_power.mk), and this comparison is not a step of make
# signoff: on the kit's Liberty its typical switching power no longer equals sign-off's,
# because the router takes each pin's nominal capacitance where sign-off takes the top of the
# pin's capacitance range (document Kit views).

POWER_BUILD ?= build
POWER_OUT ?= $(POWER_BUILD)/checks/power_corners
POWER_CASE_OUT ?= $(POWER_OUT)/cases
POWER_CORNERS := slow typ fast
POWER_VOLTS_slow := 1.08
POWER_VOLTS_typ := 1.20
POWER_VOLTS_fast := 1.32

# level inputs, the corner as argument where they depend on it
define power_level
POWER_NETLIST_$(1) ?= $(POWER_BUILD)/$(1)/final.v
POWER_ACTIVITY_$(1) ?= $(POWER_BUILD)/signoff/$(1)/activity/activity.tcl
POWER_SDC_$(1) ?= $(POWER_BUILD)/handoff/$(1)/$(1).func.sdc
POWER_SIGNOFF_$(1) ?= $(POWER_BUILD)/signoff/$(1)/report.json
power_spef_$(1) = $(POWER_BUILD)/signoff/$(1)/parasitics/$$(call corner_name,$$(1)).spef
endef
$(eval $(call power_level,vamos_engine))
$(eval $(call power_level,vamos_canceller))
power_libs_vamos_engine = $(call kit_libs,$(1))
power_libs_vamos_canceller = $(call kit_libs,$(1)) $(POWER_BUILD)/vamos_engine/vamos_engine_$(1).lib

# power_sessions: folder, block level, top level, summary arguments, LEVEL=ACTIVITY overrides
# One shell command: a session a level and corner, each judged by its own log, then the
# summary.
define power_sessions
rm -rf $(1)/reports $(1)/logs; mkdir -p $(1)/reports $(1)/logs; failed=0; \
	$(foreach level,$(2) $(3),$(foreach corner,$(POWER_CORNERS),\
	POWER_LEVEL=$(level) POWER_CORNER=$(corner) POWER_BLOCK=$(2) \
		POWER_LIBS="$(call power_libs_$(level),$(corner))" POWER_NETLIST=$(POWER_NETLIST_$(level)) \
		POWER_SPEF=$(call power_spef_$(level),$(corner)) POWER_SDC=$(POWER_SDC_$(level)) \
		POWER_ACTIVITY=$(or $(patsubst $(level)=%,%,$(filter $(level)=%,$(5))),$(POWER_ACTIVITY_$(level))) \
		POWER_REPORT=$(1)/reports/$(level)_$(corner).txt \
		$(PNR) scripts/power_corners.tcl > $(1)/logs/$(level)_$(corner).log 2>&1 \
		|| { grep "^FAIL" $(1)/logs/$(level)_$(corner).log || tail -n 5 $(1)/logs/$(level)_$(corner).log; \
			failed=$$((failed + 1)); };)) \
	if [ $$failed -ne 0 ]; then echo "FAIL power_corners: $$failed sessions did not finish"; exit 1; fi; \
	$(PYTHON) scripts/power_corners.py --reports $(1)/reports --block $(2) --top $(3) \
		$(foreach corner,$(POWER_CORNERS),--corner $(corner) $(POWER_VOLTS_$(corner))) \
		--out $(1)/power_corners.csv $(4)
endef

.PHONY: power-corners power-corners-fails

power-corners:
	@$(call power_sessions,$(POWER_OUT),vamos_engine,vamos_canceller,\
		--signoff vamos_engine $(POWER_SIGNOFF_vamos_engine) --signoff vamos_canceller $(POWER_SIGNOFF_vamos_canceller))

# A block of two kit cells placed twice in a top, in the forms of the real inputs. It must
# pass as it is and fail once the block's activity file is missing.
POWER_CORNERS_CASE := tests/cases/power_corners
$(foreach level,sample_block sample_top,$(eval POWER_NETLIST_$(level) := $(POWER_CORNERS_CASE)/$(level).v) \
	$(eval POWER_ACTIVITY_$(level) := $(POWER_CORNERS_CASE)/$(level)_activity.tcl) \
	$(eval POWER_SDC_$(level) := $(POWER_CORNERS_CASE)/$(level).sdc) \
	$(eval power_spef_$(level) = $(POWER_CORNERS_CASE)/$(level).spef))
power_libs_sample_block = $(call kit_libs,$(1))
power_libs_sample_top = $(call kit_libs,$(1)) $(POWER_CORNERS_CASE)/sample_block.lib

power-corners-fails:
	@mkdir -p $(POWER_CASE_OUT)
	@( $(call power_sessions,$(POWER_CASE_OUT)/good,sample_block,sample_top,) ) > $(POWER_CASE_OUT)/good.log 2>&1 \
		|| { echo "the power summary failed on the good case"; tail -n 5 $(POWER_CASE_OUT)/good.log; exit 1; }
	@grep "^PASS power_corners" $(POWER_CASE_OUT)/good.log
	@if ( $(call power_sessions,$(POWER_CASE_OUT)/missing_activity,sample_block,sample_top,,\
		sample_block=$(POWER_CORNERS_CASE)/missing_activity.tcl) ) > $(POWER_CASE_OUT)/missing_activity.log 2>&1; then \
		echo "the power summary passed without the block's activity"; exit 1; \
	fi
	@grep -E "^FAIL power_corners: sample_block at (slow|typ|fast): no $(POWER_CORNERS_CASE)/missing_activity.tcl$$" \
		$(POWER_CASE_OUT)/missing_activity.log \
		|| { echo "the power summary did not fail on the missing activity"; tail -n 5 $(POWER_CASE_OUT)/missing_activity.log; exit 1; }
	@grep "^FAIL power_corners: 3 sessions did not finish" $(POWER_CASE_OUT)/missing_activity.log
