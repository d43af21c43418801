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
# 130 GBd top synthesis
# ----------------------------------------------------------------------------
# The ECO1 copy with the capture mend (mk/capture.mk), synthesized and proved
# against its RTL with the released top's settings, into build/dpd_ident_eco1.
# The top is laid out by the released top's flow, and the ECO1 stage that
# made release 1.1 on release 1.0's database runs at that release's commit.
ECO1_LEVEL := dpd_ident_eco1
$(eval $(call eco_level_rules,$(ECO1_LEVEL),dpd_ident,$(CAPTURE_130_DESIGN)))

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
