# Hand-off views of both levels, copied from the flow's results and named by the kit's corners

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_LEVELS := vamos_engine vamos_canceller
HANDOFF_MODES := func shift
corner_name = $(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m40C,$(1))))

# handoff_views: level, results folder
define handoff_views
HANDOFF_FILES_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).lib \
		$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).spef)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/$(1).lef
$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/final.v
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).lib: $(2)/$(1)_$(corner).lib
$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).spef: $(2)/parasitics/final_$(corner).spef
$(2)/parasitics/final_$(corner).spef: $(2)/final.odb
)
endef

$(eval $(call handoff_views,vamos_engine,$(ENGINE_DIR)))
$(eval $(call handoff_views,vamos_canceller,$(TOP_DIR)))
HANDOFF_FILES := $(HANDOFF_FILES_vamos_engine) $(HANDOFF_FILES_vamos_canceller)

$(filter-out %.sdc,$(HANDOFF_FILES)):
	@mkdir -p $(@D)
	cp $< $@

# Each mode's SDC is written back from the routed level with every budget resolved.
HANDOFF_SDC_ENV_vamos_engine = $(ENGINE_ENV)
HANDOFF_SDC_ENV_vamos_canceller = $(TOP_STAGE_ENV) RESULTS_DIR=$(TOP_DIR)
HANDOFF_SDC_FINAL_vamos_engine = $(ENGINE_DIR)/final.odb
HANDOFF_SDC_FINAL_vamos_canceller = $(TOP_DIR)/final.odb $(ENGINE_VIEW_LIBS)

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(call content,flow/handoff_sdc.tcl constraints/$(1).$(2).sdc) $(HANDOFF_SDC_FINAL_$(1))
	$$(call run_stage,$(HANDOFF_SDC_ENV_$(1)) HANDOFF_MODE=$(2) HANDOFF_SDC_IN=constraints/$(1).$(2).sdc \
		HANDOFF_SDC_OUT=$$@,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/$(1)_$(2)_sdc.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# A checksum of every file, to tell a delivered set from a rebuilt one.
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > SHA256SUMS

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS
