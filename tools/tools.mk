# Tool commands, and the synthesis and equivalence rules of both levels

TOOL_THREADS ?= 4

SYNTH = SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl
SYNTH_REF = gatesyn ref
PNR = laypnr -threads $(TOOL_THREADS) -no_splash -exit
SIM = poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
# Gate-level shift runs leave the cells' timing blocks out, and the bench that
# scripts/scan_shift_sim writes is the top.
SIM_SHIFT = $(SIM) -nospecify --top scan_shift_tb
# The same run from a random register state in the engine (seed 1), so a chain that fails
# there fails on defined values and not on unknowns alone.
SIM_SHIFT_RANDOM = $(SIM_SHIFT) --two-state=random:1 --two-state-module vamos_engine
EQUIV = eqcheck

# Parameters of the top, as NAME=VALUE words; the lane count lives in the RTL's package.
TOP_PARAMETERS ?=

empty :=
space := $(empty) $(empty)
comma := ,

# sources
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
IHP_FILES = $(RTL_FILES) $(sort $(wildcard rtl/ihp/*.sv))
SKY130_FILES = $(RTL_FILES) $(sort $(wildcard rtl/sky130/*.sv))

IHP_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SLOW_LIBS = $(IHP_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(IHP_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

SKY130_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref
SKY130_SLOW_LIBS = $(SKY130_LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(SKY130_LIB_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# outputs
SYNTH_ENGINE_DIR ?= build/vamos_engine
SYNTH_TOP_DIR ?= build/vamos_canceller
SYNTH_SKY130_DIR ?= build/sky130
EQUIV_DIR ?= build/equiv

# The top's synthesis times the engines from their slow view where one is named here.
TOP_BLOCK_LIBS ?=

# synthesize: kit, top, sources, SDC, folder, netlist, black boxes, block views
define synthesize
	@mkdir -p $(5)
	@echo "synthesis: $(2) ($(1))"
	@SYNTH_KIT=$(1) SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
		SYNTH_NETLIST=$(6) SYNTH_PARAMETERS="$(TOP_PARAMETERS)" SYNTH_BLACKBOXES="$(7)" \
		SYNTH_BLOCK_LIBS="$(8)" $(SYNTH) > $(5)/synth.log 2>&1 || { tail -n 30 $(5)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(5)/synth.log
endef

.PHONY: synth synth-engine synth-top synth-sky130 equiv-engine equiv-top synth-engine-units

# The engine with every module kept, for its count by unit; the flow never reads this netlist.
SYNTH_UNITS_DIR ?= build/vamos_engine_units

synth-engine-units:
	@SYNTH_KEEP_HIERARCHY=1 $(MAKE) --no-print-directory synth-units-run
	@grep -B1 -A3 "cells$$" $(SYNTH_UNITS_DIR)/reports/cells_by_module.txt | grep -E "^===|cells$$"

.PHONY: synth-units-run
synth-units-run:
	$(call synthesize,ihp,vamos_engine,$(IHP_FILES),constraints/vamos_engine.func.sdc,$(SYNTH_UNITS_DIR),$(SYNTH_UNITS_DIR)/synth.v)

synth: synth-engine synth-top
synth-engine: $(SYNTH_ENGINE_DIR)/synth.v
synth-top: $(SYNTH_TOP_DIR)/synth.v
synth-sky130: $(SYNTH_SKY130_DIR)/synth.v

$(SYNTH_ENGINE_DIR)/synth.v: $(call content,tools/synth.tcl constraints/vamos_engine.func.sdc $(IHP_FILES))
	$(call synthesize,ihp,vamos_engine,$(IHP_FILES),constraints/vamos_engine.func.sdc,$(SYNTH_ENGINE_DIR)/synth,$@,,)

$(SYNTH_TOP_DIR)/synth.v: $(call content,tools/synth.tcl constraints/vamos_canceller.func.sdc $(IHP_FILES)) $(TOP_BLOCK_LIBS)
	$(call synthesize,ihp,vamos_canceller,$(IHP_FILES),constraints/vamos_canceller.func.sdc,$(SYNTH_TOP_DIR)/synth,$@,vamos_engine,$(TOP_BLOCK_LIBS))

# the sky130 reference netlist, flat, at 85 MHz
$(SYNTH_SKY130_DIR)/synth.v: $(call content,tools/synth.tcl constraints/vamos_canceller.sky130.sdc $(SKY130_FILES))
	$(call synthesize,sky130,vamos_canceller,$(SKY130_FILES),constraints/vamos_canceller.sky130.sdc,$(SYNTH_SKY130_DIR)/synth,$@,,)
	@grep slack $(SYNTH_SKY130_DIR)/synth/reports/results.txt

# Equivalence of a netlist with the RTL. NETLIST names the last netlist of the flow (the
# synthesized one by default). Scan is held off, and scan_out, which the stitched chains
# drive, is taken off both sides. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs one folder below.
ENGINE_NETLIST_TO_PROVE ?= $(SYNTH_ENGINE_DIR)/synth.v
TOP_NETLIST_TO_PROVE ?= $(SYNTH_TOP_DIR)/synth.v

# prove: top, netlist, stages, folder, clocks, reset, black boxes, further job lines
# Where the reference holds an unknown value (findings x, undriven, full_case or
# parallel_case), that value may take either level in the netlist. Four cycles of reset
# pass the core reset through its synchronizer.
define prove
	@rm -rf $(4)
	@mkdir -p $(4)/in
	@echo "equivalence: $(2) against the RTL of $(1)"
	@$(SYNTH_REF) --top $(1) $(foreach lib,$(IHP_SLOW_LIBS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
		$(foreach parameter,$(TOP_PARAMETERS),-G $(parameter)) --remove-port scan_out --findings $(4)/in/ref.found \
		-o $(4)/in/ref.v $(IHP_FILES) > $(4)/ref.log 2>&1 || { tail -n 30 $(4)/ref.log; exit 1; }
	@python3 tools/drop_ports.py $(2) $(1) scan_out > $(4)/in/net.v
	@cp -r $(3) $(4)/in/stages
	@{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: '$(1)'"; \
		echo "verilog_design2_top: '$(1)'"; \
		echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(IHP_SLOW_LIBS),'$(lib)'))]"; \
		echo "mode: replace"; \
		if grep -qE "^(x|undriven|full_case|parallel_case) " $(4)/in/ref.found; then \
			echo "golden_x: dont_care"; \
		else \
			echo "golden_x: free"; \
		fi; \
		echo "coarse_cells: true"; \
		echo "clock: [$(5)]"; \
		echo "reset: {$(6)}"; \
		echo "reset_cycles: 4"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/stages']"; \
		echo "threads: $(TOOL_THREADS)"; \
		echo "budget_wall_s: 3600"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'eqcheck.log'"; \
		$(8) \
	} > $(4)/job.yaml
	@cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: $(1) not proved (exit $$status)"; exit 1; fi
endef

equiv-engine: $(ENGINE_NETLIST_TO_PROVE)
	$(call prove,vamos_engine,$(ENGINE_NETLIST_TO_PROVE),$(SYNTH_ENGINE_DIR)/synth/stages,$(EQUIV_DIR)/vamos_engine,'core_clk',rst_n: 0,,)

# Two asynchronous clocks: the pulse guard is off, and the crossings are left to sign-off.
equiv-top: $(TOP_NETLIST_TO_PROVE)
	$(call prove,vamos_canceller,$(TOP_NETLIST_TO_PROVE),$(SYNTH_TOP_DIR)/synth/stages,$(EQUIV_DIR)/vamos_canceller,'core_clk'$(comma) 'hclk',core_rst_n: 0$(comma) hresetn: 0,vamos_engine,echo "control_rule: off";)

# prove_netlists: top, golden netlist, candidate netlist, folder, clocks, libraries
# Two netlists of one kit, such as a netlist before and after its buffer trees, compared
# register by register, so that every register must keep its name.
define prove_netlists
	@rm -rf $(4)
	@mkdir -p $(4)/in
	@echo "equivalence: $(3) against $(2)"
	@cp $(2) $(4)/in/golden.v
	@cp $(3) $(4)/in/candidate.v
	@cd $$(realpath $(4)) && $(EQUIV) in/golden.v in/candidate.v --top $(1) $(foreach lib,$(6),--lib $(lib)) \
		--paired $(foreach clock,$(5),--clock $(clock)) --threads $(TOOL_THREADS) --wall 1800 \
		--report report.json --log eqcheck.log > run.log 2>&1; \
		status=$$?; tail -n 5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: $(3) not proved (exit $$status)"; exit 1; fi
endef
