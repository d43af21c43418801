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
	@echo "$(LOW_POWER_PATCHES)" > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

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

# The grade's clocks and bench runs on the copies' descriptions. The top is
# the low-power copy with the capture mend (mk/capture.mk).
design_json_dpd_lane_140gbd_lp  = $(GRADE_140GBD)/dpd_lane_lp.json
design_json_dpd_ident_140gbd_lp = $(GRADE_140GBD)/dpd_ident_lp.json

$(design_json_dpd_lane_140gbd_lp): $(LOW_POWER_LANE_DESIGN) constraints/grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py --grade 140gbd --design $< --out $@

$(design_json_dpd_ident_140gbd_lp): $(CAPTURE_LP_DESIGN) constraints/grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py --grade 140gbd --design $< --out $@

.PHONY: low-power-designs
low-power-designs: $(design_json_dpd_lane_140gbd_lp) $(design_json_dpd_ident_140gbd_lp)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call eco_level_rules,dpd_lane_140gbd_lp,dpd_lane,$(design_json_dpd_lane_140gbd_lp),140gbd))
$(eval $(call eco_level_rules,dpd_ident_140gbd_lp,dpd_ident,$(design_json_dpd_ident_140gbd_lp),140gbd))

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# Each level's sign-off power against release 1.4's, by group, from the two
# sign-off runs' own reports in this build. Release 1.4's partition is
# release 1.3's, and each top counts its partitions at their own runs' figure.
POWER_FIXED := --fixed fakeram_256x64=6.5 --fixed fakeregfile_32x46=3.25
power_groups = python3 scripts/power_groups.py $(POWER_FIXED) --title "$(1)" --out $(LOW_POWER)/power_$(2).txt

.PHONY: low-power-power
low-power-power:
	$(call power_groups,dpd_lane_140gbd against dpd_lane_140gbd_lp,partition) \
	  --before $(BUILD)/signoff/dpd_lane_140gbd --after $(BUILD)/signoff/dpd_lane_140gbd_lp
	$(call power_groups,dpd_ident_140gbd_eco2 against dpd_ident_140gbd_lp,top) \
	  --before $(BUILD)/signoff/dpd_ident_140gbd_eco2 --after $(BUILD)/signoff/dpd_ident_140gbd_lp \
	  --before-partition $(BUILD)/signoff/dpd_lane_140gbd --after-partition $(BUILD)/signoff/dpd_lane_140gbd_lp

# The case's table must come out as committed, and a report without the clock
# figure, or with a memory whose power the macro figure does not hold, must
# each be refused
POWER_SELFTEST := $(BUILD)/selftest/power_groups
POWER_CASES    := tests/cases/power_groups
power_case      = python3 scripts/power_groups.py --fixed fakeram_256x64=4.5 --fixed fakeregfile_32x46=2.0 \
                  --title case --before $(POWER_CASES)/before --after $(1)

.PHONY: power-groups-selftest
power-groups-selftest:
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)
	$(call power_case,$(POWER_CASES)/after) --out $(POWER_SELFTEST)/good.txt
	diff <(tail -n +2 $(POWER_CASES)/expected.txt) <(tail -n +2 $(POWER_SELFTEST)/good.txt)
	cp -r $(POWER_CASES)/after $(POWER_SELFTEST)/unclocked
	sed -i 's/"clock_power_mw": [0-9.]*, //' $(POWER_SELFTEST)/unclocked/report.json
	! $(call power_case,$(POWER_SELFTEST)/unclocked) 2> $(POWER_SELFTEST)/unclocked.log
	grep -F 'report.json: no figure clock_power_mw' $(POWER_SELFTEST)/unclocked.log
	cp -r $(POWER_CASES)/after $(POWER_SELFTEST)/unbalanced
	sed -i 's/\t0.0005$$/\t0.0009/' $(POWER_SELFTEST)/unbalanced/power/instances.tsv
	! $(call power_case,$(POWER_SELFTEST)/unbalanced) 2> $(POWER_SELFTEST)/unbalanced.log
	grep -F 'partitions and memories add to 8.900 mW, macro_power_mw is 8.500' $(POWER_SELFTEST)/unbalanced.log
	@echo "power groups self-test: the table matched, and the missing figure and the unbalanced memories were refused"
include mk/low_power_bench.mk

# ----------------------------------------------------------------------------
# Pictures (committed, generated here)
# ----------------------------------------------------------------------------
# The low-power top, and the partition with the memory clock gates and
# their buffers highlighted. The committed pictures are release 1.5's, made
# at commit 7068d33; from release 1.6 on this top carries the capture mend.
.PHONY: low-power-pictures
low-power-pictures: $(BUILD)/dpd_ident_140gbd_lp/flow/5_final.odb $(BUILD)/dpd_lane_140gbd_lp/flow/5_final.odb flow/common/image.tcl
	$(call run_stage,dpd_ident_140gbd_lp,image_picture,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=480 \
	  IMAGE_FILE=$(CURDIR)/runs/low-power-layout.png)
	$(call run_stage,dpd_lane_140gbd_lp,image_gates,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=640 \
	  IMAGE_MARK="u_*mem*.u_*gate.u_icg clkbuf_u_*mem*" IMAGE_FILE=$(CURDIR)/runs/low-power-gates.png)
