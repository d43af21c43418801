# ============================================================================
# low_power.mk : release 1.5, the 140 GBd grade with gated memory clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Source copy
# ----------------------------------------------------------------------------
# The ECO2 copy, which is release 1.4's source, with the patches of
# low_power/ applied in name order, and the partition's bench cases, which
# the ECO copies leave out. The copy's descriptions name its own files.
LOW_POWER             := $(BUILD)/low_power
LOW_POWER_SRC         := $(LOW_POWER)/src
LOW_POWER_PATCHES     := $(sort $(wildcard low_power/*.patch))
LOW_POWER_DESIGN      := $(LOW_POWER_SRC)/design.json
LOW_POWER_LANE_DESIGN := $(LOW_POWER_SRC)/designs/dpd_lane.json
LOW_POWER_PATCH_LIST  := $(LOW_POWER)/patches.txt

$(LOW_POWER_PATCH_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(LOW_POWER_PATCHES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOW_POWER_DESIGN): $(ECO2_DESIGN) $(LOW_POWER_PATCHES) $(LOW_POWER_PATCH_LIST) $(shell find tests/cases/lane -type f) mk/low_power.mk
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp -r $(ECO2_SRC)/. $(LOW_POWER_SRC)/
	for patch in $(LOW_POWER_PATCHES); do patch -s -p1 -d $(LOW_POWER_SRC) < $$patch || exit 1; done
	cp -r tests/cases/lane $(LOW_POWER_SRC)/tests/cases/
	sed -i 's#$(ECO2_SRC)/#$(LOW_POWER_SRC)/#g' $@ $(LOW_POWER_LANE_DESIGN)

$(LOW_POWER_LANE_DESIGN): $(LOW_POWER_DESIGN) ;

.PHONY: low-power-source
low-power-source: $(LOW_POWER_DESIGN)

# The grade's clocks and bench runs on the copy's descriptions
design_json_dpd_lane_140gbd_lp  = $(GRADE_140GBD)/dpd_lane_lp.json
design_json_dpd_ident_140gbd_lp = $(GRADE_140GBD)/dpd_ident_lp.json

$(design_json_dpd_lane_140gbd_lp): $(LOW_POWER_LANE_DESIGN) constraints/grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py --grade 140gbd --design $< --out $@

$(design_json_dpd_ident_140gbd_lp): $(LOW_POWER_DESIGN) constraints/grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py --grade 140gbd --design $< --out $@

.PHONY: low-power-designs
low-power-designs: $(design_json_dpd_lane_140gbd_lp) $(design_json_dpd_ident_140gbd_lp)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call eco_level_rules,dpd_lane_140gbd_lp,dpd_lane,$(design_json_dpd_lane_140gbd_lp),140gbd))
$(eval $(call eco_level_rules,dpd_ident_140gbd_lp,dpd_ident,$(design_json_dpd_ident_140gbd_lp),140gbd))

