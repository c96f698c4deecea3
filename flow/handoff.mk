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
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc: constraints/$(1).$(mode).sdc
)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).lib: $(2)/$(1)_$(corner).lib
$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).spef: $(2)/parasitics/final_$(corner).spef
$(2)/parasitics/final_$(corner).spef: $(2)/final.odb
)
endef

$(eval $(call handoff_views,vamos_engine,$(ENGINE_DIR)))
$(eval $(call handoff_views,vamos_canceller,$(TOP_DIR)))
HANDOFF_FILES := $(HANDOFF_FILES_vamos_engine) $(HANDOFF_FILES_vamos_canceller)

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# A checksum of every file, to tell a delivered set from a rebuilt one.
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > SHA256SUMS

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS
