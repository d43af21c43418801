# ============================================================================
# handoff.mk : hand-off views and cell-list reports of each release
# ============================================================================

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------
# Release 1.3 is the 140 GBd grade with spare cells, and each of its levels
# also hands off its spare report. Release 1.6 holds both delivered grades,
# each in a folder of its own: the 130 GBd top with the capture mend over
# release 1.0's partition and the low-power 140 GBd top with the mend over
# release 1.5's partition. Both partitions are handed off again from their
# layouts, whose final DEF and GDS make release-layouts-check holds to those
# releases. Releases 1.1, 1.2, 1.4 and 1.5 keep the
# hand-off of their own commits. Each level goes to
# build/handoff/release-R/DESIGN, or build/handoff/release-1.6/GRADE/DESIGN.
HANDOFF          := $(BUILD)/handoff
HANDOFF_RELEASES := 1.0 1.3 1.6
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift

handoff_levels_1.0 := dpd_lane dpd_ident
handoff_levels_1.3 := dpd_lane_140gbd dpd_ident_140gbd
handoff_levels_1.6 := dpd_lane dpd_ident_eco1 dpd_lane_140gbd_lp dpd_ident_140gbd_lp
handoff_grade_1.6   = $(if $(call level_grade,$(1)),140gbd,130gbd)/
handoff_folder      = $(HANDOFF)/release-$(1)/$(call handoff_grade_$(1),$(2))$(call level_design,$(2))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The collection reads the views that exist and builds none, like the other
# checks, so it never starts a layout stage. Only the tops' own abstract and
# timing views and the self-contained SDCs are written here, afresh from the
# routed layouts. Parasitics come from the sign-off run of each level, and a
# view that a sign-off run read must be the same file. handoff_spef takes the
# level and the corner.
handoff_out    = $(or $(HANDOFF_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
handoff_spef   = $(call handoff_out,$(1))/parasitics/$(2).spef
handoff_report = $(HANDOFF)/reports/$(1)_cell_list_report.txt
handoff_views  = $(HANDOFF)/views/$(1)
handoff_sdc    = $(HANDOFF)/sdc/$(1)/$(call level_design,$(1))_$(2).sdc
handoff_lower  = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Netlists handed off, each one checked by the cell-list report. The final
# netlist keeps the design's own name.
handoff_stages                = $(or $(handoff_stages_$(1)),synthesis placed eco final)
handoff_netlist_synthesis     = $(call level_synth,$(1))
handoff_netlist_placed        = $(BUILD)/$(1)/flow/2_place.v
handoff_netlist_eco           = $(BUILD)/$(1)/flow/4_eco.v
handoff_netlist_final         = $(BUILD)/$(1)/flow/5_final.v
handoff_netlist_name          = $(call level_design,$(1))$(if $(filter final,$(2)),,_$(2)).v
handoff_netlists              = $(foreach stage,$(call handoff_stages,$(1)),$(call handoff_netlist_$(stage),$(1)))

# ----------------------------------------------------------------------------
# Cell-list reports
# ----------------------------------------------------------------------------
# A netlist that is missing fails the report, as an excluded instance does
cell_list_report = python3 scripts/cell_list.py report --block $(call level_design,$(1)) --cells $(CELL_LIST)/cells.tsv \
  $(foreach stage,$(call handoff_stages,$(1)),--netlist $(stage)=$(call handoff_netlist_$(stage),$(1))) \
  --out $(call handoff_report,$(1))

define cell_list_report_target
.PHONY: cell-list-report-$(1)
cell-list-report-$(1):
	$$(call cell_list_report,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call cell_list_report_target,$(level))))

# ----------------------------------------------------------------------------
# Spare-cell reports
# ----------------------------------------------------------------------------
# Each spare of the record, read in the level's final DEF with its place, the
# nets that tie it and, for a flop, its chain and position. A top reads the
# abstract of its own grade's partition.
SPARE_REPORT_LEVELS := $(SPARE_BLOCKS)
SPARE_LEFS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
spare_lefs    = $(SPARE_LEFS) $(if $(filter dpd_ident%,$(1)),$(BUILD)/$(call level_partition,$(1))/abstract/dpd_lane.lef)
spare_record  = $(or $(spare_record_$(1)),$(BUILD)/$(1)/reports/spares.tsv)
spare_report  = $(BUILD)/$(1)/reports/spare_report.txt


# Level, DEF, record
spare_report_run = python3 scripts/spare_report.py --level $(1) --def $(2) --record $(3) \
  $(addprefix --lef ,$(call spare_lefs,$(1)))

define spare_report_target
.PHONY: spare-report-$(1)
spare-report-$(1):
	$$(call spare_report_run,$(1),$(BUILD)/$(1)/flow/5_final.def,$(call spare_record,$(1))) $(spare_args_$(1)) \
	  --out $(call spare_report,$(1))
endef
$(foreach level,$(SPARE_REPORT_LEVELS),$(eval $(call spare_report_target,$(level))))

# ----------------------------------------------------------------------------
# Self-contained SDCs
# ----------------------------------------------------------------------------
# The constraints take their port delays from the mean clock arrival through
# a helper of the sign-off installation. One session on the routed layout of
# a level picks the reference registers and writes a copy of each mode's SDC
# with them written out. Each copy is then read in the timer with the level's
# final netlist and Liberty views, where any warning or error stops the
# collection. Both run through the stage's make, for the level's kit and
# macro views.
TIMER_RUN := sta -no_init -no_splash -exit
SDC_RUN   := openroad -no_init -no_splash -threads 8 -exit

# The stage make takes the design's name, whose partition folder is the
# released grade's. A top of another grade names its own partition again,
# or its views and SDC copies would be timed with the other grade's
# partition views.
handoff_partition = $(if $(filter dpd_ident%,$(1)),PARTITION_BUILD=$(BUILD)/$(call level_partition,$(1)))

define handoff_sdc_copies
	$(call STAGE_MAKE,$(call level_design,$(1)),handoff_sdc) GRADE=$(call level_grade,$(1)) $(call handoff_partition,$(1)) \
	  SCRIPT=scripts/handoff_sdc.tcl run PNR_RUN="$(SDC_RUN)" \
	  HANDOFF_SDC_SOURCES="$(foreach mode,$(HANDOFF_MODES),constraints/$(call level_design,$(1))/$(mode).sdc)" \
	  HANDOFF_SDC_OUTPUTS="$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))" \
	  HANDOFF_SDC_DEF=$(BUILD)/$(1)/flow/5_final.def HANDOFF_SDC_SPEF=$(call handoff_spef,$(1),%) \
	  > $(HANDOFF)/logs/$(1)_sdc.log 2>&1 || { tail -n 20 $(HANDOFF)/logs/$(1)_sdc.log; exit 1; }
	@grep '^handoff sdc: ' $(HANDOFF)/logs/$(1)_sdc.log
endef

# One read in the timer: block of the views, design, SDC, netlist, the
# grade whose views are read, and the partition folder where it differs
sdc_read = $(call STAGE_MAKE,$(1),sdc_read) GRADE=$(5) $(6) SCRIPT=scripts/sdc_read_check.tcl run PNR_RUN="$(TIMER_RUN)" \
  DESIGN_NAME=$(2) CHECK_SDC=$(3) CHECK_NETLIST=$(4)

# The same with its log: design, SDC, netlist, log, grade, partition folder
define sdc_read_check
	@$(call sdc_read,$(1),$(1),$(2),$(3),$(5),$(6)) > $(4) 2>&1; status=$$?; \
	  grep '^sdc read ' $(4) || tail -n 5 $(4); exit $$status

endef

handoff_sdc_read = $(call sdc_read_check,$(call level_design,$(1)),$(call handoff_sdc,$(1),$(2)),$(BUILD)/$(1)/flow/5_final.v,$(HANDOFF)/logs/$(1)_$(2)_sdc_read.log,$(call level_grade,$(1)),$(call handoff_partition,$(1)))

define handoff_sdc_target
.PHONY: handoff-sdc-$(1)
handoff-sdc-$(1):
	@rm -rf $(HANDOFF)/sdc/$(1)
	@mkdir -p $(HANDOFF)/sdc/$(1) $(HANDOFF)/logs
	$$(call handoff_sdc_copies,$(1))
	$$(foreach mode,$(HANDOFF_MODES),$$(call handoff_sdc_read,$(1),$$(mode)))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_target,$(level))))

# The read on a case of its own, with no layout: the good SDC must pass, and
# copies with a misspelled reference pin, with the helper's source line kept,
# or with its call left in must each fail with their own message.
SDC_CASE          := tests/cases/handoff_sdc
SDC_SELFTEST      := $(HANDOFF)/sdc_selftest
sdc_selftest_read  = $(call sdc_read,dpd_lane,carry_bit,$(SDC_SELFTEST)/$(1).sdc,$(SDC_CASE)/carry_bit.v) \
                     > $(SDC_SELFTEST)/$(1).log 2>&1

.PHONY: handoff-sdc-selftest
handoff-sdc-selftest:
	@rm -rf $(SDC_SELFTEST)
	@mkdir -p $(SDC_SELFTEST)
	cp $(SDC_CASE)/carry_bit.sdc $(SDC_SELFTEST)/good.sdc
	sed 's#u_b_reg/CLK#u_b_reg/CKL#' $(SDC_CASE)/carry_bit.sdc > $(SDC_SELFTEST)/misspelled.sdc
	sed 's#^set clk_outside .*#source /opt/signoff/sdc.tcl\nset clk_outside [at_mean_arrival clk]#' \
	  $(SDC_CASE)/carry_bit.sdc > $(SDC_SELFTEST)/helper.sdc
	sed 's#^set clk_outside .*#set clk_outside [at_mean_arrival clk]#' $(SDC_CASE)/carry_bit.sdc \
	  > $(SDC_SELFTEST)/unsourced.sdc

	$(call sdc_selftest_read,good)
	grep -E '^sdc read good\.sdc: PASS .*, 1 reference register$$' $(SDC_SELFTEST)/good.log
	! $(call sdc_selftest_read,misspelled)
	grep -F "pin 'u_b_reg/CKL' not found" $(SDC_SELFTEST)/misspelled.log
	! $(call sdc_selftest_read,helper)
	grep -F 'sources /opt/signoff/sdc.tcl, which the hand-off does not carry' $(SDC_SELFTEST)/helper.log
	! $(call sdc_selftest_read,unsourced)
	grep -F 'invalid command name "at_mean_arrival"' $(SDC_SELFTEST)/unsourced.log
	@echo "hand-off SDC self-test: every bad copy failed the read"

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# One session a corner, each with the partition's view of that corner. The
# stage reads the level's own routed database.
handoff_stage_dirs = RESULTS_DIR=$(BUILD)/$(1)/flow REPORTS_DIR=$(BUILD)/$(1)/reports LOG_DIR=$(BUILD)/$(1)/logs

define handoff_top_view
	$(call STAGE_MAKE,$(call level_design,$(1)),views_$(2)) GRADE=$(call level_grade,$(1)) $(call handoff_partition,$(1)) \
	  SCRIPT=flow/dpd_ident/views.tcl run VIEW_CORNER=$(2) \
	  VIEW_DIR=$(call handoff_views,$(1)) $(call handoff_stage_dirs,$(1)) > $(HANDOFF)/logs/$(1)_views_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/$(1)_views_$(2).log; exit 1; }

endef

define handoff_top_views_target
.PHONY: handoff-views-$(1)
handoff-views-$(1):
	@test -s $(BUILD)/$(1)/flow/5_final.odb || { echo "handoff $(1): no routed database"; exit 1; }
	@rm -rf $(call handoff_views,$(1))
	@mkdir -p $(call handoff_views,$(1)) $(HANDOFF)/logs
	$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_top_view,$(1),$$(corner)))
endef
$(foreach top,$(TOPS),$(eval $(call handoff_top_views_target,$(top))))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views that every level hands off: release, level. The GDS and the
# synthesized netlist must be the files that sign-off judged.
handoff_items = --item gds:$(call level_design,$(2)).gds=$(BUILD)/$(2)/flow/5_final.gds \
  $(foreach stage,$(call handoff_stages,$(2)),--item netlist:$(call handoff_netlist_name,$(2),$(stage))=$(call handoff_netlist_$(stage),$(2))) \
  $(foreach corner,$(HANDOFF_CORNERS),--item spef:$(call level_design,$(2))_$(corner).spef=$(call handoff_spef,$(2),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),--item sdc:$(call level_design,$(2))_$(mode).sdc=$(call handoff_sdc,$(2),$(mode))) \
  --item report:cell_list_report.txt=$(call handoff_report,$(2)) \
  $(foreach level,$(handoff_levels_$(1)),--signoff-report $(call handoff_out,$(level))/report.json) \
  --judged $(call level_design,$(2)).gds --judged $(call handoff_netlist_name,$(2),synthesis)

# The partition's abstract and timing views are the ones the tops were placed
# and signed off with. The kit has no layout for the 256x64 memory, whose cell
# stays empty in every GDS; the register files carry their LEF pins.
handoff_partition_items = \
  --item lef:dpd_lane.lef=$(BUILD)/$(1)/abstract/dpd_lane.lef \
  --item liberty:dpd_lane_SS.lib=$(BUILD)/$(1)/abstract/dpd_lane.lib \
  --item liberty:dpd_lane_TT.lib=$(BUILD)/$(1)/abstract/dpd_lane_tt.lib \
  --item liberty:dpd_lane_FF.lib=$(BUILD)/$(1)/abstract/dpd_lane_ff.lib \
  --judged dpd_lane.lef --judged dpd_lane_SS.lib --judged dpd_lane_TT.lib --judged dpd_lane_FF.lib \
  --holds fakeregfile_32x46=2 --holds fakeram_256x64=1 --black-box fakeram_256x64
handoff_level_items_dpd_lane        = $(call handoff_partition_items,dpd_lane)
handoff_level_items_dpd_lane_140gbd = $(call handoff_partition_items,dpd_lane_140gbd) $(call handoff_spare_item,dpd_lane_140gbd)
handoff_level_items_dpd_lane_140gbd_lp = $(call handoff_partition_items,dpd_lane_140gbd_lp) $(call handoff_spare_item,dpd_lane_140gbd_lp)

handoff_top_items = \
  --item lef:$(call level_design,$(1)).lef=$(call handoff_views,$(1))/$(call level_design,$(1)).lef \
  $(foreach corner,$(HANDOFF_CORNERS),--item liberty:$(call level_design,$(1))_$(corner).lib=$(call handoff_views,$(1))/$(call level_design,$(1))_$(call handoff_lower,$(corner)).lib) \
  --holds dpd_lane=4 --holds fakeram_256x64=4 --black-box fakeram_256x64
handoff_level_items_dpd_ident      = $(call handoff_top_items,dpd_ident)
handoff_level_items_dpd_ident_eco1 = $(call handoff_top_items,dpd_ident_eco1)
handoff_level_items_dpd_ident_140gbd = $(call handoff_top_items,dpd_ident_140gbd) $(call handoff_spare_item,dpd_ident_140gbd)
handoff_level_items_dpd_ident_140gbd_lp = $(call handoff_top_items,dpd_ident_140gbd_lp) $(call handoff_spare_item,dpd_ident_140gbd_lp)

# The spare report of a level with spare cells
handoff_spare_item = --item spares:$(call level_design,$(1))_spares.txt=$(call spare_report,$(1))

# Inputs that a level's collection writes first
handoff_inputs = cell-list-report-$(1) handoff-sdc-$(1) $(if $(filter $(1),$(TOPS)),handoff-views-$(1)) \
  $(if $(filter $(1),$(SPARE_REPORT_LEVELS)),spare-report-$(1)) $(handoff_more_inputs_$(1))

# A level that an earlier release handed off must hand off the same files

# A collection that fails leaves no folder behind
define handoff_target
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(call handoff_inputs,$(2)) $(handoff_after_$(1)_$(2))
	@rm -rf $(call handoff_folder,$(1),$(2))
	python3 scripts/handoff.py --block $(call level_design,$(2)) --out $(call handoff_folder,$(1),$(2)) \
	  $$(call handoff_items,$(1),$(2)) $$(handoff_level_items_$(2)) $(handoff_same_$(1)_$(2))
endef
$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$(handoff_levels_$(release)),\
  $(eval $(call handoff_target,$(release),$(level)))))

define handoff_release_target
.PHONY: handoff-release-$(1)
handoff-release-$(1): $(addprefix handoff-$(1)-,$(handoff_levels_$(1)))
endef
$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_release_target,$(release))))

# make handoff collects the current release, whose levels make signoff signs
# off. An earlier release's target also needs the sign-off runs of its
# levels (make signoff-run-LEVEL).
HANDOFF_CURRENT := 1.6

.PHONY: handoff
handoff: handoff-release-$(HANDOFF_CURRENT)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each bad input must stop the collection or the report with its own message:
# a view of another level, an empty file, a missing netlist, an excluded
# instance, a failed report, a GDS with an empty memory cell or a wrong count
# of memories, views that differ from what sign-off read or that it never
# read, and a collection that changes or drops a file of an earlier release.
# The good inputs then pass, and their checksums hold.
HANDOFF_SELFTEST := $(HANDOFF)/selftest

define handoff_test_gds
import sys
import klayout.db as db

folder = sys.argv[1]
for name, drawn in (("hollow", False), ("full", True)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("carry_bit")
    memory = layout.create_cell("memory")
    metal = layout.layer(19, 0)
    top.shapes(metal).insert(db.Box(0, 0, 8000, 400))
    if drawn:
        memory.shapes(metal).insert(db.Box(0, 0, 400, 400))
    for index in range(2):
        top.insert(db.CellInstArray(memory.cell_index(), db.Trans(index * 2000, 1000)))
    layout.write(f"{folder}/{name}.gds")
endef
export handoff_test_gds

handoff_test_report = python3 scripts/cell_list.py report --block carry_bit --cells $(CELL_LIST)/cells.tsv

.PHONY: handoff-selftest
handoff-selftest: $$(DONT_USE)
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	@cd $(HANDOFF_SELFTEST) && : > empty.v && printf 'MACRO dpd_lane\n  CLASS BLOCK ;\nEND dpd_lane\n' > lane.lef
	! python3 scripts/handoff.py --block dpd_ident --out $(HANDOFF_SELFTEST)/wrong \
	  --item lef:dpd_ident.lef=$(HANDOFF_SELFTEST)/lane.lef 2> $(HANDOFF_SELFTEST)/wrong.log
	grep -F 'is no lef view of dpd_ident' $(HANDOFF_SELFTEST)/wrong.log
	! python3 scripts/handoff.py --block dpd_lane --out $(HANDOFF_SELFTEST)/empty \
	  --item netlist:dpd_lane.v=$(HANDOFF_SELFTEST)/empty.v 2> $(HANDOFF_SELFTEST)/empty.log
	grep -F 'empty.v is empty' $(HANDOFF_SELFTEST)/empty.log

	! $(handoff_test_report) --netlist clean=tests/cases/cell_list/clean_netlist.v \
	  --netlist eco=$(HANDOFF_SELFTEST)/4_eco.v --out $(HANDOFF_SELFTEST)/missing_report.txt
	grep -E '^  eco +MISSING ' $(HANDOFF_SELFTEST)/missing_report.txt
	! $(handoff_test_report) --netlist clean=tests/cases/cell_list/clean_netlist.v \
	  --netlist bad=tests/cases/cell_list/bad_netlist.v --out $(HANDOFF_SELFTEST)/bad_report.txt
	grep -E '^Excluded instances: 6$$' $(HANDOFF_SELFTEST)/bad_report.txt
	! python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/failed \
	  --item report:cell_list_report.txt=$(HANDOFF_SELFTEST)/bad_report.txt 2> $(HANDOFF_SELFTEST)/failed.log
	grep -F 'is no report view of carry_bit' $(HANDOFF_SELFTEST)/failed.log
	$(handoff_test_report) --netlist clean=tests/cases/cell_list/clean_netlist.v \
	  --out $(HANDOFF_SELFTEST)/clean_report.txt

	python3 -c "$$handoff_test_gds" $(HANDOFF_SELFTEST)
	! python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/hollow \
	  --item gds:carry_bit.gds=$(HANDOFF_SELFTEST)/hollow.gds 2> $(HANDOFF_SELFTEST)/hollow.log
	grep -F 'has cells with no shapes under carry_bit: memory' $(HANDOFF_SELFTEST)/hollow.log
	! python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/count \
	  --item gds:carry_bit.gds=$(HANDOFF_SELFTEST)/full.gds --holds memory=3 2> $(HANDOFF_SELFTEST)/count.log
	grep -F 'holds memory 2 times, not 3' $(HANDOFF_SELFTEST)/count.log

	@cd $(HANDOFF_SELFTEST) && \
	  printf '{"name": "stale", "verdict": "PASS", "inputs": {"constraints/dpd_lane/func.sdc": "%064d"}}\n' 0 \
	    > stale.json && \
	  printf '{"name": "judged", "verdict": "PASS", "inputs": {"constraints/dpd_lane/func.sdc": "%s"}}\n' \
	    $$(sha256sum $(CURDIR)/constraints/dpd_lane/func.sdc | cut -d' ' -f1) > judged.json
	! python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/stale \
	  --item sdc:carry_bit_func.sdc=constraints/dpd_lane/func.sdc \
	  --signoff-report $(HANDOFF_SELFTEST)/stale.json 2> $(HANDOFF_SELFTEST)/stale.log
	grep -F 'differs from the file that the sign-off run stale read' $(HANDOFF_SELFTEST)/stale.log
	! python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/unread \
	  --item sdc:carry_bit_shift.sdc=constraints/dpd_lane/shift.sdc --judged carry_bit_shift.sdc \
	  --signoff-report $(HANDOFF_SELFTEST)/judged.json 2> $(HANDOFF_SELFTEST)/unread.log
	grep -F 'carry_bit_shift.sdc was read by none of the sign-off runs given' $(HANDOFF_SELFTEST)/unread.log

	python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/good \
	  --item sdc:carry_bit_func.sdc=constraints/dpd_lane/func.sdc \
	  --item report:cell_list_report.txt=$(HANDOFF_SELFTEST)/clean_report.txt \
	  --item gds:carry_bit.gds=$(HANDOFF_SELFTEST)/full.gds --holds memory=2 \
	  --signoff-report $(HANDOFF_SELFTEST)/judged.json --judged carry_bit_func.sdc
	grep -E '^carry_bit_func\.sdc +sdc .* judged ' $(HANDOFF_SELFTEST)/good/manifest.txt
	cd $(HANDOFF_SELFTEST)/good && sha256sum -c --quiet SHA256SUMS

	! python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/changed \
	  --item sdc:carry_bit_func.sdc=constraints/dpd_lane/shift.sdc \
	  --item report:cell_list_report.txt=$(HANDOFF_SELFTEST)/clean_report.txt \
	  --item gds:carry_bit.gds=$(HANDOFF_SELFTEST)/full.gds --holds memory=2 \
	  --same-as $(HANDOFF_SELFTEST)/good 2> $(HANDOFF_SELFTEST)/changed.log
	grep -F 'shift.sdc differs from carry_bit_func.sdc of $(HANDOFF_SELFTEST)/good' $(HANDOFF_SELFTEST)/changed.log
	! python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/dropped \
	  --item sdc:carry_bit_func.sdc=constraints/dpd_lane/func.sdc \
	  --item gds:carry_bit.gds=$(HANDOFF_SELFTEST)/full.gds --holds memory=2 \
	  --same-as $(HANDOFF_SELFTEST)/good 2> $(HANDOFF_SELFTEST)/dropped.log
	grep -F 'cell_list_report.txt of $(HANDOFF_SELFTEST)/good is not handed off again' $(HANDOFF_SELFTEST)/dropped.log
	python3 scripts/handoff.py --block carry_bit --out $(HANDOFF_SELFTEST)/again \
	  --item sdc:carry_bit_func.sdc=constraints/dpd_lane/func.sdc \
	  --item report:cell_list_report.txt=$(HANDOFF_SELFTEST)/clean_report.txt \
	  --item gds:carry_bit.gds=$(HANDOFF_SELFTEST)/full.gds --holds memory=2 \
	  --same-as $(HANDOFF_SELFTEST)/good
	grep -E '^# same files as .*: 3 checksums compared$$' $(HANDOFF_SELFTEST)/again/manifest.txt
	@echo "hand-off self-test: every bad input was refused"

# The report on the partition's newest DEF with chains, then bad inputs that
# must each stop it with their own message: a record that names a spare the
# DEF lacks, a spare flop taken out of its chain, a flop recorded on another
# clock than its chain's, and a file that is no DEF. A connection list that
# matches the DEF marks its spares, and one that puts a pin on another net
# than the DEF's must fail. A report of the wrong design must not pass the
# hand-off.
SPARE_SELFTEST := $(BUILD)/selftest/spare_report
SPARE_CASE     := dpd_lane_140gbd
spare_case_run  = $(call spare_report_run,$(SPARE_CASE),$(1),$(2)) $(4) --out $(SPARE_SELFTEST)/$(3).txt \
                  2> $(SPARE_SELFTEST)/$(3).log

.PHONY: spare-report-selftest
spare-report-selftest:
	@rm -rf $(SPARE_SELFTEST)
	@mkdir -p $(SPARE_SELFTEST)
	@def=$$(ls -t $(BUILD)/$(SPARE_CASE)/flow/[2-5]_*.def 2>/dev/null | head -n 1); \
	  if [ -z "$$def" ]; then echo "spare report self-test: no placed DEF under $(BUILD)/$(SPARE_CASE)/flow"; exit 1; fi; \
	  echo "spare report self-test on $$def"; ln -s $(CURDIR)/$$def $(SPARE_SELFTEST)/newest.def
	cp $(call spare_record,$(SPARE_CASE)) $(SPARE_SELFTEST)/good.tsv
	$(call spare_case_run,$(SPARE_SELFTEST)/newest.def,$(SPARE_SELFTEST)/good.tsv,good)
	grep -E '^  spare_g0_sdf0 +SDFHx1_ASAP7_75t_L +0 .* clk +[0-9]+ +[0-9]+/[0-9]+ +D=spare_g0_low$$' $(SPARE_SELFTEST)/good.txt

	{ cat $(SPARE_SELFTEST)/good.tsv; printf 'spare_g999_inv0\tINVx2_ASAP7_75t_L\t999\t9,9\t1.000\t1.000\tR0\t-\n'; } \
	  > $(SPARE_SELFTEST)/absent.tsv
	! $(call spare_case_run,$(SPARE_SELFTEST)/newest.def,$(SPARE_SELFTEST)/absent.tsv,absent)
	grep -F 'spare_g999_inv0 is in the record but not in the DEF' $(SPARE_SELFTEST)/absent.log
	sed 's/( spare_g0_sdf0 SI )//' $(SPARE_SELFTEST)/newest.def > $(SPARE_SELFTEST)/unstitched.def
	! $(call spare_case_run,$(SPARE_SELFTEST)/unstitched.def,$(SPARE_SELFTEST)/good.tsv,unstitched)
	grep -F 'spare_g0_sdf0 is in no scan chain' $(SPARE_SELFTEST)/unstitched.log
	awk -F'\t' -v OFS='\t' '$$1 == "spare_g0_sdf0" { $$8 = "axi_clk" } { print }' $(SPARE_SELFTEST)/good.tsv \
	  > $(SPARE_SELFTEST)/clock.tsv
	! $(call spare_case_run,$(SPARE_SELFTEST)/newest.def,$(SPARE_SELFTEST)/clock.tsv,clock)
	grep -E 'spare_g0_sdf0 is recorded on axi_clk but chain [0-9]+ runs on clk' $(SPARE_SELFTEST)/clock.log
	cp $(SPARE_SELFTEST)/good.txt $(SPARE_SELFTEST)/unreadable.txt
	! $(call spare_case_run,$(SPARE_SELFTEST)/good.tsv,$(SPARE_SELFTEST)/good.tsv,unreadable)
	grep -F 'good.tsv cannot be read' $(SPARE_SELFTEST)/unreadable.log
	test ! -e $(SPARE_SELFTEST)/unreadable.txt

	printf 'register spare_g0_sdf0 u_lane_test.kept clk\nconnect spare_g0_sdf0 D spare_g0_low\nconnect spare_g0_inv0 A spare_g0_low\n' \
	  > $(SPARE_SELFTEST)/listed_connections.txt
	$(call spare_case_run,$(SPARE_SELFTEST)/newest.def,$(SPARE_SELFTEST)/good.tsv,used,--connections $(SPARE_SELFTEST)/listed_connections.txt)
	grep -E '^  spare_g0_sdf0 +SDFHx1_ASAP7_75t_L +0 +clk +u_lane_test\.kept +D=spare_g0_low$$' $(SPARE_SELFTEST)/used.txt
	diff <(grep -v '^# connections: ' $(SPARE_SELFTEST)/used.txt | sed -n '1,/^Spare cells used by/p' | head -n -2) \
	  $(SPARE_SELFTEST)/good.txt
	sed 's/^connect spare_g0_inv0 A spare_g0_low$$/connect spare_g0_inv0 A spare_g0_high/' $(SPARE_SELFTEST)/listed_connections.txt \
	  > $(SPARE_SELFTEST)/miswired_connections.txt
	! $(call spare_case_run,$(SPARE_SELFTEST)/newest.def,$(SPARE_SELFTEST)/good.tsv,miswired,--connections $(SPARE_SELFTEST)/miswired_connections.txt)
	grep -F 'spare_g0_inv0 A is on spare_g0_low in the DEF, not on spare_g0_high' $(SPARE_SELFTEST)/miswired.log

	python3 scripts/handoff.py --block dpd_lane --out $(SPARE_SELFTEST)/handoff \
	  --item spares:dpd_lane_spares.txt=$(SPARE_SELFTEST)/good.txt
	! python3 scripts/handoff.py --block dpd_ident --out $(SPARE_SELFTEST)/wrong \
	  --item spares:dpd_ident_spares.txt=$(SPARE_SELFTEST)/good.txt 2> $(SPARE_SELFTEST)/wrong.log
	grep -F 'is no spares view of dpd_ident' $(SPARE_SELFTEST)/wrong.log
	@echo "spare report self-test: every bad input was refused"
