# ============================================================================
# abstracts.mk : abstracts against the releases they replace
# ============================================================================

# ----------------------------------------------------------------------------
# Levels against their releases
# ----------------------------------------------------------------------------
# Each level must drop into the chip in place of the release it replaces, so
# its abstract is compared with that release's level as built in this build
# folder, not with another build's files. A partition's abstract comes from
# its layout, a top's from the hand-off views, and neither is built here.
# The 140 GBd grade replaces release 1.1, whose abstracts are release 1.0's,
# since ECO1 moved no pin.
abstract_release_dpd_lane_140gbd  := dpd_lane
abstract_release_dpd_ident_140gbd := dpd_ident

# The 130 GBd top with the capture mend replaces release 1.1
abstract_release_dpd_ident_eco1 := dpd_ident

# The low-power levels replace release 1.4, whose partition is release 1.3's
# and whose top keeps the abstract of release 1.3's top, since ECO2 was a
# metal-only change
abstract_release_dpd_lane_140gbd_lp  := dpd_lane_140gbd
abstract_release_dpd_ident_140gbd_lp := dpd_ident_140gbd

abstract_lef = $(if $(filter $(1),$(TOPS)),$(HANDOFF)/views/$(1),$(BUILD)/$(1)/abstract)/$(call level_design,$(1)).lef

define compare_abstracts_target
.PHONY: compare-abstracts-$(1)
compare-abstracts-$(1):
	python3 scripts/compare_abstracts.py --macro $(call level_design,$(1)) \
	  --report $(BUILD)/$(1)/reports/compare_abstracts.txt \
	  $$(call abstract_lef,$(abstract_release_$(1))) $$(call abstract_lef,$(1))
endef
$(foreach level,dpd_ident_eco1 $(GRADE_BLOCKS) $(LOW_POWER_BLOCKS),$(eval $(call compare_abstracts_target,$(level))))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The copy with its pins in another order must pass. A moved pin, a renamed
# pin, a cut file, a missing macro and a macro without pins must each fail
# with their own message.
ABSTRACTS_SELFTEST := $(BUILD)/selftest/abstracts
ABSTRACTS_CASES    := tests/cases/abstracts
abstracts_case      = python3 scripts/compare_abstracts.py --macro $(or $(3),lane_test) \
                        --report $(ABSTRACTS_SELFTEST)/$(1).txt $(ABSTRACTS_CASES)/reference.lef $(2) \
                        > $(ABSTRACTS_SELFTEST)/$(1).log

.PHONY: compare-abstracts-selftest
compare-abstracts-selftest:
	@rm -rf $(ABSTRACTS_SELFTEST)
	@mkdir -p $(ABSTRACTS_SELFTEST)
	$(call abstracts_case,equal,$(ABSTRACTS_CASES)/equal.lef)
	grep -Fx 'PASS: all 9 items match' $(ABSTRACTS_SELFTEST)/equal.log

	! $(call abstracts_case,moved,$(ABSTRACTS_CASES)/moved.lef)
	grep -F 'scan_in[3]: M4 rect (0.000 12.336 0.084 12.360) moved to (0.000 14.064 0.084 14.088)' \
	  $(ABSTRACTS_SELFTEST)/moved.log
	grep -Fx 'FAIL: 1 of 9 items differ' $(ABSTRACTS_SELFTEST)/moved.txt
	! $(call abstracts_case,renamed,$(ABSTRACTS_CASES)/renamed.lef)
	grep -F 'tap_out[0]: missing from the candidate' $(ABSTRACTS_SELFTEST)/renamed.log
	grep -F 'tap_export[0]: new in the candidate' $(ABSTRACTS_SELFTEST)/renamed.log

	head -n 40 $(ABSTRACTS_CASES)/reference.lef > $(ABSTRACTS_SELFTEST)/cut.lef
	! $(call abstracts_case,cut,$(ABSTRACTS_SELFTEST)/cut.lef)
	grep -F 'cut.lef:40: file ends inside PORT of PIN ref_data[0]' $(ABSTRACTS_SELFTEST)/cut.log
	! $(call abstracts_case,absent,$(ABSTRACTS_CASES)/equal.lef,lane_other)
	grep -F 'reference.lef: no MACRO lane_other (found lane_test)' $(ABSTRACTS_SELFTEST)/absent.log
	printf 'MACRO lane_test\n  CLASS BLOCK ;\n  SIZE 21.6 BY 21.6 ;\nEND lane_test\n' > $(ABSTRACTS_SELFTEST)/bare.lef
	! $(call abstracts_case,bare,$(ABSTRACTS_SELFTEST)/bare.lef)
	grep -F 'bare.lef: MACRO lane_test has no signal pin' $(ABSTRACTS_SELFTEST)/bare.log
	@echo "abstracts self-test: the equal copy passed and every bad abstract failed"
