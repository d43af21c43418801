# ============================================================================
# eco.mk : patched copies of the released design for each ECO
# ============================================================================

# ----------------------------------------------------------------------------
# ECO1 source copy
# ----------------------------------------------------------------------------
# The released RTL, benches, model and test cases are copied under
# build/eco1/src and the patches of eco/eco1 are applied there in name order.
# The copy's design descriptions name the copied files, so that sign-off and
# synthesis of the ECO read the patched sources while the released ones stay
# as they are. Each run of the top's bench is given +cases with the copy's
# case folder, so that it reads the copied cases, patched or not.
ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES  := $(shell git ls-files rtl tb model tests/cases/top designs 2>/dev/null) design.json
ECO1_DESIGN   := $(ECO1_SRC)/design.json

define eco_relocate
import json, sys
prefix = sys.argv[2]
path = sys.argv[1]
design = json.load(open(path))
moved = lambda name: prefix + name if name.startswith(("rtl/", "tb/", "model/", "tests/")) else name
design["files"] = [moved(name) for name in design["files"]]
bench = design.get("bench", {})
bench["files"] = [moved(name) for name in bench.get("files", [])]
bench["data"] = [moved(name) for name in bench.get("data", [])]
# The top's bench opens its cases from the folder given by +cases (added by
# tb_cases.patch), so every run names the copy's folder
cases = prefix + "tests/cases/top"
if cases in bench["data"]:
    bench["plusargs"] = [f"{args} +cases={cases}" for args in bench.get("plusargs", [])]
if "model" in design:
    design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export eco_relocate

# The list of patches, rewritten only when it changes, so that a patch taken
# away also renews the copy
ECO1_PATCH_LIST := $(ECO1)/patches.txt
$(ECO1_PATCH_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(ECO1_PATCHES)" > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO1_DESIGN): $(ECO1_SOURCES) $(ECO1_PATCHES) $(ECO1_PATCH_LIST) mk/eco.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c "$$eco_relocate" $@ $(ECO1_SRC)/
	python3 -c "$$eco_relocate" $(ECO1_SRC)/designs/dpd_lane.json $(ECO1_SRC)/

.PHONY: eco1-source
eco1-source: $(ECO1_DESIGN)

# ----------------------------------------------------------------------------
# ECO1 synthesis
# ----------------------------------------------------------------------------
# The patched top, synthesized and proved against the patched RTL with the
# released top's settings, into build/dpd_ident_eco1
ECO1_LEVEL := dpd_ident_eco1
$(eval $(call eco_level_rules,$(ECO1_LEVEL),dpd_ident,$(ECO1_DESIGN)))

# ----------------------------------------------------------------------------
# ECO1 layout
# ----------------------------------------------------------------------------
# The ECO runs the released top's scripts and settings (BLOCK dpd_ident) on
# its own folders under build/dpd_ident_eco1, from release 1.0's signed-off
# database, with the released partition views. As in the released flow, a
# stage reruns only when the checksums of its inputs or its settings change.
ECO1_BUILD   := $(BUILD)/$(ECO1_LEVEL)
ECO1_FLOW    := $(ECO1_BUILD)/flow
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_LOGS    := $(ECO1_BUILD)/logs
ECO1_START   := $(BUILD)/dpd_ident/flow/5_final.odb
ECO1_NETLIST := $(ECO1_BUILD)/synth/dpd_ident.v
ECO1_RELEASE_NETLIST := $(BUILD)/dpd_ident/synth/dpd_ident.v

ECO1_STAGE_MAKE = MAKEFLAGS= make --no-print-directory -s -f flow/common/stage.mk BLOCK=dpd_ident STAGE=$(1) \
                  RESULTS_DIR=$(ECO1_FLOW) REPORTS_DIR=$(ECO1_REPORTS) LOG_DIR=$(ECO1_LOGS)

# Checksums of the prerequisites and the stage's settings
define eco1_inputs
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); $(call ECO1_STAGE_MAKE,$(1)) vars; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1_LEVEL) $(1): inputs changed"; fi
endef

# Stage, script, make target with its own variables
define eco1_run
	@mkdir -p $(ECO1_FLOW) $(ECO1_REPORTS) $(ECO1_LOGS)
	@echo "$(ECO1_LEVEL) $(1): $(2)"
	@start=$$(date +%s); \
	if $(call ECO1_STAGE_MAKE,$(1)) SCRIPT=$(2) $(or $(3),run) > $(ECO1_LOGS)/$(1).log 2>&1; then \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s" >> $(ECO1_LOGS)/times.txt; \
	  echo "$(ECO1_LEVEL) $(1): done in $$seconds s"; \
	else \
	  tail -n 40 $(ECO1_LOGS)/$(1).log; \
	  echo "$(ECO1_LEVEL) $(1): FAILED, log in $(ECO1_LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

ECO1_SETUP := $$(COMMON_TCL) $$(DONT_USE) constraints/dpd_ident/flow.sdc flow/dpd_ident/setup.tcl $$(LANE_ABSTRACT)

# Changed endpoints and their cones: the released netlist's values, then the
# patched one's against them with its cones, then the released cones
$(ECO1_FLOW)/eco1_cones.inputs: $(ECO1_RELEASE_NETLIST) $(ECO1_NETLIST) flow/dpd_ident/eco1_cones.tcl \
    $(ECO1_SETUP) FORCE
	$(call eco1_inputs,eco1_cones)

$(ECO1_FLOW)/eco1_patched_cones.tcl: $(ECO1_FLOW)/eco1_cones.inputs
	@rm -f $@
	$(call eco1_run,eco1_values_release,flow/dpd_ident/eco1_cones.tcl,run NETLIST=$(ECO1_RELEASE_NETLIST) \
	  ECO_VERSION=release)
	$(call eco1_run,eco1_cones_patched,flow/dpd_ident/eco1_cones.tcl,run NETLIST=$(ECO1_NETLIST) \
	  ECO_VERSION=patched ECO_COMPARE=$(ECO1_FLOW)/eco1_release_values.txt ECO_CHANGED=$(ECO1_FLOW)/eco1_changed.txt)
	$(call eco1_run,eco1_cones_release,flow/dpd_ident/eco1_cones.tcl,run NETLIST=$(ECO1_RELEASE_NETLIST) \
	  ECO_VERSION=release ECO_CHANGED=$(ECO1_FLOW)/eco1_changed.txt)

# Patched cones on the released routed top, placed and routed
$(ECO1_FLOW)/4_route.inputs: $(ECO1_START) $(BUILD)/dpd_ident/reports/scan_chains.txt \
    $(ECO1_FLOW)/eco1_patched_cones.tcl flow/dpd_ident/eco1.tcl \
    flow/common/eco.tcl flow/common/layout_checks.tcl flow/common/summary.tcl $(ECO1_SETUP) FORCE
	$(call eco1_inputs,4_route)

$(ECO1_FLOW)/4_route.odb: $(ECO1_FLOW)/4_route.inputs
	@rm -f $@
	$(call eco1_run,4_route,flow/dpd_ident/eco1.tcl,run ECO_START=$(ECO1_START) \
	  ECO_CONES=$(ECO1_FLOW)/eco1_patched_cones.tcl)

# The released timing ECO, with its margins, on the patched routed top. With
# nothing to repair it copies the routed database with its time, so the time
# is renewed here.
$(ECO1_FLOW)/4_eco.inputs: $(ECO1_FLOW)/4_route.odb flow/common/extract.tcl flow/common/eco.tcl \
    flow/dpd_ident/eco.tcl $$(LATE_TCL) $$(TOP_TCL) $$(LANE_CORNER_VIEWS) $(ECO1_SETUP) FORCE
	$(call eco1_inputs,4_eco)

$(ECO1_FLOW)/4_eco.odb: $(ECO1_FLOW)/4_eco.inputs
	@rm -f $@
	$(call eco1_run,4_route_spef,flow/common/extract.tcl,run EXTRACT_STAGE=4_route)
	$(call eco1_run,4_eco,flow/dpd_ident/eco.tcl)
	@touch $@

# The timing ECO's figures in each sign-off mode at SS and FF, before and after
# Stage, mode, corner
define eco1_timing_run
	$(call eco1_run,$(1)_timing_$(2)_$(call lower,$(3)),flow/common/eco_timing.tcl,run \
	  ECO_TIMING_STAGE=$(1) SDC_FILE=constraints/dpd_ident/$(2).sdc TIMING_CORNER=$(3))

endef
ECO1_TIMING_FILES = $(foreach run,$(ECO_TIMING_RUNS),$(ECO1_REPORTS)/$(call eco_timing_name,$(subst -, ,$(run)))_summary.txt)

$(ECO1_REPORTS)/4_eco_timing.txt: $(ECO1_FLOW)/4_eco.odb constraints/dpd_ident/func.sdc constraints/dpd_ident/shift.sdc \
    flow/common/corners.tcl flow/common/summary.tcl flow/common/eco_timing.tcl flow/common/extract.tcl \
    $$(LANE_CORNER_VIEWS) $(ECO1_SETUP)
	$(call eco1_run,4_eco_spef,flow/common/extract.tcl,run EXTRACT_STAGE=4_eco)
	$(foreach run,$(ECO_TIMING_RUNS),$(call eco1_timing_run,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(word 3,$(subst -, ,$(run)))))
	cat $(ECO1_TIMING_FILES) > $@

# Fill, supplies and the final database, as the released top's finish
$(ECO1_FLOW)/5_final.inputs: $(ECO1_FLOW)/4_eco.odb flow/dpd_ident/finish.tcl flow/dpd_ident/checks.tcl \
    $$(LATE_TCL) $$(TOP_TCL) $$(LANE_CORNER_VIEWS) $(ECO1_SETUP) FORCE
	$(call eco1_inputs,5_final)

$(ECO1_FLOW)/5_final.odb: $(ECO1_FLOW)/5_final.inputs
	@rm -f $@
	$(call eco1_run,5_final,flow/dpd_ident/finish.tcl)

$(ECO1_FLOW)/5_final.def $(ECO1_FLOW)/5_final.v: $(ECO1_FLOW)/5_final.odb ;

# GDS with the released partition's own GDS
$(ECO1_FLOW)/5_final.gds: $(ECO1_FLOW)/5_final.def flow/common/stream_gds.py flow/dpd_ident/stream_gds.py \
    $(BUILD)/dpd_lane/flow/5_final.gds
	$(call eco1_run,5_gds,flow/dpd_ident/stream_gds.py,run PNR_RUN="klayout -zz -r" \
	  PARTITION_GDS=$(BUILD)/dpd_lane/flow/5_final.gds)

# Routed timing at SS, TT and FF, each with the partition's view of its corner
$(ECO1_REPORTS)/5_final_timing.txt: $(ECO1_FLOW)/5_final.odb flow/common/corners.tcl flow/common/clock_tree.tcl \
    flow/common/summary.tcl flow/common/final_timing.tcl flow/dpd_ident/final_timing.tcl \
    flow/dpd_ident/clock_figures.tcl $$(LANE_CORNER_VIEWS) $(ECO1_SETUP)
	$(call eco1_run,5_timing_ss,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=SS)
	$(call eco1_run,5_timing_tt,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=TT)
	$(call eco1_run,5_timing_ff,flow/dpd_ident/final_timing.tcl,run TIMING_CORNER=FF)
	cat $(ECO1_REPORTS)/5_final_timing_{ss,tt,ff}_summary.txt > $@

# Release 1.0 against ECO1, both final, in each sign-off mode at SS and FF.
# The released top is timed on its own final SPEF, into reports/release.
ECO1_COMPARE_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)-$(corner)))

# Mode, corner, label, folders
define eco1_compare_run
	$(call eco1_run,$(3)_timing_$(1)_$(call lower,$(2)),flow/common/eco_timing.tcl,run \
	  ECO_TIMING_STAGE=5_final SDC_FILE=constraints/dpd_ident/$(1).sdc TIMING_CORNER=$(2) $(4))

endef

$(ECO1_REPORTS)/eco1_timing.txt: $(ECO1_REPORTS)/5_final_timing.txt $(BUILD)/dpd_ident/reports/5_final_timing.txt \
    constraints/dpd_ident/func.sdc constraints/dpd_ident/shift.sdc flow/common/eco_timing.tcl
	@mkdir -p $(ECO1_REPORTS)/release
	$(foreach run,$(ECO1_COMPARE_RUNS),$(call eco1_compare_run,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),release,RESULTS_DIR=$(BUILD)/dpd_ident/flow REPORTS_DIR=$(ECO1_REPORTS)/release))
	$(foreach run,$(ECO1_COMPARE_RUNS),$(call eco1_compare_run,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),eco1))
	{ echo "# Release 1.0, then ECO1, final databases, written by mk/eco.mk"; \
	  for stage in release/5_final 5_final; do for run in func_ss func_ff shift_ss shift_ff; do \
	    cat $(ECO1_REPORTS)/$${stage}_timing_$${run}_summary.txt; done; done; } > $@

$(ECO1_REPORTS)/5_final.png: $(ECO1_FLOW)/5_final.odb flow/common/image.tcl $$(LANE_ABSTRACT)
	$(call eco1_run,image_5_final,flow/common/image.tcl,image IMAGE_OF=5_final)

# The run record's pictures: the die and a window around the patch, with the
# added cells highlighted and the wires hidden
ECO1_PICTURE := runs/eco1-layout.png

.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/5_final.odb flow/dpd_ident/eco1_image.tcl $(LANE_ABSTRACT)
	$(call eco1_run,image_eco1,flow/dpd_ident/eco1_image.tcl,image IMAGE_PIXELS=800 IMAGE_FILE=$(CURDIR)/$(ECO1_PICTURE))

# ----------------------------------------------------------------------------
# ECO1 targets
# ----------------------------------------------------------------------------
.PHONY: cones-dpd_ident_eco1 route-dpd_ident_eco1 eco-dpd_ident_eco1 final-dpd_ident_eco1 gds-dpd_ident_eco1 \
        layout-dpd_ident_eco1
cones-dpd_ident_eco1: $(ECO1_FLOW)/eco1_patched_cones.tcl
route-dpd_ident_eco1: $(ECO1_FLOW)/4_route.odb
eco-dpd_ident_eco1: $(ECO1_FLOW)/4_eco.odb $(ECO1_REPORTS)/4_eco_timing.txt
final-dpd_ident_eco1: $(ECO1_FLOW)/5_final.odb
gds-dpd_ident_eco1: $(ECO1_FLOW)/5_final.gds

# Everything that sign-off of the ECO'd top reads, with its reports
layout-dpd_ident_eco1: gds-dpd_ident_eco1 eco-dpd_ident_eco1 $(ECO1_REPORTS)/5_final_timing.txt \
    $(ECO1_REPORTS)/eco1_timing.txt $(ECO1_REPORTS)/5_final.png

# ----------------------------------------------------------------------------
# ECO1 bench on the released and the patched RTL
# ----------------------------------------------------------------------------
# The patched bench runs every plusargs entry of the copy's design description
# on the released RTL (release) and on the copy's (eco1), with no limit on
# errors, so that every part of every run reports. summary.txt gives each
# run's and each part's result on both.
ECO1_BENCH := $(ECO1)/bench

define eco_bench_inputs
import json, sys
bench = json.load(open(sys.argv[1]))
rtl = json.load(open(sys.argv[2]))
folder = sys.argv[3]
with open(folder + "/files.txt", "w") as handle:
    handle.write("\n".join(rtl["files"] + bench["bench"]["files"]) + "\n")
with open(folder + "/runs.txt", "w") as handle:
    handle.write("\n".join(bench["bench"]["plusargs"]) + "\n")
endef
export eco_bench_inputs

define eco_bench_summary
import glob, os, re, sys
root = sys.argv[1]
rtls = ("release", "eco1")
results = {}
order = []
missing = []
for rtl in rtls:
    for status_path in sorted(glob.glob(f"{root}/{rtl}/run_*.status"), key=lambda p: int(re.findall(r"\d+", os.path.basename(p))[0])):
        status, seconds, args = open(status_path).read().split(" ", 2)
        run = ",".join(arg.lstrip("+") for arg in args.split())
        log = open(status_path[:-len(".status")] + ".log").read()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)(?: \((\d+) errors\))?", log, re.M)
        if not verdicts:
            missing.append(f"{rtl} {run}")
            verdicts = [("no verdict", "0")]
        total = int(verdicts[-1][1] or 0)
        parts = re.findall(r"part (\w+): (\d+) checks, (\d+) errors, (\d+) cycles", log)
        outside = total - sum(int(errors) for _, _, errors, _ in parts)
        rows = [("(released tests)", None, outside, None)]
        rows += [(name, int(checks), int(errors), int(cycles)) for name, checks, errors, cycles in parts]
        for name, checks, errors, cycles in rows:
            key = (run, name)
            if key not in results:
                results[key] = {}
                order.append(key)
            results[key][rtl] = (checks, errors, cycles)
        results[(run, "")] = results.get((run, ""), {})
        results[(run, "")][rtl] = (verdicts[-1][0], int(seconds))
        if (run, "") not in order:
            order.insert(order.index((run, rows[0][0])), (run, ""))
def cell(value, whole):
    if value is None:
        return "not run"
    if whole:
        return f"{value[0]} in {value[1]} s"
    checks, errors, cycles = value
    result = "pass" if errors == 0 else f"fail ({errors} errors)"
    return result if checks is None else f"{result}, {checks} checks, {cycles} cycles"
width = max(len(run) for run, _ in order)
print(f"{'run':<{width}}  {'part':<36}  {'release 1.0 RTL':<42}  ECO1 RTL")
for run, name in order:
    whole = name == ""
    values = results[(run, name)]
    print(f"{run:<{width}}  {name or '(whole run)':<36}  {cell(values.get('release'), whole):<42}  "
          f"{cell(values.get('eco1'), whole)}")
for entry in missing:
    print(f"no verdict: {entry}")
sys.exit(1 if missing else 0)
endef
export eco_bench_summary

.PHONY: eco1-bench-on-release eco1-bench-on-eco1 eco1-bench-record
eco1-bench-on-release: $(ECO1_DESIGN)
	rm -rf $(ECO1_BENCH)/release
	mkdir -p $(ECO1_BENCH)/release
	python3 -c "$$eco_bench_inputs" $(ECO1_DESIGN) design.json $(ECO1_BENCH)/release
	$(MAKE) --no-print-directory sim-bench-runs BENCH_DIR=$(ECO1_BENCH)/release BENCH_ARGS=+max_errors=1000000

eco1-bench-on-eco1: $(ECO1_DESIGN)
	rm -rf $(ECO1_BENCH)/eco1
	mkdir -p $(ECO1_BENCH)/eco1
	python3 -c "$$eco_bench_inputs" $(ECO1_DESIGN) $(ECO1_DESIGN) $(ECO1_BENCH)/eco1
	$(MAKE) --no-print-directory sim-bench-runs BENCH_DIR=$(ECO1_BENCH)/eco1 BENCH_ARGS=+max_errors=1000000

eco1-bench-record: eco1-bench-on-release eco1-bench-on-eco1
	python3 -c "$$eco_bench_summary" $(ECO1_BENCH) | tee $(ECO1_BENCH)/summary.txt

# ----------------------------------------------------------------------------
# ECO1 bench case folder, self-test
# ----------------------------------------------------------------------------
# The patched bench runs test=workload three times: with the copy's case
# folder, which passes; with a copy of that folder in which the expected POWER
# of the window case is one higher, which must fail on that word; and with an
# empty folder, which must fail on the missing case file. The bad runs show
# that the bench reads the folder that +cases names, and no other.
ECO1_CASES_TEST := $(ECO1)/cases_selftest

.PHONY: eco1-cases-selftest
eco1-cases-selftest: $(ECO1_DESIGN)
	rm -rf $(ECO1_CASES_TEST)
	mkdir -p $(ECO1_CASES_TEST)/bad $(ECO1_CASES_TEST)/empty
	cp -r $(ECO1_SRC)/tests/cases/top/window $(ECO1_CASES_TEST)/bad/
	python3 -c "$$eco_bump_power" $(ECO1_CASES_TEST)/bad/window/exp0.hex
	python3 -c "$$eco_bench_inputs" $(ECO1_DESIGN) $(ECO1_DESIGN) $(ECO1_CASES_TEST)
	printf '%s\n' "+test=workload +cases=$(ECO1_SRC)/tests/cases/top" "+test=workload +cases=$(ECO1_CASES_TEST)/bad" \
	  "+test=workload +cases=$(ECO1_CASES_TEST)/empty" > $(ECO1_CASES_TEST)/runs.txt
	$(MAKE) --no-print-directory sim-bench-runs BENCH_DIR=$(ECO1_CASES_TEST)
	grep -q '^BENCH PASS' $(ECO1_CASES_TEST)/run_1.log
	grep -q '^BENCH FAIL' $(ECO1_CASES_TEST)/run_2.log
	grep -q 'case window window 0: bench model gives POWER' $(ECO1_CASES_TEST)/run_2.log
	grep -q '^BENCH FAIL' $(ECO1_CASES_TEST)/run_3.log
	grep -q 'case file $(ECO1_CASES_TEST)/empty/window/cfg.hex missing or short' $(ECO1_CASES_TEST)/run_3.log
	@echo "eco1-cases-selftest: the copy's cases pass, a changed case and an empty folder fail"

# Adds one to the first data word (POWER) of an expected-values file
define eco_bump_power
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
first = next(k for k, line in enumerate(lines) if line.strip() and not line.startswith("//"))
lines[first] = f"{int(lines[first], 16) + 1:08x}"
open(path, "w").write("\n".join(lines) + "\n")
endef
export eco_bump_power

# ----------------------------------------------------------------------------
# ECO stage test with new registers
# ----------------------------------------------------------------------------
# ECO1 adds no register, so the stage's handling of new registers is run on a
# test patch instead: eco/tests/stitch.patch adds one register on the
# register file's gated clock and one on axi_clk. The files that git tracks
# are copied to ECO_TEST_DIR, with a repository of their own for the file
# lists, which rebuilds release 1.0 there and runs the ECO
# stage through the final database with the test patch in place of ECO1's.
# The final netlist must pass the scan shift through all 20 chains and the
# equivalence proof against the patched RTL, and the stage's report must
# name both registers in their chains. Nothing of it is a release.
ECO_TEST_DIR   := $(BUILD)/eco_stitch_test
ECO_TEST_PATCH := eco/tests/stitch.patch
ECO_TEST_MAKE   = $(MAKE) --no-print-directory -C $(ECO_TEST_DIR) ECO1_PATCHES=$(ECO_TEST_PATCH)
ECO_TEST_REPORT = $(ECO_TEST_DIR)/$(BUILD)/$(ECO1_LEVEL)/reports

.PHONY: eco-stitch-test
eco-stitch-test:
	mkdir -p $(ECO_TEST_DIR)
	git ls-files | grep -v '^build$$' | rsync -a --files-from=- . $(ECO_TEST_DIR)/
	cd $(ECO_TEST_DIR) && { test -d .git || git init -q .; } && git add -A .
	$(ECO_TEST_MAKE) layout-dpd_lane layout-dpd_ident
	$(ECO_TEST_MAKE) final-dpd_ident_eco1 eco-dpd_ident_eco1
	$(ECO_TEST_MAKE) scan-shift-dpd_ident_eco1 equivalence-dpd_ident_eco1-final
	grep -q '^eco1: 2 new registers put into their chains' $(ECO_TEST_REPORT)/eco1.txt
	grep -A2 '^new registers' $(ECO_TEST_REPORT)/eco1.txt
	grep -q 'u_reg_file\.irq_level.* chain [0-2] ' $(ECO_TEST_REPORT)/eco1.txt
	grep -q 'u_axi_slave\.irq_stage.* chain 3 ' $(ECO_TEST_REPORT)/eco1.txt
	cat $(ECO_TEST_REPORT)/scan_chains.txt
	@echo "eco-stitch-test: two new registers placed, clocked and stitched; scan shift and equivalence passed"
