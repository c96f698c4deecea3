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

# Chain stitching by location runs after global placement from these scripts, once written.
ENGINE_SCAN_STITCH ?=
TOP_SCAN_STITCH ?=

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
engine-place: $(ENGINE_DIR)/placed.odb
engine-views: $(ENGINE_VIEWS) $(ENGINE_DIR)/vamos_engine_typ.lib $(ENGINE_DIR)/vamos_engine_fast.lib

$(ENGINE_DIR)/floorplan.odb: flow/engine/floorplan.tcl $(FLOW_COMMON) $(ENGINE_NETLIST) $(ENGINE_SDC)
	$(call run_stage,$(ENGINE_ENV),$<,$(ENGINE_DIR)/logs/floorplan.log)

$(ENGINE_DIR)/scan.odb: flow/scan.tcl $(ENGINE_DIR)/floorplan.odb
	$(call run_stage,$(ENGINE_ENV),$<,$(ENGINE_DIR)/logs/scan.log)

$(ENGINE_DIR)/grid.odb: flow/engine/pdn.tcl $(ENGINE_DIR)/scan.odb
	$(call run_stage,$(ENGINE_ENV),$<,$(ENGINE_DIR)/logs/pdn.log)

$(ENGINE_DIR)/placed.odb: flow/engine/place.tcl $(ENGINE_DIR)/grid.odb
	$(call run_stage,$(ENGINE_ENV),$<,$(ENGINE_DIR)/logs/place.log)

$(ENGINE_DIR)/vamos_engine_%.lib: flow/engine/views.tcl $(ENGINE_DIR)/placed.odb
	$(call run_stage,$(ENGINE_ENV) VIEW_CORNER=$* VIEW_STAGE=placed,$<,$(ENGINE_DIR)/logs/views_$*.log)

$(ENGINE_DIR)/vamos_engine.lef: $(ENGINE_DIR)/vamos_engine_slow.lib

# top
top-floorplan: $(TOP_DIR)/grid.odb
top-place: $(TOP_DIR)/placed.odb

$(TOP_DIR)/floorplan.odb: flow/top/floorplan.tcl $(FLOW_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(ENGINE_VIEWS)
	$(call run_stage,$(TOP_ENV),$<,$(TOP_DIR)/logs/floorplan.log)

$(TOP_DIR)/scan.odb: flow/scan.tcl $(TOP_DIR)/floorplan.odb
	$(call run_stage,$(TOP_ENV),$<,$(TOP_DIR)/logs/scan.log)

$(TOP_DIR)/grid.odb: flow/top/pdn.tcl $(TOP_DIR)/scan.odb
	$(call run_stage,$(TOP_ENV),$<,$(TOP_DIR)/logs/pdn.log)

$(TOP_DIR)/placed.odb: flow/top/place.tcl $(TOP_DIR)/grid.odb
	$(call run_stage,$(TOP_ENV),$<,$(TOP_DIR)/logs/place.log)

# floorplan targets, held by a script of our own in the open OpenROAD
CHECK_ENV = QT_QPA_PLATFORM=offscreen
FLOORPLAN_CHECK = $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
FAULT_CASE := tests/cases/floorplan_faults/engine.def

floorplan-check: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	$(CHECK_ENV) LEVEL=engine STAGE=start DEF=$(ENGINE_DIR)/floorplan.def $(FLOORPLAN_CHECK)
	$(CHECK_ENV) LEVEL=engine STAGE=placed DEF=$(ENGINE_DIR)/placed.def $(FLOORPLAN_CHECK)
	$(CHECK_ENV) LEVEL=top STAGE=placed DEF=$(TOP_DIR)/placed.def \
		BLOCK_LEFS=$(ENGINE_DIR)/vamos_engine.lef $(FLOORPLAN_CHECK)

# The engine case holds a turned burst store, a cell in a halo, a narrow macro channel,
# a pin on the west edge and a core at 23% utilization. Each run must fail.
floorplan-check-fails:
	@mkdir -p build/flow
	@for stage in start placed; do \
		if $(CHECK_ENV) LEVEL=engine STAGE=$$stage DEF=$(FAULT_CASE) $(FLOORPLAN_CHECK) \
			> build/flow/floorplan_faults_$$stage.log 2>&1; then \
			echo "floorplan check passed the faulty engine at $$stage"; exit 1; \
		fi; \
		grep -E "^FAIL" build/flow/floorplan_faults_$$stage.log || { echo "the check did not run"; exit 1; }; \
	done

layout-pictures: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	$(CHECK_ENV) DEF=$(ENGINE_DIR)/placed.def PICTURE=$(ENGINE_DIR)/placed.png \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	$(CHECK_ENV) DEF=$(TOP_DIR)/placed.def PICTURE=$(TOP_DIR)/placed.png \
		BLOCK_LEFS=$(ENGINE_DIR)/vamos_engine.lef \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
