# ============================================================================
# Makefile : Bluebill-DPD synthesis, layout and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD  := build
BLOCKS := dpd_lane dpd_ident

# Levels that the project's checks judge: the released blocks, and the top
# after ECO1. That level's files lie under build/dpd_ident_eco1 with the names
# of the released top's, and its RTL is the patched copy of make eco1-source.
LEVELS                      := $(BLOCKS) dpd_ident_eco1
TOPS                        := dpd_ident dpd_ident_eco1
level_design_dpd_ident_eco1 := dpd_ident
design_json_dpd_ident_eco1   = $(BUILD)/eco1/src/design.json
level_design                 = $(or $(level_design_$(1)),$(1))
level_synth                  = $(BUILD)/$(1)/synth/$(call level_design,$(1)).v

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR       ?= /tmp

-include tools/tools.mk
include tools/flow.mk
-include tools/sim.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/eco.mk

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
excluded-$(1): $(BUILD)/$(1)/synth/$(1).v $(DONT_USE)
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
$(foreach block,$(BLOCKS),$(eval $(call level_selftests,$(block))))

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
# each top and of the partition
define clock_check_target
.PHONY: clock-check-$(1)
clock-check-$(1):
	python3 scripts/clock_check.py --top $(BUILD)/$(1)/reports --lane $(BUILD)/dpd_lane/reports \
	  --report $(BUILD)/$(1)/reports/clock_check.txt
endef
$(foreach top,$(TOPS),$(eval $(call clock_check_target,$(top))))

.PHONY: clock-check clock-check-selftest
clock-check: clock-check-dpd_ident

# The bad case's axi_clk lies 62 ps from clk at SS and must fail on that alone
clock-check-selftest:
	@mkdir -p $(BUILD)/selftest
	! python3 scripts/clock_check.py --top tests/cases/clock_check/bad --lane tests/cases/clock_check/bad \
	  > $(BUILD)/selftest/clock_check.txt
	grep '^FAIL' $(BUILD)/selftest/clock_check.txt | diff tests/cases/clock_check/expected.txt -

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
STAGE_MAKE = MAKEFLAGS= make --no-print-directory -s -f flow/common/stage.mk BLOCK=$(1) STAGE=$(2)
COMMON_TCL = flow/common/setup.tcl flow/common/checks.tcl flow/common/procs.tcl $(wildcard tools/hooks/*.tcl)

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
LANE_ABSTRACT := $(BUILD)/dpd_lane/abstract/dpd_lane.lef $(BUILD)/dpd_lane/abstract/dpd_lane.lib
FLOORPLAN_VIEWS_dpd_lane  :=
FLOORPLAN_VIEWS_dpd_ident := $(LANE_ABSTRACT)

# Floorplan, power grid and scan flops
$(BUILD)/%/flow/1_floorplan.inputs: $(BUILD)/$$*/synth/$$*.v constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) flow/common/pins.tcl flow/common/ties.tcl flow/common/scan_swap.tcl \
    flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,1_floorplan)

$(BUILD)/%/flow/1_floorplan.odb: $(BUILD)/%/flow/1_floorplan.inputs
	$(call run_stage,$*,1_floorplan,flow/$*/floorplan.tcl)

# Global placement and scan chains
$(BUILD)/%/flow/2_1_gpl.inputs: $(BUILD)/%/flow/1_floorplan.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/%/setup.tcl \
    $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,2_1_gpl)

$(BUILD)/%/flow/2_1_gpl.odb: $(BUILD)/%/flow/2_1_gpl.inputs
	$(call run_stage,$*,2_1_gpl,flow/common/global_place.tcl)

# Repair, detailed placement and placed timing
$(BUILD)/%/flow/2_place.inputs: $(BUILD)/%/flow/2_1_gpl.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) flow/common/detail_place.tcl flow/%/setup.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,2_place)

$(BUILD)/%/flow/2_place.odb: $(BUILD)/%/flow/2_place.inputs
	$(call run_stage,$*,2_place,flow/common/detail_place.tcl)

# Helpers of the stages from the placement repair on
LATE_TCL = flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/layout_checks.tcl \
           flow/common/summary.tcl

# Timing repair on the placement
$(BUILD)/%/flow/3_1_repair.inputs: $(BUILD)/%/flow/2_place.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/%/setup.tcl flow/%/repair.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,3_1_repair)

$(BUILD)/%/flow/3_1_repair.odb: $(BUILD)/%/flow/3_1_repair.inputs
	$(call run_stage,$*,3_1_repair,flow/$*/repair.tcl)

# Clock tree, then setup and hold repair with propagated clocks
$(BUILD)/%/flow/3_cts.inputs: $(BUILD)/%/flow/3_1_repair.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/%/setup.tcl flow/%/cts.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,3_cts)

$(BUILD)/%/flow/3_cts.odb: $(BUILD)/%/flow/3_cts.inputs
	$(call run_stage,$*,3_cts,flow/$*/cts.tcl)

# Global route and the repair on its wires
$(BUILD)/%/flow/4_1_grt.inputs: $(BUILD)/%/flow/3_cts.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/%/setup.tcl flow/%/global_route.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,4_1_grt)

$(BUILD)/%/flow/4_1_grt.odb: $(BUILD)/%/flow/4_1_grt.inputs
	$(call run_stage,$*,4_1_grt,flow/$*/global_route.tcl)

# Detailed route
$(BUILD)/%/flow/4_route.inputs: $(BUILD)/%/flow/4_1_grt.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/%/setup.tcl flow/%/route.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,4_route)

$(BUILD)/%/flow/4_route.odb: $(BUILD)/%/flow/4_route.inputs
	$(call run_stage,$*,4_route,flow/$*/route.tcl)

# ECO on the routed database: timing on its extracted wires, repair of what
# misses, and the touched nets routed again
$(BUILD)/%/flow/4_eco.inputs: $(BUILD)/%/flow/4_route.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/common/extract.tcl flow/common/eco.tcl flow/%/setup.tcl \
    flow/%/eco.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,4_eco)

$(BUILD)/%/flow/4_eco.odb: $(BUILD)/%/flow/4_eco.inputs
	$(call run_stage,$*,4_route_spef,flow/common/extract.tcl,run EXTRACT_STAGE=4_route)
	$(call run_stage,$*,4_eco,flow/$*/eco.tcl)

# The ECO's timing in each sign-off mode at the slow and fast corner, before
# and after, one session each
ECO_TIMING_RUNS := $(foreach stage,4_route 4_eco,$(foreach mode,func shift,$(foreach corner,SS FF,$(stage)-$(mode)-$(corner))))

$(BUILD)/%/reports/4_eco_timing.txt: $(BUILD)/%/flow/4_eco.odb constraints/%/func.sdc constraints/%/shift.sdc \
    $(COMMON_TCL) flow/common/corners.tcl flow/common/summary.tcl flow/common/eco_timing.tcl flow/common/extract.tcl \
    flow/%/setup.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,4_eco_spef,flow/common/extract.tcl,run EXTRACT_STAGE=4_eco)
	$(foreach run,$(ECO_TIMING_RUNS),$(call eco_timing_run,$*,$(subst -, ,$(run))))
	cat $(foreach run,$(ECO_TIMING_RUNS),$(BUILD)/$*/reports/$(call eco_timing_name,$(subst -, ,$(run)))_summary.txt) > $@

eco_timing_name = $(word 1,$(1))_timing_$(word 2,$(1))_$(call lower,$(word 3,$(1)))
lower = $(subst S,s,$(subst F,f,$(1)))
define eco_timing_run
	$(call run_stage,$(1),$(call eco_timing_name,$(2)),flow/common/eco_timing.tcl,run ECO_TIMING_STAGE=$(word 1,$(2)) SDC_FILE=constraints/$(1)/$(word 2,$(2)).sdc TIMING_CORNER=$(word 3,$(2)))

endef

# Fill, supplies and the final database, DEF and netlist
$(BUILD)/%/flow/5_final.inputs: $(BUILD)/%/flow/4_eco.odb constraints/%/flow.sdc $(DONT_USE) \
    $(COMMON_TCL) $(LATE_TCL) flow/%/setup.tcl flow/%/finish.tcl $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(call stage_inputs,$*,5_final)

$(BUILD)/%/flow/5_final.odb: $(BUILD)/%/flow/5_final.inputs
	$(call run_stage,$*,5_final,flow/$*/finish.tcl)

$(BUILD)/%/flow/5_final.def: $(BUILD)/%/flow/5_final.odb ;

# GDS, streamed by KLayout from the final DEF with the kit's cell layouts
$(BUILD)/%/flow/5_final.gds: $(BUILD)/%/flow/5_final.def flow/common/stream_gds.py
	$(call run_stage,$*,5_gds,flow/common/stream_gds.py,run PNR_RUN="klayout -zz -r")

# Routed timing with extracted wires, one session for each corner
$(BUILD)/%/reports/5_final_timing.txt: $(BUILD)/%/flow/5_final.odb constraints/%/flow.sdc \
    $(COMMON_TCL) flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/summary.tcl \
    flow/common/final_timing.tcl flow/%/setup.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,5_timing_ss,flow/common/final_timing.tcl,run TIMING_CORNER=SS)
	$(call run_stage,$*,5_timing_tt,flow/common/final_timing.tcl,run TIMING_CORNER=TT)
	$(call run_stage,$*,5_timing_ff,flow/common/final_timing.tcl,run TIMING_CORNER=FF)
	cat $(BUILD)/$*/reports/5_final_timing_{ss,tt,ff}_summary.txt > $@

# Partition abstract and timing views for the top, from the routed partition.
# Each corner is written in a session of its own, since with several corners
# loaded a view takes the slow corner's clock to output.
LANE_CORNER_VIEWS := $(BUILD)/dpd_lane/abstract/dpd_lane_tt.lib $(BUILD)/dpd_lane/abstract/dpd_lane_ff.lib

$(BUILD)/dpd_lane/abstract/views.inputs: $(BUILD)/dpd_lane/flow/5_final.odb \
    constraints/dpd_lane/flow.sdc $(COMMON_TCL) flow/common/corners.tcl flow/dpd_lane/views.tcl \
    flow/dpd_lane/setup.tcl FORCE
	$(call stage_inputs,dpd_lane,views)

$(LANE_ABSTRACT) &: $(BUILD)/dpd_lane/abstract/views.inputs
	$(call run_stage,dpd_lane,views_ss,flow/dpd_lane/views.tcl,run VIEW_CORNER=SS)

$(BUILD)/dpd_lane/abstract/dpd_lane_%.lib: $(BUILD)/dpd_lane/abstract/views.inputs
	$(call run_stage,dpd_lane,views_$*,flow/dpd_lane/views.tcl,run VIEW_CORNER=$*)

# Pictures, drawn by OpenROAD from the stage's DEF
$(BUILD)/%/reports/2_place.png: $(BUILD)/%/flow/2_place.odb flow/common/image.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,image_2_place,flow/common/image.tcl,image IMAGE_OF=2_place)

$(BUILD)/%/reports/5_final.png: $(BUILD)/%/flow/5_final.odb flow/common/image.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,image_5_final,flow/common/image.tcl,image IMAGE_OF=5_final)

$(BUILD)/%/reports/1_floorplan.png: $(BUILD)/%/flow/1_floorplan.odb flow/common/image.tcl $$(FLOORPLAN_VIEWS_$$*)
	$(call run_stage,$*,image_1_floorplan,flow/common/image.tcl,image IMAGE_OF=1_floorplan)

# Static drop of the top floorplan with the macro powers and bump sources
$(BUILD)/dpd_ident/reports/ir/ir.inputs: $(BUILD)/dpd_ident/flow/2_place.odb \
    $(BUILD)/dpd_lane/reports/2_place_power.txt $(COMMON_TCL) flow/dpd_ident/ir.tcl \
    flow/dpd_ident/setup.tcl $(LANE_ABSTRACT) FORCE
	$(call stage_inputs,dpd_ident,ir)

$(BUILD)/dpd_ident/reports/ir/summary.txt: $(BUILD)/dpd_ident/reports/ir/ir.inputs
	$(call run_stage,dpd_ident,ir,flow/dpd_ident/ir.tcl)

$(BUILD)/dpd_lane/reports/2_place_power.txt: $(BUILD)/dpd_lane/flow/2_place.odb ;

# Top stages from the placement repair on also read helpers of the top's own
# and the partition's views of every corner
TOP_TCL := flow/dpd_ident/corners.tcl flow/dpd_ident/checks.tcl flow/dpd_ident/clock_figures.tcl

$(addprefix $(BUILD)/dpd_ident/flow/,$(addsuffix .inputs,3_1_repair 3_cts 4_1_grt 4_route 4_eco 5_final)): \
    $(TOP_TCL) $(LANE_CORNER_VIEWS)

# Top GDS, with the partition's own GDS in each partition instance
$(BUILD)/dpd_ident/flow/5_final.gds: $(BUILD)/dpd_ident/flow/5_final.def flow/common/stream_gds.py \
    flow/dpd_ident/stream_gds.py $(BUILD)/dpd_lane/flow/5_final.gds
	$(call run_stage,dpd_ident,5_gds,flow/dpd_ident/stream_gds.py,run PNR_RUN="klayout -zz -r" PARTITION_GDS=$(BUILD)/dpd_lane/flow/5_final.gds)

# Top routed timing, each corner with the partition's view of that corner
$(BUILD)/dpd_ident/reports/5_final_timing.txt: $(BUILD)/dpd_ident/flow/5_final.odb \
    constraints/dpd_ident/flow.sdc $(COMMON_TCL) flow/common/corners.tcl flow/common/clock_tree.tcl \
    flow/common/summary.tcl flow/common/final_timing.tcl flow/dpd_ident/final_timing.tcl \
    flow/dpd_ident/clock_figures.tcl flow/dpd_ident/setup.tcl $(LANE_ABSTRACT) $(LANE_CORNER_VIEWS)
	$(call run_stage,dpd_ident,5_timing_ss,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=SS)
	$(call run_stage,dpd_ident,5_timing_tt,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=TT)
	$(call run_stage,dpd_ident,5_timing_ff,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=FF)
	cat $(BUILD)/dpd_ident/reports/5_final_timing_{ss,tt,ff}_summary.txt > $@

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

# Floorplan and scan targets, held on the newest placed DEF of a level. The
# top after ECO1 starts from the routed database and has only its final DEF,
# from which the fill stage has removed the channel blockages.
floorplan_defs = $(or $(floorplan_defs_$(1)),$(addprefix $(BUILD)/$(1)/flow/,2_place.def 2_1_gpl.def))
floorplan_defs_dpd_ident_eco1 := $(BUILD)/dpd_ident_eco1/flow/5_final.def
floorplan_args_dpd_ident_eco1 := --filled

define floorplan_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	@def=$$$$({ ls -t $(call floorplan_defs,$(1)) 2>/dev/null || true; } | head -n 1); \
	if [ -z "$$$$def" ]; then echo "check-floorplan-$(1): no placed DEF under $(BUILD)/$(1)/flow"; exit 1; fi; \
	python3 scripts/check_floorplan.py --block $(call level_design,$(1)) --def $$$$def \
	  --config flow/$(call level_design,$(1))/config.mk $(floorplan_args_$(1)) \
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

# Everything of the partition that sign-off and the top read
.PHONY: layout-dpd_lane
layout-dpd_lane: gds-dpd_lane eco-dpd_lane abstract-dpd_lane final-timing-dpd_lane final-image-dpd_lane

# Everything of the top that sign-off reads
.PHONY: layout-dpd_ident
layout-dpd_ident: gds-dpd_ident eco-dpd_ident final-timing-dpd_ident final-image-dpd_ident

.PHONY: abstract-dpd_lane ir-dpd_ident place images
abstract-dpd_lane: $(LANE_ABSTRACT) $(LANE_CORNER_VIEWS)
ir-dpd_ident: $(BUILD)/dpd_ident/reports/ir/summary.txt
place: $(addprefix place-,$(BLOCKS))
images: $(addprefix image-,$(BLOCKS))

FORCE:

.PHONY: clean-flow
clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(addsuffix /flow,$(BLOCKS)) dpd_lane/abstract)

# ----------------------------------------------------------------------------
# Picture of the routed top for the README (committed, generated here)
# ----------------------------------------------------------------------------
.PHONY: readme-picture
readme-picture: $(BUILD)/dpd_ident/flow/5_final.odb flow/common/image.tcl
	$(call run_stage,dpd_ident,image_readme,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=480 IMAGE_FILE=$(CURDIR)/doc/layout.png)
