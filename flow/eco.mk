# Release 1.3: ENGINE_STATUS as a functional ECO on the routed top of release 1.2.
# The RTL and test changes stand as patches in eco/, applied to a copy of the sources under
# build/, so that rtl/ and tb/ keep building release 1.2's databases.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_STAMP := $(ECO_SOURCE)/.applied

.PHONY: eco-source

eco-source: $(ECO_SOURCE_STAMP)

# A patch that no longer applies exactly stops the build.
$(ECO_SOURCE_STAMP): $(call content,$(ECO_PATCHES) $(IHP_FILES) $(SKY130_FILES) $(sort $(wildcard tb/*.sv tb/units/*.sv)))
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --fuzz=0 < $$patch \
			|| { echo "eco: $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@touch $@

# sources of the patched copy, in the order of the release's own lists
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_IHP_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(IHP_FILES))
ECO_SKY130_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(SKY130_FILES))
ECO_BENCH_FILES = $(patsubst tb/%,$(ECO_SOURCE)/tb/%,$(sort $(wildcard tb/*.sv)))

# The patched top resynthesized as release 1.2's top was, for equivalence with the ECO's
# netlist and for the names of its new registers.
.PHONY: eco-synth

eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: $(call content,tools/synth.tcl constraints/vamos_canceller.func.sdc $(ECO_IHP_FILES))
	$(call synthesize,ihp,vamos_canceller,$(ECO_IHP_FILES),constraints/vamos_canceller.func.sdc,$(ECO_DIR)/synth,$@,vamos_engine,$(TOP_BLOCK_LIBS))

# The ECO stage on release 1.2's routed top. The engines are 1.2's, as built.
.PHONY: eco-top eco-top-gds

eco-top: $(ECO_DIR)/final.odb
eco-top-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: $(call content,flow/top/functional_eco.tcl $(FLOW_STAGES)) $(TOP_DIR)/final.odb $(TOP_DIR)/scan_chains.txt
	$(call run_stage,$(TOP_STAGE_ENV) RESULTS_DIR=$(ECO_DIR) ECO_DB=$(TOP_DIR)/final.odb \
		SCAN_CHAINS=$(TOP_DIR)/scan_chains.txt,$(call source_of,$<),$(ECO_DIR)/logs/eco.log)
	@grep -E "^(eco|scan|figures):" $(ECO_DIR)/logs/eco.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(call content,scripts/merge_gds.py) $(ECO_DIR)/final.odb $(ENGINE_DIR)/final.gds
	$(GDS_MERGE) --lef $(ENGINE_DIR)/vamos_engine.lef --gds $(ENGINE_DIR)/final.gds \
		--def $(ECO_DIR)/final.def --top vamos_canceller --out $@

# The chip's views of the top come from the ECO's database, one corner a session, each with
# the engines' views of the same corner.
ECO_VIEW_LIBS := $(ECO_DIR)/vamos_canceller_slow.lib $(ECO_DIR)/vamos_canceller_typ.lib \
	$(ECO_DIR)/vamos_canceller_fast.lib

.PHONY: eco-views

eco-views: $(ECO_VIEW_LIBS) $(ECO_DIR)/vamos_canceller.lef

$(ECO_VIEW_LIBS): $(ECO_DIR)/vamos_canceller_%.lib: $(call content,flow/top/final_views.tcl $(FLOW_COMMON)) \
		$(ECO_DIR)/final.odb $(ENGINE_DIR)/vamos_engine_%.lib
	$(call run_stage,$(TOP_ENV) RESULTS_DIR=$(ECO_DIR) BLOCK_LIBS=$(ENGINE_DIR)/vamos_engine_$*.lib VIEW_CORNER=$*,$(call source_of,$<),$(ECO_DIR)/logs/final_views_$*.log)

$(ECO_DIR)/vamos_canceller.lef: $(ECO_DIR)/vamos_canceller_slow.lib

# Each patched source is made by applying the patches.
$(sort $(ECO_IHP_FILES) $(ECO_SKY130_FILES) $(ECO_BENCH_FILES)): $(ECO_SOURCE_STAMP) ;

# The ECO's netlist through every chain, with the new registers in chain 1
.PHONY: scan-shift-eco floorplan-check-eco

scan-shift-eco: $(ECO_DIR)/final.odb $(ENGINE_DIR)/placed.v
	$(SCAN_SHIFT) --top vamos_canceller --netlist $(ECO_DIR)/final.v --netlist $(ENGINE_DIR)/placed.v \
		--chains $(ECO_DIR)/scan_chains.txt --partition-chains vamos_engine=$(ENGINE_DIR)/scan_chains.txt \
		--clock core_clk --clock hclk --high scan_en --high core_rst_n --high hresetn --out $(ECO_DIR)/scan_shift

# The routed ECO held to the top's floorplan targets
floorplan-check-eco: $(ECO_DIR)/final.odb
	$(CHECK_ENV) LEVEL=top STAGE=placed DEF=$(ECO_DIR)/final.def \
		BLOCK_LEFS=$(ENGINE_DIR)/vamos_engine.lef $(FLOORPLAN_CHECK)
