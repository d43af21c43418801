# ============================================================================
# grade.mk : the 140 GBd speed grade of release 1.1's function
# ============================================================================

# ----------------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------------
# The grade's partition is the released RTL, its top the patched copy of make
# eco1-source. Both descriptions are copies with the grade's clock periods
# from constraints/grades.tcl and +period_ns on every bench run.
GRADE_140GBD := $(BUILD)/grade_140gbd

$(design_json_dpd_lane_140gbd): designs/dpd_lane.json constraints/grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py --grade 140gbd --design $< --out $@

$(design_json_dpd_ident_140gbd): $(ECO1_DESIGN) constraints/grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py --grade 140gbd --design $< --out $@

.PHONY: grade-140gbd-source
grade-140gbd-source: $(design_json_dpd_lane_140gbd) $(design_json_dpd_ident_140gbd)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call eco_level_rules,dpd_lane_140gbd,dpd_lane,$(design_json_dpd_lane_140gbd),140gbd))
$(eval $(call eco_level_rules,dpd_ident_140gbd,dpd_ident,$(design_json_dpd_ident_140gbd),140gbd))
