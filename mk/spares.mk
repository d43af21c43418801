# ============================================================================
# spares.mk : self-test of the spare cell check
# ============================================================================

# ----------------------------------------------------------------------------
# Faulty copies of the newest placed DEF
# ----------------------------------------------------------------------------
# The level's newest placed DEF must pass, and each copy that spare_case.py
# writes from it must fail the floorplan check on exactly the items listed
# for its case. The copies keep the stage in their names, so that a copy of a
# global placement is judged as one.
SPARES_SELFTEST := $(BUILD)/selftest/spares

# A removed group takes its two flops out of their chains, which then may be
# out of balance. Only the case that picks the group whose removal hurts most
# leaves gates beyond the reach target.
spare_fails_group_removed    := (chains balanced by clock,)?spare groups
spare_fails_reach_lost       := (chains balanced by clock,)?spare groups,spare reach
spare_fails_output_loaded    := spare gate outputs unloaded
spare_fails_resized          := spare cells as inserted
spare_fails_moved            := spare cells as inserted,spare groups in one row
spare_fails_tie_crossed      := spare inputs tied
spare_fails_enable_moved     := spare flop scan links
spare_fails_gated_clock      := spare flop clocks
spare_fails_axi_in_clk_chain := chain [0-2],spare flops in own chains

# The partition has no axi_clk, so its flop case puts a spare flop behind a
# clock gate of its own clock instead
SPARE_CASES := group_removed reach_lost output_loaded resized moved tie_crossed enable_moved gated_clock
spare_cases_dpd_lane_140gbd  := $(SPARE_CASES)
spare_cases_dpd_ident_140gbd := $(SPARE_CASES) axi_in_clk_chain

spare_selftest_def = $(firstword $(shell ls -t $(call floorplan_defs,$(1)) 2>/dev/null))
spare_copy         = $(SPARES_SELFTEST)/$(1)/$(basename $(notdir $(call spare_selftest_def,$(1)))).$(2)
spare_args         = --block $(call level_design,$(1)) --config $(SPARES_SELFTEST)/$(1)/settings.txt \
                     --spares $(BUILD)/$(1)/reports/spares.tsv

# Level, case. The lines go into the recipe through foreach, so the first has
# no tab of its own and the last is an empty command.
define spare_case_lines
python3 scripts/spare_case.py $(2) $(call spare_args,$(1)) --def $$(call spare_selftest_def,$(1)) \
	  --out $$(call spare_copy,$(1),$(2)).def
	! python3 scripts/check_floorplan.py $(call spare_args,$(1)) --def $$(call spare_copy,$(1),$(2)).def \
	  > $$(call spare_copy,$(1),$(2)).txt
	grep '^FAIL' $$(call spare_copy,$(1),$(2)).txt
	grep '^FAIL' $$(call spare_copy,$(1),$(2)).txt | cut -c7-34 | sed 's/ *$$$$//' | paste -sd, | \
	  grep -Ex '$(spare_fails_$(2))'
	
endef

define spare_selftest
.PHONY: spare-check-selftest-$(1)
spare-check-selftest-$(1):
	@rm -rf $(SPARES_SELFTEST)/$(1)
	@mkdir -p $(SPARES_SELFTEST)/$(1)
	@test -n "$$(call spare_selftest_def,$(1))" || { echo "spare-check-selftest-$(1): no placed DEF under $(BUILD)/$(1)/flow"; exit 1; }
	$$(call STAGE_MAKE,$(1),1_floorplan) vars > $(SPARES_SELFTEST)/$(1)/settings.txt
	$$(call STAGE_MAKE,$(1),1_2_spares) vars >> $(SPARES_SELFTEST)/$(1)/settings.txt
	python3 scripts/check_floorplan.py $(call spare_args,$(1)) --def $$(call spare_selftest_def,$(1)) \
	  > $$(call spare_copy,$(1),clean).txt || { grep '^FAIL' $$(call spare_copy,$(1),clean).txt; exit 1; }
	grep '^PASS  spare' $$(call spare_copy,$(1),clean).txt
	$(foreach case,$(spare_cases_$(1)),$(call spare_case_lines,$(1),$(case)))
	@echo "spare check self-test $(1): the placed DEF passed and each faulty copy failed on its own items"
endef
$(foreach level,$(SPARE_BLOCKS),$(eval $(call spare_selftest,$(level))))
