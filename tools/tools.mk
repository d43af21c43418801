# ============================================================================
# tools.mk : synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
BUILD          ?= build
THREADS        ?= 8
DONT_USE_LIST  ?= $(BUILD)/cell_list/dont_use.txt
GATESYN        ?= gatesyn
EQCHECK        ?= eqcheck
SYNTH_FLAVOURS ?= LVT SLVT RVT
SYNTH_EFFORT   ?= high
EQCHECK_BUDGET ?= 3600

SYNTH_LEVELS         := dpd_lane dpd_ident
blackboxes_dpd_ident := dpd_lane

# RTL of a level, in the order of its design description. A level may name
# its own description (design_json_LEVEL), as a patched copy does.
design_json = $(or $(design_json_$(1)),$(if $(filter dpd_ident,$(1)),design.json,designs/$(1).json))
rtl_files = $(if $(wildcard $(call design_json,$(1))),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1))))

# A stitched netlist drives scan_out, which the RTL ties low: in a copy for
# eqcheck the port becomes an inner wire, as --remove-port does in the reference.
define scan_out_to_wire
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
head = re.sub(r"\bscan_out\b\s*,\s*|,\s*\bscan_out\b", "", text[:end], count=1)
body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[end:], count=1)
open(sys.argv[2], "w").write(head + body)
endef
export scan_out_to_wire

# gatesyn takes an SDC line that it cannot run as a warning (SDC-002). A
# clock period missing that way would synthesize the level at no clock, so it
# fails the synthesis here.
define no_sdc_warnings
	@if grep -h '\[SDC-002\]' $(1); then echo "synthesis: the SDC was not read whole"; rm -f $$@; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Synthesis and equivalence of one level
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its working folder, so it
# runs in the real build folder of the level, with its inputs in synth/.
define level_rules
$(BUILD)/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1)/flow.sdc constraints/grades.tcl $(DONT_USE_LIST) $(call design_json,$(1)) $(call rtl_files,$(1))
	rm -rf $(BUILD)/$(1)/synth $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/reports
	cp constraints/$(1)/flow.sdc $(BUILD)/$(1)/synth/$(1).sdc
	GRADE=$(call level_grade,$(1)) $(GATESYN) tools/synth.tcl -top $(1) -out $(BUILD)/$(1)/synth -reports $(BUILD)/$(1)/reports \
	  -sdc constraints/$(1)/flow.sdc -dont_use $(DONT_USE_LIST) -flavours "$(SYNTH_FLAVOURS)" \
	  -effort $(SYNTH_EFFORT) -threads $(THREADS) -budget $(EQCHECK_BUDGET) $(addprefix -blackbox ,$(blackboxes_$(1))) \
	  -- $(call rtl_files,$(1)) > $(BUILD)/$(1)/reports/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/synth.log; rm -f $$@; exit 1; }
	grep -h '\[FLOW-040\]' $(BUILD)/$(1)/reports/synth.log || true
	$(call no_sdc_warnings,$(BUILD)/$(1)/reports/synth.log)
	cat $(BUILD)/$(1)/reports/synth_vt.txt

$(BUILD)/$(1)/eqcheck/passed: $(BUILD)/$(1)/synth/$(1).v
	rm -f $$@
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck/eqcheck.out; exit 1; }
	grep -h 'Verdict' $(BUILD)/$(1)/eqcheck/eqcheck.out | tee $$@

# A netlist of the layout flow, build/BLOCK/flow/STAGE.v, against the RTL
$(BUILD)/$(1)/eq_%/passed: $(BUILD)/$(1)/flow/%.v $(BUILD)/$(1)/synth/$(1).v
	rm -rf $(BUILD)/$(1)/eq_$$*
	mkdir -p $(BUILD)/$(1)/eq_$$*
	$(GATESYN) ref --top $(1) $$$$(sed -n 's/^[^#]/--lib &/p' $(BUILD)/$(1)/synth/libs.txt) \
	  $(addprefix --blackbox ,$(blackboxes_$(1))) --remove-port scan_out \
	  --findings $(BUILD)/$(1)/eq_$$*/$(1).ref.findings -o $(BUILD)/$(1)/eq_$$*/$(1).ref.v \
	  $(call rtl_files,$(1)) > $(BUILD)/$(1)/eq_$$*/ref.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/eq_$$*/ref.log; exit 1; }
	python3 -c "$$$$scan_out_to_wire" $$< $(BUILD)/$(1)/eq_$$*/$(1).v
	sed -e "s#synth/$(1)\.ref\.v#eq_$$*/$(1).ref.v#g" -e "s#'synth/$(1)\.v'#'eq_$$*/$(1).v'#" \
	  -e "s#'eqcheck/#'eq_$$*/#g" $(BUILD)/$(1)/eqcheck/job.yaml > $(BUILD)/$(1)/eq_$$*/job.yaml
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eq_$$*/job.yaml > eq_$$*/eqcheck.out 2>&1 \
	  || { tail -n 20 eq_$$*/eqcheck.out; exit 1; }
	grep -h 'Verdict' $(BUILD)/$(1)/eq_$$*/eqcheck.out | tee $$@

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
eqcheck-$(1): $(BUILD)/$(1)/eqcheck/passed
eqcheck-$(1)-%: $(BUILD)/$(1)/eq_%/passed ;
.PHONY: synth-$(1) eqcheck-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Synthesis and equivalence of a patched source copy
# ----------------------------------------------------------------------------
# A functional ECO builds a released level again from a patched copy of its
# sources, with the released level's settings: eco_level_rules takes the ECO's
# build name, the released level and the copy's design description. A speed
# grade builds a level again the same way, with the grade as fourth word. The file
# list is read when a rule runs, because make writes the copy itself.
design_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)

define eco_level_rules
$(BUILD)/$(1)/synth/$(2).v: tools/synth.tcl constraints/$(2)/flow.sdc constraints/grades.tcl $(DONT_USE_LIST) $(3)
	rm -rf $(BUILD)/$(1)/synth $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/reports
	cp constraints/$(2)/flow.sdc $(BUILD)/$(1)/synth/$(2).sdc
	GRADE=$(4) $(GATESYN) tools/synth.tcl -top $(2) -out $(BUILD)/$(1)/synth -reports $(BUILD)/$(1)/reports \
	  -sdc constraints/$(2)/flow.sdc -dont_use $(DONT_USE_LIST) -flavours "$(SYNTH_FLAVOURS)" \
	  -effort $(SYNTH_EFFORT) -threads $(THREADS) -budget $(EQCHECK_BUDGET) $(addprefix -blackbox ,$(blackboxes_$(2))) \
	  -- $$$$($(call design_files,$(3))) > $(BUILD)/$(1)/reports/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/synth.log; rm -f $$@; exit 1; }
	grep -h '\[FLOW-040\]' $(BUILD)/$(1)/reports/synth.log || true
	$(call no_sdc_warnings,$(BUILD)/$(1)/reports/synth.log)
	cat $(BUILD)/$(1)/reports/synth_vt.txt

$(BUILD)/$(1)/eqcheck/passed: $(BUILD)/$(1)/synth/$(2).v
	rm -f $$@
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck/eqcheck.out; exit 1; }
	grep -h 'Verdict' $(BUILD)/$(1)/eqcheck/eqcheck.out | tee $$@

# A netlist of the ECO's layout flow, build/ECO/flow/STAGE.v, against the
# patched RTL, as for a released level
$(BUILD)/$(1)/eq_%/passed: $(BUILD)/$(1)/flow/%.v $(BUILD)/$(1)/synth/$(2).v
	rm -rf $(BUILD)/$(1)/eq_$$*
	mkdir -p $(BUILD)/$(1)/eq_$$*
	$(GATESYN) ref --top $(2) $$$$(sed -n 's/^[^#]/--lib &/p' $(BUILD)/$(1)/synth/libs.txt) \
	  $(addprefix --blackbox ,$(blackboxes_$(2))) --remove-port scan_out \
	  --findings $(BUILD)/$(1)/eq_$$*/$(2).ref.findings -o $(BUILD)/$(1)/eq_$$*/$(2).ref.v \
	  $$$$($(call design_files,$(3))) > $(BUILD)/$(1)/eq_$$*/ref.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/eq_$$*/ref.log; exit 1; }
	python3 -c "$$$$scan_out_to_wire" $$< $(BUILD)/$(1)/eq_$$*/$(2).v
	sed -e "s#synth/$(2)\.ref\.v#eq_$$*/$(2).ref.v#g" -e "s#'synth/$(2)\.v'#'eq_$$*/$(2).v'#" \
	  -e "s#'eqcheck/#'eq_$$*/#g" $(BUILD)/$(1)/eqcheck/job.yaml > $(BUILD)/$(1)/eq_$$*/job.yaml
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eq_$$*/job.yaml > eq_$$*/eqcheck.out 2>&1 \
	  || { tail -n 20 eq_$$*/eqcheck.out; exit 1; }
	grep -h 'Verdict' $(BUILD)/$(1)/eq_$$*/eqcheck.out | tee $$@

synth-$(1): $(BUILD)/$(1)/synth/$(2).v
eqcheck-$(1): $(BUILD)/$(1)/eqcheck/passed
eqcheck-$(1)-%: $(BUILD)/$(1)/eq_%/passed ;
.PHONY: synth-$(1) eqcheck-$(1)
endef

# ----------------------------------------------------------------------------
# Names used outside tools/
# ----------------------------------------------------------------------------
# The integration checks prove the last netlist of the partition's flow
.PHONY: equivalence-dpd_lane equivalence-dpd_ident
equivalence-dpd_lane: eqcheck-dpd_lane-2_1_gpl
equivalence-dpd_ident: eqcheck-dpd_ident

# The top after ECO1: its patched synthesis and the ECO's final netlist
.PHONY: equivalence-dpd_ident_eco1 equivalence-dpd_ident_eco1-final
equivalence-dpd_ident_eco1: eqcheck-dpd_ident_eco1
equivalence-dpd_ident_eco1-final: eqcheck-dpd_ident_eco1-5_final

# The 140 GBd grade: the last netlist of its partition's flow in CI, and each
# level's synthesis
.PHONY: equivalence-dpd_lane_140gbd equivalence-dpd_ident_140gbd
equivalence-dpd_lane_140gbd: eqcheck-dpd_lane_140gbd-2_1_gpl
equivalence-dpd_ident_140gbd: eqcheck-dpd_ident_140gbd
