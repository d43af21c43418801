# ============================================================================
# capture.mk : release 1.6, capture mend on both delivered tops
# ============================================================================

# ----------------------------------------------------------------------------
# Source copies
# ----------------------------------------------------------------------------
# The patches of eco/capture are applied in name order to a copy of the
# source of each delivered top: the ECO1 copy for the 130 GBd top and the
# low-power copy for the 140 GBd top, which then takes the patches of
# eco/capture/140gbd too. The copies' descriptions name their own files. The partitions are not changed. This file comes ahead of the ECO
# and low-power files, whose rules name the copies, so the copies' sources
# are expanded late.
CAPTURE            := $(BUILD)/capture
CAPTURE_PATCHES    := $(sort $(wildcard eco/capture/*.patch))
CAPTURE_LP_PATCHES := $(sort $(wildcard eco/capture/140gbd/*.patch))
CAPTURE_PATCH_LIST := $(CAPTURE)/patches.txt
CAPTURE_130_SRC    := $(CAPTURE)/src_130gbd
CAPTURE_LP_SRC     := $(CAPTURE)/src_lp
CAPTURE_130_DESIGN := $(CAPTURE_130_SRC)/design.json
CAPTURE_LP_DESIGN  := $(CAPTURE_LP_SRC)/design.json

$(CAPTURE_PATCH_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(CAPTURE_PATCHES) $(CAPTURE_LP_PATCHES)" > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# From, to, patches
define capture_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/. $(2)/
	for patch in $(3); do patch -s -p1 -d $(2) < $$patch || exit 1; done
	sed -i 's#$(1)/#$(2)/#g' $(2)/design.json $(2)/designs/dpd_lane.json
endef

$(CAPTURE_130_DESIGN): $$(ECO1_DESIGN) $(CAPTURE_PATCHES) $(CAPTURE_PATCH_LIST) mk/capture.mk
	$(call capture_copy,$(ECO1_SRC),$(CAPTURE_130_SRC),$(CAPTURE_PATCHES))

$(CAPTURE_LP_DESIGN): $$(LOW_POWER_DESIGN) $(CAPTURE_PATCHES) $(CAPTURE_LP_PATCHES) $(CAPTURE_PATCH_LIST) mk/capture.mk
	$(call capture_copy,$(LOW_POWER_SRC),$(CAPTURE_LP_SRC),$(CAPTURE_PATCHES) $(CAPTURE_LP_PATCHES))

.PHONY: capture-source
capture-source: $(CAPTURE_130_DESIGN) $(CAPTURE_LP_DESIGN)

# ----------------------------------------------------------------------------
# Pictures (committed, generated here)
# ----------------------------------------------------------------------------
.PHONY: capture-pictures
capture-pictures: $(BUILD)/dpd_ident_eco1/flow/5_final.odb $(BUILD)/dpd_ident_140gbd_lp/flow/5_final.odb \
    flow/common/image.tcl
	$(call run_stage,dpd_ident_eco1,image_release_1.6,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=480 \
	  IMAGE_FILE=$(CURDIR)/runs/capture-130gbd-layout.png)
	$(call run_stage,dpd_ident_140gbd_lp,image_release_1.6,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=480 \
	  IMAGE_FILE=$(CURDIR)/runs/capture-140gbd-layout.png)
