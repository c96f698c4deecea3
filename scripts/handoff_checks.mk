# Checks of the hand-off views, read as the chip would read them

HANDOFF_CHECK_DIR ?= $(CHECKS_DIR)/handoff

# A damaged copy of one view, named here, stands in for the hand-off file in a fault case.
HANDOFF_CHECK_LEF ?=
HANDOFF_CHECK_LIB ?=
HANDOFF_CHECK_NETLIST ?=
HANDOFF_CHECK_SPEF ?=
HANDOFF_CHECK_SDC ?=

# Port slack through the model may differ from the block's own by this much (ns).
HANDOFF_TOLERANCE ?= 0.020

kit_memory_corner = $(patsubst fast_1p32V_m40C,fast_1p32V_m55C,$(call corner_name,$(1)))
kit_libs = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(call corner_name,$(1)).lib \
	$(foreach master,$(MEMORY_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_$(call kit_memory_corner,$(1)).lib)

# level settings
# The engine's pins face the band between the rows, on its north edge, and its supply
# pins are its TopMetal1 straps. The top's pins follow the floorplan's edges, its supply
# pins are the TopMetal2 straps, and the keep-out stays open below TopMetal1.
HANDOFF_EDGES_vamos_engine := * north
HANDOFF_EDGES_vamos_canceller := ingress_* west egress_* east * south
HANDOFF_SUPPLY_vamos_engine := TopMetal1
HANDOFF_SUPPLY_vamos_canceller := TopMetal2
HANDOFF_BLOCKED := Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_COVERED_vamos_engine :=
HANDOFF_COVERED_vamos_canceller := TopMetal1
HANDOFF_KEEPOUT_vamos_engine := 0
HANDOFF_KEEPOUT_vamos_canceller := 1
HANDOFF_GDS_ARGS_vamos_engine :=
HANDOFF_GDS_ARGS_vamos_canceller := --keepout --may-cross TopMetal1 TopVia2 TopMetal2 DIEAREA
handoff_block_libs_vamos_engine =
handoff_block_libs_vamos_canceller = $(HANDOFF_DIR)/vamos_engine/vamos_engine_$(call corner_name,$(1)).lib
HANDOFF_RESULTS_vamos_engine := $(ENGINE_DIR)
HANDOFF_RESULTS_vamos_canceller := $(TOP_DIR)

# hand-off file of a level: level, suffix
handoff_file = $(HANDOFF_DIR)/$(1)/$(1)$(2)

# check_run: log, command
# The check's own PASS or FAIL line and its faults are shown; a check that stops without
# one fails.
check_run = mkdir -p $(dir $(1)); { $(2); } > $(1) 2>&1; status=$$?; \
	grep -E "^(fault: |PASS |FAIL )" $(1) | tail -n 12; \
	if [ $$status -ne 0 ] || ! grep -qE "^PASS " $(1); then \
		grep -qE "^FAIL " $(1) || { echo "FAIL $(notdir $(basename $(1))): the check did not finish"; tail -n 10 $(1); }; \
		exit 1; \
	fi

level_of = $(firstword $(subst -, ,$(1)))
part_of = $(word 2,$(subst -, ,$(1)))

# abstract and slow model in the router, with a top of one instance
handoff-abstract-%: handoff
	@$(call check_run,$(HANDOFF_CHECK_DIR)/$*/abstract.log,HANDOFF_LEVEL=$* \
		HANDOFF_LEF=$(or $(HANDOFF_CHECK_LEF),$(call handoff_file,$*,.lef)) \
		HANDOFF_LIB=$(or $(HANDOFF_CHECK_LIB),$(call handoff_file,$*,_$(call corner_name,slow).lib)) \
		HANDOFF_TECH_LEF=$(PLATFORM_LEF_DIR)/sg13g2_tech.lef HANDOFF_CELL_LEF=$(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
		HANDOFF_EDGES="$(HANDOFF_EDGES_$*)" HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_$*) \
		HANDOFF_BLOCKED="$(HANDOFF_BLOCKED)" HANDOFF_COVERED="$(HANDOFF_COVERED_$*)" \
		HANDOFF_KEEPOUT=$(HANDOFF_KEEPOUT_$*) HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$* \
		$(PNR) scripts/handoff_abstract.tcl)

# GDS against the abstract
handoff-gds-%: handoff
	@$(call check_run,$(HANDOFF_CHECK_DIR)/$*/gds.log,$(PYTHON_EXE) scripts/handoff_gds.py \
		--gds $(call handoff_file,$*,.gds) --lef $(or $(HANDOFF_CHECK_LEF),$(call handoff_file,$*,.lef)) \
		--top $* --map $(KIT_LAYER_MAP) $(HANDOFF_GDS_ARGS_$*))

# Each corner's model against the routed database with the hand-off SPEF, in one session
# each, from the SDC that the model was written from.
handoff-timing-%: handoff
	@$(call check_run,$(HANDOFF_CHECK_DIR)/$(call level_of,$*)/block_$(call part_of,$*).log,HANDOFF_ROLE=block \
		HANDOFF_LEVEL=$(call level_of,$*) HANDOFF_CORNER=$(call part_of,$*) \
		HANDOFF_KIT_LIBS="$(call kit_libs,$(call part_of,$*)) $(call handoff_block_libs_$(call level_of,$*),$(call part_of,$*))" \
		HANDOFF_DB=$(HANDOFF_RESULTS_$(call level_of,$*))/final.odb \
		HANDOFF_VIEW_SDC=$(HANDOFF_RESULTS_$(call level_of,$*))/final_views_$(call part_of,$*).sdc \
		HANDOFF_SPEF=$(or $(HANDOFF_CHECK_SPEF),$(call handoff_file,$(call level_of,$*),_$(call corner_name,$(call part_of,$*)).spef)) \
		HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$(call level_of,$*) \
		$(PNR) scripts/handoff_timing.tcl && echo "PASS block timing")
	@$(call check_run,$(HANDOFF_CHECK_DIR)/$(call level_of,$*)/timing_$(call part_of,$*).log,HANDOFF_ROLE=model \
		HANDOFF_LEVEL=$(call level_of,$*) HANDOFF_CORNER=$(call part_of,$*) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		HANDOFF_LIB=$(or $(HANDOFF_CHECK_LIB),$(call handoff_file,$(call level_of,$*),_$(call corner_name,$(call part_of,$*)).lib)) \
		HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$(call level_of,$*) \
		$(STA) -no_splash -exit scripts/handoff_timing.tcl)

# netlist against the routed database
handoff-netlist-%: handoff
	@$(call check_run,$(HANDOFF_CHECK_DIR)/$*/database.log,HANDOFF_ROLE=database HANDOFF_LEVEL=$* \
		HANDOFF_DB=$(HANDOFF_RESULTS_$*)/final.odb HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$* \
		$(PNR) scripts/handoff_netlist.tcl && echo "PASS database listing")
	@$(call check_run,$(HANDOFF_CHECK_DIR)/$*/netlist.log,HANDOFF_ROLE=netlist HANDOFF_LEVEL=$* \
		HANDOFF_LIBS="$(call kit_libs,slow) $(call handoff_block_libs_$*,slow)" \
		HANDOFF_NETLIST=$(or $(HANDOFF_CHECK_NETLIST),$(call handoff_file,$*,.v)) HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$* \
		$(STA) -no_splash -exit scripts/handoff_netlist.tcl)

# each mode's SDC with the netlist and the slow SPEF
handoff-sdc-%: handoff
	@$(call check_run,$(HANDOFF_CHECK_DIR)/$(call level_of,$*)/sdc_$(call part_of,$*).log,HANDOFF_LEVEL=$(call level_of,$*) \
		HANDOFF_MODE=$(call part_of,$*) \
		HANDOFF_LIBS="$(call kit_libs,slow) $(call handoff_block_libs_$(call level_of,$*),slow)" \
		HANDOFF_NETLIST=$(call handoff_file,$(call level_of,$*),.v) \
		HANDOFF_SPEF=$(or $(HANDOFF_CHECK_SPEF),$(call handoff_file,$(call level_of,$*),_$(call corner_name,slow).spef)) \
		HANDOFF_SDC=$(or $(HANDOFF_CHECK_SDC),$(call handoff_file,$(call level_of,$*),.$(call part_of,$*).sdc)) \
		$(STA) -no_splash -exit scripts/handoff_sdc.tcl)

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),handoff-abstract-$(level) handoff-gds-$(level) \
	$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(level)-$(corner)) handoff-netlist-$(level) \
	$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))

.PHONY: handoff-check handoff-check-fails

# Every check runs whatever the one before gave.
handoff-check: handoff
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
		echo "$$check"; \
		if $(MAKE) --no-print-directory -s $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "handoff checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each case damages a copy of one view of the top, runs one check on it, and must see that
# check fail with the fault it names.
HANDOFF_FAULTS := tests/cases/handoff_faults/cases.txt
HANDOFF_FAULT_DIR := $(CHECKS_DIR)/handoff_faults

handoff-check-fails: handoff
	@passed=0; failed=0; \
	while read -r name target variable source damage argument expected; do \
		case "$$name" in ''|\#*) continue;; esac; \
		folder=$(HANDOFF_FAULT_DIR)/$$name; mkdir -p $$folder; \
		copy=$$folder/$$(basename $$source); \
		$(PYTHON) scripts/handoff_damage.py $$damage $$argument $(HANDOFF_DIR)/$$source $$copy > $$folder/damage.log 2>&1 \
			|| { echo "FAIL $$name: no damaged copy"; cat $$folder/damage.log; failed=$$((failed + 1)); continue; }; \
		if $(MAKE) --no-print-directory -s $$target $$variable=$$copy HANDOFF_CHECK_DIR=$$folder > $$folder/check.log 2>&1; then \
			echo "FAIL $$name: $$target passed the damaged $$source"; failed=$$((failed + 1)); \
		elif grep -qE "$$expected" $$folder/check.log; then \
			echo "PASS $$name: $$(grep -E "$$expected" $$folder/check.log | head -n 1)"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$name: $$target failed, but not with $$expected"; tail -n 5 $$folder/check.log; failed=$$((failed + 1)); \
		fi; \
	done < $(HANDOFF_FAULTS); \
	echo "handoff fault cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
