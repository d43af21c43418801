# ============================================================================
# eco2.mk : ECO2 source copy of the 140 GBd top
# ============================================================================

# ----------------------------------------------------------------------------
# ECO2 source copy
# ----------------------------------------------------------------------------
# The ECO1 copy, with the patches of eco/eco2 applied in name order. The
# copy's design descriptions name its own files. The low-power copy starts
# from it. The metal-only stage that made release 1.4 runs at that release's
# commit.
ECO2            := $(BUILD)/eco2
ECO2_SRC        := $(ECO2)/src
ECO2_PATCHES    := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN     := $(ECO2_SRC)/design.json
ECO2_PATCH_LIST := $(ECO2)/patches.txt

$(ECO2_PATCH_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(ECO2_PATCHES)" > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO2_DESIGN): $(ECO1_DESIGN) $(ECO2_PATCHES) $(ECO2_PATCH_LIST) mk/eco2.mk
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/. $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	sed -i 's#$(ECO1_SRC)/#$(ECO2_SRC)/#g' $@ $(ECO2_SRC)/designs/dpd_lane.json

.PHONY: eco2-source
eco2-source: $(ECO2_DESIGN)

# The grade's clocks and bench runs on the copy's description
ECO2_LEVEL := dpd_ident_140gbd_eco2
design_json_dpd_ident_140gbd_eco2 = $(GRADE_140GBD)/dpd_ident_eco2.json

$(design_json_dpd_ident_140gbd_eco2): $(ECO2_DESIGN) constraints/grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py --grade 140gbd --design $< --out $@
