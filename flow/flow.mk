# Layout of both levels, from the synthesized netlists to placed databases.
# PNR (from tools/tools.mk) runs one Tcl script in the router and exits.

FLOW_THREADS ?= 4
OPENROAD ?= openroad

ENGINE_DIR := build/vamos_engine
TOP_DIR := build/vamos_canceller
ENGINE_NETLIST ?= $(ENGINE_DIR)/synth.v
ENGINE_SDC ?= constraints/vamos_engine.func.sdc
TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SDC ?= constraints/vamos_canceller.func.sdc

# Chain stitching by location runs after global placement from these scripts.
ENGINE_SCAN_STITCH ?= flow/scan_stitch.tcl
TOP_SCAN_STITCH ?= flow/scan_stitch.tcl

FLOW_COMMON := flow/common.tcl
ENGINE_VIEWS := $(ENGINE_DIR)/vamos_engine.lef $(ENGINE_DIR)/vamos_engine_slow.lib

ENGINE_ENV = THREADS=$(FLOW_THREADS) RESULTS_DIR=$(ENGINE_DIR) \
	NETLIST=$(ENGINE_NETLIST) SDC=$(ENGINE_SDC) SCAN_STITCH_TCL=$(ENGINE_SCAN_STITCH)
TOP_ENV = THREADS=$(FLOW_THREADS) RESULTS_DIR=$(TOP_DIR) \
	NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SCAN_STITCH_TCL=$(TOP_SCAN_STITCH) \
	BLOCK_LEFS=$(ENGINE_DIR)/vamos_engine.lef BLOCK_LIBS=$(ENGINE_DIR)/vamos_engine_slow.lib

# run_stage: environment, script, log
define run_stage
	@mkdir -p $(dir $(3))
	@echo "layout: $(2)"
	@$(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

.PHONY: engine-floorplan engine-place engine-views top-floorplan top-place \
	floorplan-check floorplan-check-fails layout-pictures

# engine
engine-floorplan: $(ENGINE_DIR)/grid.odb

# the engine's outline derived from its netlist, printed for the freeze in the floorplan script
ENGINE_OUTLINE_DIR ?= $(ENGINE_DIR)/outline

.PHONY: engine-outline
engine-outline: $(ENGINE_NETLIST)
	$(call run_stage,$(ENGINE_ENV) RESULTS_DIR=$(ENGINE_OUTLINE_DIR) ENGINE_OUTLINE=derive,flow/engine/floorplan.tcl,$(ENGINE_OUTLINE_DIR)/logs/floorplan.log)
	@grep "^engine outline" $(ENGINE_OUTLINE_DIR)/logs/floorplan.log
engine-place: $(ENGINE_DIR)/placed.odb
engine-views: $(ENGINE_VIEWS) $(ENGINE_DIR)/vamos_engine_typ.lib $(ENGINE_DIR)/vamos_engine_fast.lib

$(ENGINE_DIR)/floorplan.odb: $(call content,flow/engine/floorplan.tcl $(FLOW_COMMON) $(ENGINE_NETLIST) $(ENGINE_SDC))
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/floorplan.log)

$(ENGINE_DIR)/scan.odb: $(call content,flow/scan.tcl) $(ENGINE_DIR)/floorplan.odb
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/scan.log)

$(ENGINE_DIR)/grid.odb: $(call content,flow/engine/pdn.tcl) $(ENGINE_DIR)/scan.odb
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/pdn.log)

$(ENGINE_DIR)/placed.odb: $(call content,flow/engine/place.tcl) $(ENGINE_DIR)/grid.odb
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/place.log)

$(ENGINE_DIR)/vamos_engine_%.lib: $(call content,flow/engine/views.tcl) $(ENGINE_DIR)/placed.odb
	$(call run_stage,$(ENGINE_ENV) VIEW_CORNER=$* VIEW_STAGE=placed,$(call source_of,$<),$(ENGINE_DIR)/logs/views_$*.log)

$(ENGINE_DIR)/vamos_engine.lef: $(ENGINE_DIR)/vamos_engine_slow.lib

# top
top-floorplan: $(TOP_DIR)/grid.odb
top-place: $(TOP_DIR)/placed.odb

$(TOP_DIR)/floorplan.odb: $(call content,flow/top/floorplan.tcl flow/top/pins.txt $(FLOW_COMMON) $(TOP_NETLIST) $(TOP_SDC)) $(ENGINE_VIEWS)
	$(call run_stage,$(TOP_ENV),$(call source_of,$<),$(TOP_DIR)/logs/floorplan.log)

$(TOP_DIR)/scan.odb: $(call content,flow/scan.tcl) $(TOP_DIR)/floorplan.odb
	$(call run_stage,$(TOP_ENV),$(call source_of,$<),$(TOP_DIR)/logs/scan.log)

$(TOP_DIR)/grid.odb: $(call content,flow/top/pdn.tcl) $(TOP_DIR)/scan.odb
	$(call run_stage,$(TOP_ENV),$(call source_of,$<),$(TOP_DIR)/logs/pdn.log)

$(TOP_DIR)/placed.odb: $(call content,flow/top/place.tcl) $(TOP_DIR)/grid.odb
	$(call run_stage,$(TOP_ENV),$(call source_of,$<),$(TOP_DIR)/logs/place.log)

# floorplan targets, held by a script of our own in the open OpenROAD
CHECK_ENV = QT_QPA_PLATFORM=offscreen
FLOORPLAN_CHECK = $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
FAULT_CASE := tests/cases/floorplan_faults/engine.def
FAULT_PENDING := tests/cases/floorplan_faults/pending

floorplan-check: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	$(CHECK_ENV) LEVEL=engine STAGE=start DEF=$(ENGINE_DIR)/floorplan.def PENDING=signoff/pending $(FLOORPLAN_CHECK)
	$(CHECK_ENV) LEVEL=engine STAGE=placed DEF=$(ENGINE_DIR)/placed.def PENDING=signoff/pending $(FLOORPLAN_CHECK)
	$(CHECK_ENV) LEVEL=top STAGE=placed DEF=$(TOP_DIR)/placed.def PENDING=signoff/pending \
		BLOCK_LEFS=$(ENGINE_DIR)/vamos_engine.lef $(FLOORPLAN_CHECK)

# The engine case holds a turned burst store, a cell in a halo, a narrow macro channel,
# a pin on the west edge and a core at 23% utilization. Each run must fail. With a pending
# list that names its utilization and a routing limit that it meets, the first is reported
# open and the second fails.
floorplan-check-fails:
	@mkdir -p build/flow
	@for stage in start placed; do \
		if $(CHECK_ENV) LEVEL=engine STAGE=$$stage DEF=$(FAULT_CASE) $(FLOORPLAN_CHECK) \
			> build/flow/floorplan_faults_$$stage.log 2>&1; then \
			echo "floorplan check passed the faulty engine at $$stage"; exit 1; \
		fi; \
		grep -E "^FAIL" build/flow/floorplan_faults_$$stage.log || { echo "the check did not run"; exit 1; }; \
	done
	@$(CHECK_ENV) LEVEL=engine STAGE=start DEF=$(FAULT_CASE) PENDING=$(FAULT_PENDING) $(FLOORPLAN_CHECK) \
		> build/flow/floorplan_faults_listed_start.log 2>&1 \
		|| { echo "the check failed a listed utilization"; exit 1; }
	@grep -E "^OPEN utilization: 23\.[0-9]+% of the core .*\(listed in signoff/pending\)$$" build/flow/floorplan_faults_listed_start.log \
		|| { echo "the check did not report the listed utilization as open"; exit 1; }
	@if $(CHECK_ENV) LEVEL=engine STAGE=placed DEF=$(FAULT_CASE) PENDING=$(FAULT_PENDING) $(FLOORPLAN_CHECK) \
		> build/flow/floorplan_faults_listed_placed.log 2>&1; then \
		echo "the check passed a listed row under which nothing fails"; exit 1; \
	fi
	@grep -E "^FAIL routing_layers: .*, but signoff/pending still lists floorplan-routing_layers$$" \
		build/flow/floorplan_faults_listed_placed.log \
		|| { echo "the check did not fail on the stale row"; exit 1; }

# The top's pin table without one pin must stop the floorplan, and the table's generator
# must refuse a DEF without pins.
PIN_CASE := tests/cases/top_pins
PIN_FAULT_DIR := build/flow/pin_faults

.PHONY: pin-table-fails
pin-table-fails: $(TOP_NETLIST) $(ENGINE_VIEWS)
	@mkdir -p $(PIN_FAULT_DIR)
	@if $(TOP_ENV) RESULTS_DIR=$(PIN_FAULT_DIR) TOP_PIN_TABLE=$(PIN_CASE)/without_core_clk.txt \
		$(PNR) flow/top/floorplan.tcl > $(PIN_FAULT_DIR)/floorplan.log 2>&1; then \
		echo "the top's floorplan took a pin table without core_clk"; exit 1; \
	fi
	@grep -E "pins.txt leaves out core_clk" $(PIN_FAULT_DIR)/floorplan.log \
		|| { echo "the floorplan did not stop on the missing pin"; tail -n 5 $(PIN_FAULT_DIR)/floorplan.log; exit 1; }
	@if $(PYTHON) scripts/pin_table.py $(PIN_CASE)/no_pins.def --source case > $(PIN_FAULT_DIR)/table.log 2>&1; then \
		echo "the pin table took a DEF without pins"; exit 1; \
	fi
	@grep -E "^FAIL pin_table: $(PIN_CASE)/no_pins.def has no UNITS or PINS section$$" $(PIN_FAULT_DIR)/table.log

# pictures of both levels, placed and routed, kept in doc/images in 64 colours
layout-pictures: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb $(ENGINE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(CHECK_ENV) DEF=$(ENGINE_DIR)/placed.def PICTURE=$(ENGINE_DIR)/placed.png \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	$(CHECK_ENV) DEF=$(TOP_DIR)/placed.def PICTURE=$(TOP_DIR)/placed.png \
		BLOCK_LEFS=$(ENGINE_DIR)/vamos_engine.lef \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	$(CHECK_ENV) DEF=$(ENGINE_DIR)/final.def PICTURE=$(ENGINE_DIR)/final.png \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	$(CHECK_ENV) DEF=$(TOP_DIR)/final.def PICTURE=$(TOP_DIR)/final.png \
		BLOCK_LEFS=$(ENGINE_DIR)/vamos_engine.lef \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	@for level in vamos_engine vamos_canceller; do for stage in placed final; do \
		convert build/$$level/$$stage.png -colors 64 PNG8:doc/images/$${level}_$$stage.png; \
	done; done

# scan
# Placement stitches the chains and lists them in scan_chains.txt beside placed.odb. The
# shift simulation runs on the netlist written from each placed database, the top's with
# the engine's netlist and chain list.
SCAN_SHIFT = scripts/scan_shift_sim --simulator "$(SIM_SHIFT)"
ENGINE_SHIFT_PORTS = --top vamos_engine --clock core_clk --high scan_en --high rst_n
ENGINE_SHIFT_ARGS = $(ENGINE_SHIFT_PORTS) --netlist $(ENGINE_DIR)/placed.v --chains $(ENGINE_DIR)/scan_chains.txt
TOP_SHIFT_ARGS = --top vamos_canceller --netlist $(TOP_DIR)/placed.v --netlist $(ENGINE_DIR)/placed.v \
	--chains $(TOP_DIR)/scan_chains.txt --partition-chains vamos_engine=$(ENGINE_DIR)/scan_chains.txt \
	--clock core_clk --clock hclk --high scan_en --high core_rst_n --high hresetn

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-fails

$(ENGINE_DIR)/placed.odb: $(call content,$(ENGINE_SCAN_STITCH))
$(TOP_DIR)/placed.odb: $(call content,$(TOP_SCAN_STITCH))

$(ENGINE_DIR)/placed.v: $(call content,flow/placed_netlist.tcl) $(ENGINE_DIR)/placed.odb
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/netlist.log)

$(TOP_DIR)/placed.v: $(call content,flow/placed_netlist.tcl) $(TOP_DIR)/placed.odb
	$(call run_stage,$(TOP_ENV),$(call source_of,$<),$(TOP_DIR)/logs/netlist.log)

scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(ENGINE_DIR)/placed.v
	$(SCAN_SHIFT) $(ENGINE_SHIFT_ARGS) --out $(ENGINE_DIR)/scan_shift

scan-shift-top: $(TOP_DIR)/placed.v $(ENGINE_DIR)/placed.v
	$(SCAN_SHIFT) $(TOP_SHIFT_ARGS) --out $(TOP_DIR)/scan_shift

# Chain 1 of the engine is broken in a copy of its netlist, once with one scan input left
# open and once with one flop bypassed. Each run must fail on that chain alone.
scan-shift-fails: $(ENGINE_DIR)/placed.v
	@for kind in cut skip; do \
		log=$(ENGINE_DIR)/scan_shift_$$kind/check.log; mkdir -p $(ENGINE_DIR)/scan_shift_$$kind; \
		if $(SCAN_SHIFT) $(ENGINE_SHIFT_ARGS) --out $(ENGINE_DIR)/scan_shift_$$kind \
			--break-chain 1 --break-kind $$kind > $$log 2>&1; then \
			echo "shift check passed a broken chain ($$kind)"; exit 1; \
		fi; \
		grep -E "^FAIL chain 1 .* bits wrong" $$log || { echo "the check did not run ($$kind)"; tail -n 20 $$log; exit 1; }; \
		if [ "$$(grep -c '^PASS chain' $$log)" -ne 3 ]; then \
			echo "other chains did not pass ($$kind)"; tail -n 20 $$log; exit 1; \
		fi; \
	done

# Clock tree, routing and finish of both levels, and an ECO round on a routed database.
# Each stage reads the database of the one before and saves its own database and DEF.
FLOW_STAGES := flow/stages.tcl $(FLOW_COMMON)
PYTHON_EXE ?= python3
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
MEMORY_MASTERS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
memory_lef = $(firstword $(wildcard $(PLATFORM_LEF_DIR)/$(1).lef) $(KIT_DIR)/sg13g2_sram/lef/$(1).lef)
GDS_MERGE = $(PYTHON_EXE) scripts/merge_gds.py --map $(KIT_LAYER_MAP) \
	--lef $(PLATFORM_LEF_DIR)/sg13g2_tech.lef --lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
	$(foreach master,$(MEMORY_MASTERS),--lef $(call memory_lef,$(master))) \
	--gds $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(MEMORY_MASTERS),--gds $(KIT_DIR)/sg13g2_sram/gds/$(master).gds)

# The engine's views for sign-off and for the top come from its routed database, one
# corner a session. With ENGINE_VIEW_SOURCE=placed they come from the placed engine
# instead, so that the top can be floorplanned and placed before the engine is routed.
ENGINE_VIEW_SOURCE ?= final
ENGINE_VIEW_LIBS := $(ENGINE_DIR)/vamos_engine_slow.lib $(ENGINE_DIR)/vamos_engine_typ.lib \
	$(ENGINE_DIR)/vamos_engine_fast.lib
TOP_STAGE_ENV = $(TOP_ENV) BLOCK_VIEWS=$(ENGINE_DIR)/vamos_engine
TOP_VIEW_LIBS := $(TOP_DIR)/vamos_canceller_slow.lib $(TOP_DIR)/vamos_canceller_typ.lib \
	$(TOP_DIR)/vamos_canceller_fast.lib

# ECO rounds start from the routed database of a level and write into a folder of their
# own, with sign-off's parasitics where ECO_SPEF_DIR holds them.
ENGINE_ECO_DIR ?= $(ENGINE_DIR)/eco
TOP_ECO_DIR ?= $(TOP_DIR)/eco
ENGINE_ECO_SPEF_DIR ?= build/signoff/vamos_engine/parasitics
TOP_ECO_SPEF_DIR ?= build/signoff/vamos_canceller/parasitics

.PHONY: engine-cts engine-route engine-final engine-gds engine-eco engine-eco-gds \
	top-cts top-route top-final top-gds top-views top-eco top-eco-gds

# engine
engine-cts: $(ENGINE_DIR)/cts.odb
engine-route: $(ENGINE_DIR)/routed.odb
engine-final: $(ENGINE_DIR)/final.odb $(ENGINE_VIEWS) $(ENGINE_VIEW_LIBS)
engine-gds: $(ENGINE_DIR)/final.gds

$(ENGINE_DIR)/cts.odb: $(call content,flow/engine/cts.tcl $(FLOW_STAGES)) $(ENGINE_DIR)/placed.odb
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/cts.log)

$(ENGINE_DIR)/routed.odb: $(call content,flow/engine/route.tcl $(FLOW_STAGES)) $(ENGINE_DIR)/cts.odb
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/route.log)

$(ENGINE_DIR)/final.odb: $(call content,flow/engine/finish.tcl $(FLOW_STAGES)) $(ENGINE_DIR)/routed.odb
	$(call run_stage,$(ENGINE_ENV),$(call source_of,$<),$(ENGINE_DIR)/logs/finish.log)

$(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.v: $(ENGINE_DIR)/final.odb

$(ENGINE_DIR)/final.gds: $(call content,scripts/merge_gds.py) $(ENGINE_DIR)/final.odb
	$(GDS_MERGE) --def $(ENGINE_DIR)/final.def --top vamos_engine --out $@

ifeq ($(ENGINE_VIEW_SOURCE),final)
$(ENGINE_VIEW_LIBS): $(ENGINE_DIR)/vamos_engine_%.lib: $(call content,flow/engine/final_views.tcl $(FLOW_COMMON)) $(ENGINE_DIR)/final.odb
	$(call run_stage,$(ENGINE_ENV) VIEW_CORNER=$*,$(call source_of,$<),$(ENGINE_DIR)/logs/final_views_$*.log)
endif

engine-eco: $(ENGINE_ECO_DIR)/final.odb
engine-eco-gds: $(ENGINE_ECO_DIR)/final.gds

$(ENGINE_ECO_DIR)/final.odb: $(call content,flow/engine/eco.tcl $(FLOW_STAGES)) $(ENGINE_DIR)/final.odb
	$(call run_stage,$(ENGINE_ENV) RESULTS_DIR=$(ENGINE_ECO_DIR) ECO_DB=$(ENGINE_DIR)/final.odb \
		ECO_SPEF_DIR=$(ENGINE_ECO_SPEF_DIR),$(call source_of,$<),$(ENGINE_ECO_DIR)/logs/eco.log)

$(ENGINE_ECO_DIR)/final.gds: $(call content,scripts/merge_gds.py) $(ENGINE_ECO_DIR)/final.odb
	$(GDS_MERGE) --def $(ENGINE_ECO_DIR)/final.def --top vamos_engine --out $@

# top
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/routed.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-views: $(TOP_VIEW_LIBS) $(TOP_DIR)/vamos_canceller.lef

$(TOP_DIR)/cts.odb: $(call content,flow/top/cts.tcl $(FLOW_STAGES)) $(TOP_DIR)/placed.odb $(ENGINE_VIEW_LIBS)
	$(call run_stage,$(TOP_STAGE_ENV),$(call source_of,$<),$(TOP_DIR)/logs/cts.log)

$(TOP_DIR)/routed.odb: $(call content,flow/top/route.tcl $(FLOW_STAGES)) $(TOP_DIR)/cts.odb
	$(call run_stage,$(TOP_STAGE_ENV),$(call source_of,$<),$(TOP_DIR)/logs/route.log)

$(TOP_DIR)/final.odb: $(call content,flow/top/finish.tcl $(FLOW_STAGES)) $(TOP_DIR)/routed.odb
	$(call run_stage,$(TOP_STAGE_ENV),$(call source_of,$<),$(TOP_DIR)/logs/finish.log)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.gds: $(call content,scripts/merge_gds.py) $(TOP_DIR)/final.odb $(ENGINE_DIR)/final.gds
	$(GDS_MERGE) --lef $(ENGINE_DIR)/vamos_engine.lef --gds $(ENGINE_DIR)/final.gds \
		--def $(TOP_DIR)/final.def --top vamos_canceller --out $@

# The top's views for the chip, from its routed database, one corner a session, each
# with the engines' views of the same corner.
$(TOP_VIEW_LIBS): $(TOP_DIR)/vamos_canceller_%.lib: $(call content,flow/top/final_views.tcl $(FLOW_COMMON)) \
		$(TOP_DIR)/final.odb $(ENGINE_DIR)/vamos_engine_%.lib
	$(call run_stage,$(TOP_ENV) BLOCK_LIBS=$(ENGINE_DIR)/vamos_engine_$*.lib VIEW_CORNER=$*,$(call source_of,$<),$(TOP_DIR)/logs/final_views_$*.log)

$(TOP_DIR)/vamos_canceller.lef: $(TOP_DIR)/vamos_canceller_slow.lib

top-eco: $(TOP_ECO_DIR)/final.odb
top-eco-gds: $(TOP_ECO_DIR)/final.gds

$(TOP_ECO_DIR)/final.odb: $(call content,flow/top/eco.tcl $(FLOW_STAGES)) $(TOP_DIR)/final.odb
	$(call run_stage,$(TOP_STAGE_ENV) RESULTS_DIR=$(TOP_ECO_DIR) ECO_DB=$(TOP_DIR)/final.odb \
		ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR),$(call source_of,$<),$(TOP_ECO_DIR)/logs/eco.log)

$(TOP_ECO_DIR)/final.gds: $(call content,scripts/merge_gds.py) $(TOP_ECO_DIR)/final.odb $(ENGINE_DIR)/final.gds
	$(GDS_MERGE) --lef $(ENGINE_DIR)/vamos_engine.lef --gds $(ENGINE_DIR)/final.gds \
		--def $(TOP_ECO_DIR)/final.def --top vamos_canceller --out $@

# sky130 reference
# The synthesized netlist gets buffer trees on the nets over a fanout, load or slew limit,
# padding where removal is short, and a tie cell for each tied pin, and nothing else; it
# gets no layout here. The buffered netlist is proved equal to the synthesized one.
SKY130_DIR := build/sky130
SKY130_SDC := constraints/vamos_canceller.sky130.sdc
SKY130_REFERENCE := $(SKY130_DIR)/reference.v
HANDOFF_SKY130 := build/handoff/sky130

.PHONY: sky130-buffer equiv-sky130 sky130-reference

sky130-buffer: $(SKY130_REFERENCE)

$(SKY130_REFERENCE): $(call content,flow/sky130/buffer.tcl $(SKY130_SDC) $(SYNTH_SKY130_DIR)/synth.v)
	$(call run_stage,THREADS=$(FLOW_THREADS) NETLIST=$(SYNTH_SKY130_DIR)/synth.v SDC=$(SKY130_SDC) \
		REPORTS_DIR=$(SKY130_DIR)/reference BUFFERED=$@,flow/sky130/buffer.tcl,$(SKY130_DIR)/reference/buffer.log)

equiv-sky130: $(SYNTH_SKY130_DIR)/synth.v $(SKY130_REFERENCE)
	$(call prove_netlists,vamos_canceller,$(SYNTH_SKY130_DIR)/synth.v,$(SKY130_REFERENCE),$(EQUIV_DIR)/sky130,core_clk hclk,$(SKY130_SLOW_LIBS))

# Issue of the reference: the buffered netlist, once proved equal to the synthesized one
# and once both kits' netlists give the same soft-decision streams, with its timing at
# 85 MHz, ss_100C_1v60. Nothing is written unless every step passes.
sky130-reference: $(SKY130_REFERENCE) equiv-sky130 netlist-identity
	@rm -rf $(HANDOFF_SKY130) $(CHECKS_DIR)/sky130_reference
	@mkdir -p $(HANDOFF_SKY130) $(CHECKS_DIR)/sky130_reference
	@set -o pipefail; $(SKY130_SLACK) --netlist $(SKY130_REFERENCE) --out $(CHECKS_DIR)/sky130_reference \
		| tee $(CHECKS_DIR)/sky130_reference/summary.txt
	@{ \
		echo "vamos_canceller.sky130.v, the sky130 reference netlist at 85 MHz, ss_100C_1v60"; \
		echo "sha256 $$(sha256sum < $(SKY130_REFERENCE) | cut -d' ' -f1)"; \
		echo "source $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
		echo; \
		cat $(CHECKS_DIR)/sky130_reference/summary.txt; \
		echo; \
		cat $(CHECKS_DIR)/sky130_reference/paths_max.txt $(CHECKS_DIR)/sky130_reference/paths_min.txt; \
	} > $(HANDOFF_SKY130)/vamos_canceller.sky130.timing.txt
	@cp $(SKY130_REFERENCE) $(HANDOFF_SKY130)/vamos_canceller.sky130.v
	@echo "sky130 reference: $(HANDOFF_SKY130)/vamos_canceller.sky130.v and vamos_canceller.sky130.timing.txt"
