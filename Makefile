# ============================================================================
# Makefile : Bluebill-DPD synthesis, layout and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD  := build

# Blocks that the layout flow builds: the released grade's partition and top,
# and the 140 GBd grade's, each in its own build folder. A grade's level runs
# its design's scripts and constraints with GRADE set. The 140 GBd grade
# carries spare cells from release 1.3 on. Release 1.2 is the same grade
# without them, rebuilt in build folders of its own from the grade's
# synthesized netlists, so that no database of one release is reused for the
# other. The low-power derivative of release 1.5 is the grade with gated
# memory clocks, from its own source copy (mk/low_power.mk). From release 1.6
# on, the two delivered tops, dpd_ident_eco1 and dpd_ident_140gbd_lp, are laid
# out from copies that carry the capture mend (mk/capture.mk).
RELEASED_BLOCKS    := dpd_lane dpd_ident
GRADE_BLOCKS       := dpd_lane_140gbd dpd_ident_140gbd
LOW_POWER_BLOCKS   := dpd_lane_140gbd_lp dpd_ident_140gbd_lp
SPARE_BLOCKS       := $(GRADE_BLOCKS) $(LOW_POWER_BLOCKS)
SPARE_LEVELS       := $(SPARE_BLOCKS)
RELEASE_1_2_BLOCKS := dpd_lane_140gbd_release_1.2 dpd_ident_140gbd_release_1.2
BLOCKS             := $(RELEASED_BLOCKS) dpd_ident_eco1 $(GRADE_BLOCKS) $(RELEASE_1_2_BLOCKS) $(LOW_POWER_BLOCKS)
PARTITIONS         := dpd_lane dpd_lane_140gbd dpd_lane_140gbd_release_1.2 dpd_lane_140gbd_lp
GRADE_TOPS         := dpd_ident dpd_ident_eco1 dpd_ident_140gbd dpd_ident_140gbd_release_1.2 dpd_ident_140gbd_lp

# Levels that the project's checks judge. Release 1.0's top and release 1.3's
# levels are built as the start of the later ones and as references.
LEVELS                         := $(RELEASED_BLOCKS) dpd_ident_eco1 $(GRADE_BLOCKS) $(LOW_POWER_BLOCKS)
TOPS                           := dpd_ident dpd_ident_eco1 dpd_ident_140gbd dpd_ident_140gbd_lp
level_design_dpd_ident_eco1    := dpd_ident
level_design_dpd_lane_140gbd   := dpd_lane
level_design_dpd_ident_140gbd  := dpd_ident
level_grade_dpd_lane_140gbd    := 140gbd
level_grade_dpd_ident_140gbd   := 140gbd
level_design_dpd_lane_140gbd_release_1.2  := dpd_lane
level_design_dpd_ident_140gbd_release_1.2 := dpd_ident
level_grade_dpd_lane_140gbd_release_1.2   := 140gbd
level_grade_dpd_ident_140gbd_release_1.2  := 140gbd
level_spares_dpd_lane_140gbd_release_1.2  := off
level_spares_dpd_ident_140gbd_release_1.2 := off
level_design_dpd_lane_140gbd_lp  := dpd_lane
level_design_dpd_ident_140gbd_lp := dpd_ident
level_grade_dpd_lane_140gbd_lp   := 140gbd
level_grade_dpd_ident_140gbd_lp  := 140gbd
level_gates_dpd_lane_140gbd_lp   := on
level_gates_dpd_ident_140gbd_lp  := on
design_json_dpd_ident_eco1      = $(CAPTURE_130_DESIGN)
design_json_dpd_lane_140gbd     = $(BUILD)/grade_140gbd/dpd_lane.json
design_json_dpd_ident_140gbd    = $(BUILD)/grade_140gbd/dpd_ident.json
level_design                    = $(or $(level_design_$(1)),$(1))
level_grade                     = $(level_grade_$(1))
level_partition                 = dpd_lane$(if $(call level_grade,$(1)),_$(call level_grade,$(1)))$(if $(filter %_release_1.2,$(1)),_release_1.2)$(if $(filter %_lp,$(1)),_lp)
level_synth                     = $(BUILD)/$(1)/synth/$(call level_design,$(1)).v

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR       ?= /tmp

-include tools/tools.mk
include tools/flow.mk
-include tools/sim.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/capture.mk
include mk/eco.mk
include mk/grade.mk
include mk/eco2.mk
include mk/eco2_bench.mk
include mk/abstracts.mk
include mk/gaps.mk
include mk/spares.mk
include mk/low_power.mk
include mk/capture_bench.mk

.PHONY: all ci FORCE
all: place

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------
CELL_LIST := $(BUILD)/cell_list
DONT_USE  := $(CELL_LIST)/dont_use.txt

$(DONT_USE): scripts/cell_list.py
	python3 scripts/cell_list.py build --out $(CELL_LIST)

.PHONY: cell-list
cell-list: $(DONT_USE)

# The check passes the clean netlist and finds exactly the expected cells in
# the bad one
.PHONY: cell-list-selftest
cell-list-selftest: $(DONT_USE)
	@mkdir -p $(CELL_LIST)/selftest
	python3 scripts/cell_list.py check tests/cases/cell_list/clean_netlist.v --cells $(CELL_LIST)/cells.tsv \
	  --report $(CELL_LIST)/selftest/clean_netlist.txt
	! python3 scripts/cell_list.py check tests/cases/cell_list/bad_netlist.v --cells $(CELL_LIST)/cells.tsv \
	  --report $(CELL_LIST)/selftest/bad_netlist.txt
	grep -v '^#' $(CELL_LIST)/selftest/bad_netlist.txt | diff tests/cases/cell_list/bad_netlist.expected -

define excluded_target
.PHONY: excluded-$(1)
excluded-$(1): $(call level_synth,$(1)) $(DONT_USE)
	python3 scripts/cell_list.py check $$< --cells $(CELL_LIST)/cells.tsv \
	  --report $(BUILD)/$(1)/reports/excluded_cells.txt
endef
$(foreach block,$(BLOCKS),$(eval $(call excluded_target,$(block))))

# ----------------------------------------------------------------------------
# Scan shift, four-state reset and Vt mix
# ----------------------------------------------------------------------------
# The simulations run from tools/sim.mk. The Vt mix is held on the synthesized
# netlist and on the newest netlist of the layout flow. The self-tests run on
# the released blocks.
define level_selftests
.PHONY: scan-shift-selftest-$(1) xcheck-selftest-$(1)
scan-shift-selftest-$(1): sim-scan-shift-selftest-$(1)
xcheck-selftest-$(1): sim-xcheck-selftest-$(1)
endef
$(foreach block,$(RELEASED_BLOCKS),$(eval $(call level_selftests,$(block))))

define level_checks
.PHONY: scan-shift-$(1) xcheck-$(1) vt-mix-$(1)
scan-shift-$(1): sim-scan-shift-$(1)
xcheck-$(1): sim-xcheck-$(1)

vt-mix-$(1):
	python3 scripts/vt_mix.py --top $(call level_design,$(1)) --report $(BUILD)/$(1)/reports/vt_mix.txt \
	  $(call level_synth,$(1)) $$$$(ls -t $(BUILD)/$(1)/flow/*.v 2>/dev/null | head -n 1)

# Every netlist that is handed off
.PHONY: vt-mix-handoff-$(1)
vt-mix-handoff-$(1):
	python3 scripts/vt_mix.py --top $(call level_design,$(1)) --report $(BUILD)/$(1)/reports/vt_mix_handoff.txt \
	  $$(call handoff_netlists,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# Clock tree spread and insertion, from the routed runs' clock reports of
# each top and of the partition. The low-power derivative adds its gated
# memory clock pins, which only its top's check reads.
clock_check_args_dpd_ident_140gbd_lp := --memory-pins

define clock_check_target
.PHONY: clock-check-$(1)
clock-check-$(1):
	python3 scripts/clock_check.py $(clock_check_args_$(1)) --top $(BUILD)/$(1)/reports \
	  --lane $(BUILD)/$(call level_partition,$(1))/reports --report $(BUILD)/$(1)/reports/clock_check.txt
endef
$(foreach top,$(TOPS),$(eval $(call clock_check_target,$(top))))

.PHONY: clock-check clock-check-selftest
clock-check: clock-check-dpd_ident

# The bad case's axi_clk lies 62 ps from clk at SS and must fail on that alone.
# The memory cases run with the derivative's option, and the good one must
# show all 29 memory figures (nine pins at three corners, two files at SS).
clock-check-selftest:
	@mkdir -p $(BUILD)/selftest
	! python3 scripts/clock_check.py --top tests/cases/clock_check/bad --lane tests/cases/clock_check/bad \
	  > $(BUILD)/selftest/clock_check.txt
	grep '^FAIL' $(BUILD)/selftest/clock_check.txt | diff tests/cases/clock_check/expected.txt -
	! python3 scripts/clock_check.py --memory-pins --top tests/cases/clock_check/memory_bad/top \
	  --lane tests/cases/clock_check/memory_bad/lane > $(BUILD)/selftest/clock_check_memory_bad.txt
	grep '^FAIL' $(BUILD)/selftest/clock_check_memory_bad.txt | diff tests/cases/clock_check/memory_bad/expected.txt -
	python3 scripts/clock_check.py --memory-pins --top tests/cases/clock_check/memory_good/top \
	  --lane tests/cases/clock_check/memory_good/lane > $(BUILD)/selftest/clock_check_memory_good.txt
	test $$(grep -c '^PASS .*_mem' $(BUILD)/selftest/clock_check_memory_good.txt) -eq 29

# The good netlist sits exactly at the limit, the bad one just above it
.PHONY: vt-mix-selftest
vt-mix-selftest:
	python3 scripts/vt_mix.py tests/cases/vt_mix/good_netlist.v
	! python3 scripts/vt_mix.py tests/cases/vt_mix/bad_netlist.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reruns only when the content of one of its inputs changed: the
# .inputs file holds their checksums and the settings that the stage reads,
# and it is rewritten, so its time moves, only when that text differs. A stage
# writes its .def and .v beside the .odb, which alone stands for it here.

# The stage runs through a plain make without the caller's flags, so that a
# dry run stays dry and -d or -o do not reach the stage's own settings.
STAGE_MAKE = MAKEFLAGS= make --no-print-directory -s -f flow/common/stage.mk BLOCK=$(1) STAGE=$(2) \
             DESIGN=$(call level_design,$(1)) GRADE=$(call level_grade,$(1)) $(if $(level_spares_$(1)),SPARES=$(level_spares_$(1))) \
             $(if $(level_gates_$(1)),MEMORY_CLOCK_GATES=$(level_gates_$(1))) \
             $(if $(filter dpd_ident%,$(1)),PARTITION_BUILD=$(BUILD)/$(call level_partition,$(1)))
COMMON_TCL = flow/common/setup.tcl flow/common/checks.tcl flow/common/procs.tcl $(wildcard tools/hooks/*.tcl) \
             constraints/grades.tcl

define stage_inputs
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); $(call STAGE_MAKE,$(1),$(2)) vars; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1) $(2): inputs changed"; fi
endef

define run_stage
	@mkdir -p $(BUILD)/$(1)/flow $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@rm -f $@
	@echo "$(1) $(2): $(3)"
	@start=$$(date +%s); \
	if $(call STAGE_MAKE,$(1),$(2)) SCRIPT=$(3) $(or $(4),run) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(2) $$seconds s" >> $(BUILD)/$(1)/logs/times.txt; \
	  echo "$(1) $(2): done in $$seconds s"; \
	else \
	  tail -n 40 $(BUILD)/$(1)/logs/$(2).log; \
	  echo "$(1) $(2): FAILED, log in $(BUILD)/$(1)/logs/$(2).log"; \
	  exit 1; \
	fi
endef

# Partition views that the top is placed from
lane_abstract     = $(BUILD)/$(1)/abstract/dpd_lane.lef $(BUILD)/$(1)/abstract/dpd_lane.lib
lane_corner_views = $(BUILD)/$(1)/abstract/dpd_lane_tt.lib $(BUILD)/$(1)/abstract/dpd_lane_ff.lib
LANE_ABSTRACT     := $(call lane_abstract,dpd_lane)
LANE_CORNER_VIEWS := $(call lane_corner_views,dpd_lane)

FLOORPLAN_VIEWS_dpd_lane         :=
FLOORPLAN_VIEWS_dpd_ident        := $(LANE_ABSTRACT)
FLOORPLAN_VIEWS_dpd_ident_eco1   := $(LANE_ABSTRACT)
FLOORPLAN_VIEWS_dpd_lane_140gbd  :=
FLOORPLAN_VIEWS_dpd_ident_140gbd := $(call lane_abstract,dpd_lane_140gbd)
FLOORPLAN_VIEWS_dpd_lane_140gbd_release_1.2  :=
FLOORPLAN_VIEWS_dpd_ident_140gbd_release_1.2 := $(call lane_abstract,dpd_lane_140gbd_release_1.2)
FLOORPLAN_VIEWS_dpd_lane_140gbd_lp  :=
FLOORPLAN_VIEWS_dpd_ident_140gbd_lp := $(call lane_abstract,dpd_lane_140gbd_lp)

# Floorplan, power grid and scan flops
$(BUILD)/%/flow/1_floorplan.inputs: $(BUILD)/$$*/synth/$$(call level_design,$$*).v constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) flow/common/pins.tcl flow/common/ties.tcl flow/common/scan_swap.tcl \
    flow/$$(call level_design,$$*)/setup.tcl flow/$$(call level_design,$$*)/floorplan.tcl flow/$$(call level_design,$$*)/pdn.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,1_floorplan)

$(BUILD)/%/flow/1_floorplan.odb: $(BUILD)/%/flow/1_floorplan.inputs
	$(call run_stage,$*,1_floorplan,flow/$(call level_design,$*)/floorplan.tcl)

# Spare cell groups, where the block has them
$(BUILD)/%/flow/1_2_spares.inputs: $(BUILD)/%/flow/1_floorplan.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) flow/common/spares.tcl flow/$$(call level_design,$$*)/setup.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,1_2_spares)

$(BUILD)/%/flow/1_2_spares.odb: $(BUILD)/%/flow/1_2_spares.inputs
	$(call run_stage,$*,1_2_spares,flow/common/spares.tcl)

# Global placement and scan chains
place_start = $(if $(filter $(1),$(SPARE_BLOCKS)),1_2_spares,1_floorplan)

$(BUILD)/%/flow/2_1_gpl.inputs: $(BUILD)/%/flow/$$(call place_start,$$*).odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/$$(call level_design,$$*)/setup.tcl \
    $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,2_1_gpl)

$(BUILD)/%/flow/2_1_gpl.odb: $(BUILD)/%/flow/2_1_gpl.inputs
	$(call run_stage,$*,2_1_gpl,flow/common/global_place.tcl)

# Repair, detailed placement and placed timing
$(BUILD)/%/flow/2_place.inputs: $(BUILD)/%/flow/2_1_gpl.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) flow/common/detail_place.tcl flow/$$(call level_design,$$*)/setup.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,2_place)

$(BUILD)/%/flow/2_place.odb: $(BUILD)/%/flow/2_place.inputs
	$(call run_stage,$*,2_place,flow/common/detail_place.tcl)

# Helpers of the stages from the placement repair on
LATE_TCL = flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/layout_checks.tcl \
           flow/common/summary.tcl

# Timing repair on the placement
$(BUILD)/%/flow/3_1_repair.inputs: $(BUILD)/%/flow/2_place.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/$$(call level_design,$$*)/setup.tcl flow/$$(call level_design,$$*)/repair.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,3_1_repair)

$(BUILD)/%/flow/3_1_repair.odb: $(BUILD)/%/flow/3_1_repair.inputs
	$(call run_stage,$*,3_1_repair,flow/$(call level_design,$*)/repair.tcl)

# Clock tree, then setup and hold repair with propagated clocks
$(BUILD)/%/flow/3_cts.inputs: $(BUILD)/%/flow/3_1_repair.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/$$(call level_design,$$*)/setup.tcl flow/$$(call level_design,$$*)/cts.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,3_cts)

$(BUILD)/%/flow/3_cts.odb: $(BUILD)/%/flow/3_cts.inputs
	$(call run_stage,$*,3_cts,flow/$(call level_design,$*)/cts.tcl)

# Global route and the repair on its wires
$(BUILD)/%/flow/4_1_grt.inputs: $(BUILD)/%/flow/3_cts.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/$$(call level_design,$$*)/setup.tcl flow/$$(call level_design,$$*)/global_route.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,4_1_grt)

$(BUILD)/%/flow/4_1_grt.odb: $(BUILD)/%/flow/4_1_grt.inputs
	$(call run_stage,$*,4_1_grt,flow/$(call level_design,$*)/global_route.tcl)

# Detailed route
$(BUILD)/%/flow/4_route.inputs: $(BUILD)/%/flow/4_1_grt.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/$$(call level_design,$$*)/setup.tcl flow/$$(call level_design,$$*)/route.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,4_route)

$(BUILD)/%/flow/4_route.odb: $(BUILD)/%/flow/4_route.inputs
	$(call run_stage,$*,4_route,flow/$(call level_design,$*)/route.tcl)

# ECO on the routed database: timing on its extracted wires, repair of what
# misses, and the touched nets routed again
$(BUILD)/%/flow/4_eco.inputs: $(BUILD)/%/flow/4_route.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/common/extract.tcl flow/common/eco.tcl flow/$$(call level_design,$$*)/setup.tcl \
    flow/$$(call level_design,$$*)/eco.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,4_eco)

$(BUILD)/%/flow/4_eco.odb: $(BUILD)/%/flow/4_eco.inputs
	$(call run_stage,$*,4_route_spef,flow/common/extract.tcl,run EXTRACT_STAGE=4_route)
	$(call run_stage,$*,4_eco,flow/$(call level_design,$*)/eco.tcl)

# The ECO's timing in each sign-off mode at the slow and fast corner, before
# and after, one session each
ECO_TIMING_RUNS := $(foreach stage,4_route 4_eco,$(foreach mode,func shift,$(foreach corner,SS FF,$(stage)-$(mode)-$(corner))))

$(BUILD)/%/reports/4_eco_timing.txt: $(BUILD)/%/flow/4_eco.odb constraints/$$(call level_design,$$*)/func.sdc constraints/$$(call level_design,$$*)/shift.sdc \
    $(COMMON_TCL) flow/common/corners.tcl flow/common/summary.tcl flow/common/eco_timing.tcl flow/common/extract.tcl \
    flow/$$(call level_design,$$*)/setup.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,4_eco_spef,flow/common/extract.tcl,run EXTRACT_STAGE=4_eco)
	$(foreach run,$(ECO_TIMING_RUNS),$(call eco_timing_run,$*,$(subst -, ,$(run))))
	cat $(foreach run,$(ECO_TIMING_RUNS),$(BUILD)/$*/reports/$(call eco_timing_name,$(subst -, ,$(run)))_summary.txt) > $@

eco_timing_name = $(word 1,$(1))_timing_$(word 2,$(1))_$(call lower,$(word 3,$(1)))
lower = $(subst S,s,$(subst F,f,$(1)))
define eco_timing_run
	$(call run_stage,$(1),$(call eco_timing_name,$(2)),flow/common/eco_timing.tcl,run ECO_TIMING_STAGE=$(word 1,$(2)) SDC_FILE=constraints/$(call level_design,$(1))/$(word 2,$(2)).sdc TIMING_CORNER=$(word 3,$(2)))

endef

# Fill, supplies and the final database, DEF and netlist
$(BUILD)/%/flow/5_final.inputs: $(BUILD)/%/flow/4_eco.odb constraints/$$(call level_design,$$*)/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/$$(call level_design,$$*)/setup.tcl flow/$$(call level_design,$$*)/finish.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,5_final)

$(BUILD)/%/flow/5_final.odb: $(BUILD)/%/flow/5_final.inputs
	$(call run_stage,$*,5_final,flow/$(call level_design,$*)/finish.tcl)

$(BUILD)/%/flow/5_final.def: $(BUILD)/%/flow/5_final.odb ;

# GDS, streamed by KLayout from the final DEF with the kit's cell layouts
$(BUILD)/%/flow/5_final.gds: $(BUILD)/%/flow/5_final.def flow/common/stream_gds.py
	$(call run_stage,$*,5_gds,flow/common/stream_gds.py,run PNR_RUN="klayout -zz -r")

# Routed timing with extracted wires, one session for each corner
$(BUILD)/%/reports/5_final_timing.txt: $(BUILD)/%/flow/5_final.odb constraints/$$(call level_design,$$*)/flow.sdc \
    $(COMMON_TCL) flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/summary.tcl \
    flow/common/final_timing.tcl flow/$$(call level_design,$$*)/setup.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,5_timing_ss,flow/common/final_timing.tcl,run TIMING_CORNER=SS)
	$(call run_stage,$*,5_timing_tt,flow/common/final_timing.tcl,run TIMING_CORNER=TT)
	$(call run_stage,$*,5_timing_ff,flow/common/final_timing.tcl,run TIMING_CORNER=FF)
	cat $(BUILD)/$*/reports/5_final_timing_{ss,tt,ff}_summary.txt > $@

# Partition abstract and timing views for the top, from the routed partition.
# Each corner is written in a session of its own, since with several corners
# loaded a view takes the slow corner's clock to output.
define partition_views
$(BUILD)/$(1)/abstract/views.inputs: $(BUILD)/$(1)/flow/5_final.odb \
    constraints/dpd_lane/flow.sdc $(COMMON_TCL) flow/common/corners.tcl flow/dpd_lane/views.tcl \
    flow/dpd_lane/setup.tcl FORCE
	$$(call stage_inputs,$(1),views)

$(call lane_abstract,$(1)) &: $(BUILD)/$(1)/abstract/views.inputs
	$$(call run_stage,$(1),views_ss,flow/dpd_lane/views.tcl,run VIEW_CORNER=SS)

$(BUILD)/$(1)/abstract/dpd_lane_%.lib: $(BUILD)/$(1)/abstract/views.inputs
	$$(call run_stage,$(1),views_$$*,flow/dpd_lane/views.tcl,run VIEW_CORNER=$$*)

$(BUILD)/$(1)/reports/2_place_power.txt: $(BUILD)/$(1)/flow/2_place.odb ;
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# Pictures, drawn by OpenROAD from the stage's DEF
$(BUILD)/%/reports/2_place.png: $(BUILD)/%/flow/2_place.odb flow/common/image.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,image_2_place,flow/common/image.tcl,image IMAGE_OF=2_place)

$(BUILD)/%/reports/5_final.png: $(BUILD)/%/flow/5_final.odb flow/common/image.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,image_5_final,flow/common/image.tcl,image IMAGE_OF=5_final)

$(BUILD)/%/reports/1_floorplan.png: $(BUILD)/%/flow/1_floorplan.odb flow/common/image.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,image_1_floorplan,flow/common/image.tcl,image IMAGE_OF=1_floorplan)

# Top stages from the placement repair on also read helpers of the top's own
# and the partition's views of every corner
TOP_TCL := flow/dpd_ident/corners.tcl flow/dpd_ident/checks.tcl flow/dpd_ident/clock_figures.tcl

# Rules of a top over the partition of its grade: the static drop of its
# floorplan, its GDS with the partition's own GDS in each partition instance,
# and its routed timing, each corner with the partition's view of that corner
define top_rules
$(BUILD)/$(1)/reports/ir/ir.inputs: $(BUILD)/$(1)/flow/2_place.odb \
    $(BUILD)/$(2)/reports/2_place_power.txt $(COMMON_TCL) flow/dpd_ident/ir.tcl \
    flow/dpd_ident/setup.tcl $(call lane_abstract,$(2)) FORCE
	$$(call stage_inputs,$(1),ir)

$(BUILD)/$(1)/reports/ir/summary.txt: $(BUILD)/$(1)/reports/ir/ir.inputs
	$$(call run_stage,$(1),ir,flow/dpd_ident/ir.tcl)

$(addprefix $(BUILD)/$(1)/flow/,$(addsuffix .inputs,3_1_repair 3_cts 4_1_grt 4_route 4_eco 5_final)): \
    $(TOP_TCL) $(call lane_corner_views,$(2))

$(BUILD)/$(1)/flow/5_final.gds: $(BUILD)/$(1)/flow/5_final.def flow/common/stream_gds.py \
    flow/dpd_ident/stream_gds.py $(BUILD)/$(2)/flow/5_final.gds
	$$(call run_stage,$(1),5_gds,flow/dpd_ident/stream_gds.py,run PNR_RUN="klayout -zz -r" PARTITION_GDS=$(BUILD)/$(2)/flow/5_final.gds)

$(BUILD)/$(1)/reports/5_final_timing.txt: $(BUILD)/$(1)/flow/5_final.odb \
    constraints/dpd_ident/flow.sdc $(COMMON_TCL) flow/common/corners.tcl flow/common/clock_tree.tcl \
    flow/common/summary.tcl flow/common/final_timing.tcl flow/dpd_ident/final_timing.tcl \
    flow/dpd_ident/clock_figures.tcl flow/dpd_ident/setup.tcl $(call lane_abstract,$(2)) $(call lane_corner_views,$(2))
	$$(call run_stage,$(1),5_timing_ss,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=SS)
	$$(call run_stage,$(1),5_timing_tt,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=TT)
	$$(call run_stage,$(1),5_timing_ff,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=FF)
	cat $(BUILD)/$(1)/reports/5_final_timing_{ss,tt,ff}_summary.txt > $$@
endef
$(foreach top,$(GRADE_TOPS),$(eval $(call top_rules,$(top),$(call level_partition,$(top)))))

# ----------------------------------------------------------------------------
# Targets by block
# ----------------------------------------------------------------------------
define block_targets
.PHONY: floorplan-$(1) gpl-$(1) place-$(1) image-$(1)
floorplan-$(1): $(BUILD)/$(1)/flow/1_floorplan.odb
gpl-$(1): $(BUILD)/$(1)/flow/2_1_gpl.odb
place-$(1): $(BUILD)/$(1)/flow/2_place.odb
image-$(1): $(BUILD)/$(1)/reports/1_floorplan.png $(BUILD)/$(1)/reports/2_place.png
endef
$(foreach block,$(BLOCKS),$(eval $(call block_targets,$(block))))

# Floorplan and scan targets, held on the newest placed DEF of a level with
# the level's own settings, as its flow reads them
floorplan_defs = $(addprefix $(BUILD)/$(1)/flow/,2_place.def 2_1_gpl.def)

define floorplan_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	@def=$$$$({ ls -t $(call floorplan_defs,$(1)) 2>/dev/null || true; } | head -n 1); \
	if [ -z "$$$$def" ]; then echo "check-floorplan-$(1): no placed DEF under $(BUILD)/$(1)/flow"; exit 1; fi; \
	mkdir -p $(BUILD)/$(1)/reports; \
	$(call STAGE_MAKE,$(1),1_floorplan) vars > $(BUILD)/$(1)/reports/floorplan_settings.txt; \
	$(if $(filter $(1),$(SPARE_LEVELS)),$(call STAGE_MAKE,$(1),1_2_spares) vars >> $(BUILD)/$(1)/reports/floorplan_settings.txt;) \
	python3 scripts/check_floorplan.py --block $(call level_design,$(1)) --def $$$$def \
	  --config $(BUILD)/$(1)/reports/floorplan_settings.txt $(floorplan_args_$(1)) \
	  $(if $(filter $(1),$(SPARE_LEVELS)),--spares $(BUILD)/$(1)/reports/spares.tsv) \
	  --report $(BUILD)/$(1)/reports/check_floorplan.txt
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check,$(level))))

# Stages from the placement to GDS
define layout_targets
.PHONY: repair-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) final-timing-$(1) final-image-$(1)
repair-$(1): $(BUILD)/$(1)/flow/3_1_repair.odb
cts-$(1): $(BUILD)/$(1)/flow/3_cts.odb
grt-$(1): $(BUILD)/$(1)/flow/4_1_grt.odb
route-$(1): $(BUILD)/$(1)/flow/4_route.odb
eco-$(1): $(BUILD)/$(1)/flow/4_eco.odb $(BUILD)/$(1)/reports/4_eco_timing.txt
final-$(1): $(BUILD)/$(1)/flow/5_final.odb
gds-$(1): $(BUILD)/$(1)/flow/5_final.gds
final-timing-$(1): $(BUILD)/$(1)/reports/5_final_timing.txt
final-image-$(1): $(BUILD)/$(1)/reports/5_final.png
endef
$(foreach block,$(BLOCKS),$(eval $(call layout_targets,$(block))))

# Everything of a partition that sign-off and the top read, and everything of
# a top that sign-off reads
define level_layout
.PHONY: layout-$(1) abstract-$(1)
layout-$(1): gds-$(1) eco-$(1) abstract-$(1) final-timing-$(1) final-image-$(1)
abstract-$(1): $(call lane_abstract,$(1)) $(call lane_corner_views,$(1))
endef
$(foreach partition,$(PARTITIONS),$(eval $(call level_layout,$(partition))))

define top_layout
.PHONY: layout-$(1) ir-$(1)
layout-$(1): gds-$(1) eco-$(1) final-timing-$(1) final-image-$(1)
ir-$(1): $(BUILD)/$(1)/reports/ir/summary.txt
endef
$(foreach top,$(GRADE_TOPS),$(eval $(call top_layout,$(top))))

.PHONY: place images
place: $(addprefix place-,$(RELEASED_BLOCKS) $(GRADE_BLOCKS))
images: $(addprefix image-,$(RELEASED_BLOCKS) $(GRADE_BLOCKS))

FORCE:

.PHONY: clean-flow
clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(addsuffix /flow,$(BLOCKS)) $(addsuffix /abstract,$(PARTITIONS)))

# ----------------------------------------------------------------------------
# Picture of the routed top for the README (committed, generated here)
# ----------------------------------------------------------------------------
.PHONY: readme-picture
readme-picture: $(BUILD)/dpd_ident/flow/5_final.odb flow/common/image.tcl
	$(call run_stage,dpd_ident,image_readme,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=480 IMAGE_FILE=$(CURDIR)/doc/layout.png)
