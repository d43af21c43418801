# ============================================================================
# eco2.mk : metal-only ECO2 on the 140 GBd top
# ============================================================================

# ----------------------------------------------------------------------------
# ECO2 source copy
# ----------------------------------------------------------------------------
# The ECO1 copy, with the patches of eco/eco2 applied in name order. The
# copy's design descriptions name its own files.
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

# ----------------------------------------------------------------------------
# ECO2 synthesis
# ----------------------------------------------------------------------------
# The patched top synthesized as the grade's, which sign-off proves the ECO's
# netlist against
$(eval $(call eco_level_rules,$(ECO2_LEVEL),dpd_ident,$(design_json_dpd_ident_140gbd_eco2),140gbd))

# ----------------------------------------------------------------------------
# ECO2 layout
# ----------------------------------------------------------------------------
# The stage connects the spare cells of the connection list on release 1.3's
# signed-off top and routes the touched nets again. It writes the final
# database, DEF and netlist, from which the GDS, timing and pictures follow
# with the grade top's own rules (top_rules in the Makefile).
ECO2_FLOW        := $(BUILD)/$(ECO2_LEVEL)/flow
ECO2_REPORTS     := $(BUILD)/$(ECO2_LEVEL)/reports
ECO2_START       := $(BUILD)/dpd_ident_140gbd/flow/5_final.odb
ECO2_SPARES      := $(BUILD)/dpd_ident_140gbd/reports/spares.tsv
ECO2_CONNECTIONS := flow/dpd_ident/eco2_connections.txt

$(ECO2_FLOW)/5_final.inputs: $(ECO2_START) $(ECO2_SPARES) $(ECO2_CONNECTIONS) flow/dpd_ident/eco2.tcl scripts/net_function.py \
    flow/common/eco.tcl flow/common/layout_checks.tcl $(COMMON_TCL) constraints/dpd_ident/flow.sdc \
    flow/dpd_ident/setup.tcl $(call lane_abstract,dpd_lane_140gbd) FORCE
	$(call stage_inputs,$(ECO2_LEVEL),5_final)

# The start must be release 1.3's signed-off layout, by its checksum, and
# every existing net of the list must have its stated function. The spare
# record and the scan chains of the start stay this level's own.
$(ECO2_FLOW)/5_final.odb: $(ECO2_FLOW)/5_final.inputs
	@mkdir -p $(ECO2_REPORTS)
	grep -F ' $(BUILD)/dpd_ident_140gbd/flow/5_final.def' $(RELEASE_LAYOUTS) | sha256sum -c
	$(call NET_CHECK,$(BUILD)/dpd_ident_140gbd/flow/5_final.v,$(ECO2_CONNECTIONS)) > $(ECO2_REPORTS)/eco2_nets.txt
	$(call run_stage,$(ECO2_LEVEL),5_final,flow/dpd_ident/eco2.tcl,run ECO_START=$(ECO2_START) \
	  ECO_SPARES=$(ECO2_SPARES) ECO_CONNECTIONS=$(ECO2_CONNECTIONS))
	cp $(ECO2_SPARES) $(BUILD)/dpd_ident_140gbd/reports/scan_chains.txt $(ECO2_REPORTS)/

$(ECO2_FLOW)/5_final.def $(ECO2_FLOW)/5_final.v: $(ECO2_FLOW)/5_final.odb ;

.PHONY: final-$(ECO2_LEVEL) gds-$(ECO2_LEVEL) final-timing-$(ECO2_LEVEL) final-image-$(ECO2_LEVEL) layout-$(ECO2_LEVEL)
final-$(ECO2_LEVEL): $(ECO2_FLOW)/5_final.odb
gds-$(ECO2_LEVEL): $(ECO2_FLOW)/5_final.gds
final-timing-$(ECO2_LEVEL): $(ECO2_REPORTS)/5_final_timing.txt
final-image-$(ECO2_LEVEL): $(ECO2_REPORTS)/5_final.png
# The ECO's layout starts from release 1.3's database and reads no netlist of
# its own, but sign-off and the hand-off read the patched RTL's synthesis and
# design description, so the layout target builds them too
layout-$(ECO2_LEVEL): gds-$(ECO2_LEVEL) final-timing-$(ECO2_LEVEL) final-image-$(ECO2_LEVEL) \
    $(call level_synth,$(ECO2_LEVEL))

# ----------------------------------------------------------------------------
# Existing nets of the connection list
# ----------------------------------------------------------------------------
# Every existing net that the list names must have the function that its net
# line gives, on release 1.3's final netlist, proved over all values of its
# support. The self-test proves the functions of a small netlist and must
# fail on a list with one function wrong.
ECO2_NET_LIBS  := $(foreach group,AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz \
                    OA_%_TT_nldm_211120.lib.gz SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib,\
                    $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
NET_CHECK = python3 scripts/net_function.py --netlist $(1) $(addprefix --liberty ,$(ECO2_NET_LIBS)) --connections $(2)

.PHONY: eco2-nets-check eco2-nets-selftest
eco2-nets-check:
	@mkdir -p $(ECO2_REPORTS)
	$(call NET_CHECK,$(BUILD)/dpd_ident_140gbd/flow/5_final.v,$(ECO2_CONNECTIONS)) | tee $(ECO2_REPORTS)/eco2_nets.txt

eco2-nets-selftest:
	$(call NET_CHECK,tests/cases/net_function/small.v,tests/cases/net_function/good.txt)
	@mkdir -p $(BUILD)/selftest
	! $(call NET_CHECK,tests/cases/net_function/small.v,tests/cases/net_function/bad.txt) \
	  > $(BUILD)/selftest/net_function.txt
	grep -E '^either_n +equal +differs$$' $(BUILD)/selftest/net_function.txt
	@echo "eco2 nets self-test: the wrong function failed"

# ----------------------------------------------------------------------------
# DRC coverage of the change
# ----------------------------------------------------------------------------
# The windows of the ECO2 top that its default draw and every draw made in
# the build checked, with the windows of each used spare, moved pin and
# rerouted net named
.PHONY: drc-coverage-$(ECO2_LEVEL)
drc-coverage-$(ECO2_LEVEL):
	$(MAKE) --no-print-directory drc-coverage DRC_CONFIG=signoff/$(ECO2_LEVEL).toml

# ----------------------------------------------------------------------------
# Pictures (committed, generated here)
# ----------------------------------------------------------------------------
# The README's picture of the ECO2 top, the top with the spare cells that
# the connection list uses highlighted, and the window around those spares
# and the base cells whose pins moved. The moved flop's name holds a $, which
# is doubled so that the stage's make passes it on unchanged.
ECO2_USED_SPARES = $(shell sed -n 's/^connect \(spare_[^ ]*\) .*/\1/p' $(ECO2_CONNECTIONS) | sort -u)
ECO2_MOVED_CELLS = $(shell sed -n 's/^move \([^ ]*\) .*/\1/p' $(ECO2_CONNECTIONS) | sort -u)

.PHONY: eco2-pictures
eco2-pictures: $(ECO2_FLOW)/5_final.odb flow/common/image.tcl
	$(call run_stage,$(ECO2_LEVEL),image_picture,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=480 \
	  IMAGE_FILE=$(CURDIR)/runs/eco2-layout.png)
	$(call run_stage,$(ECO2_LEVEL),image_spares,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=640 \
	  IMAGE_MARK="$(ECO2_USED_SPARES)" IMAGE_FILE=$(CURDIR)/runs/eco2-spares.png)
	$(call run_stage,$(ECO2_LEVEL),image_spares_window,flow/common/image.tcl,image IMAGE_OF=5_final IMAGE_PIXELS=640 \
	  IMAGE_MARK="$(ECO2_USED_SPARES)" IMAGE_AROUND='$(subst $$,$$$$,$(ECO2_USED_SPARES) $(ECO2_MOVED_CELLS))' \
	  IMAGE_FILE=$(CURDIR)/runs/eco2-spares-window.png)
