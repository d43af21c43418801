# ============================================================================
# capture_bench.mk : capture mend bench on the unmended and mended RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The mended copy's bench runs on the unmended RTL of its grade and on the
# mended RTL, with no limit on errors so that every part reports. Only the
# runs of the test that holds the mend parts are made. The 140 GBd runs come
# from the low-power top's grade description, which is that of the mended
# copy, and carry the grade's clock.
CAPTURE_BENCH        := $(CAPTURE)/bench
CAPTURE_BENCH_TEST   := capture
CAPTURE_BENCH_GRADES := 130gbd 140gbd_lp
CAPTURE_BENCH_PARTS  := mend_stale_done_short_loopback mend_stale_done_late_reference \
                        mend_rearm_snapshot_loopback_first mend_rearm_snapshot_reference_first \
                        mend_rearm_stop mend_start_after_failure

# Bench runs, RTL before and after the mend, and whether the top has
# IRQ_STATUS.CANCELLED, for each grade
capture_bench_runs_130gbd         = $(CAPTURE_130_DESIGN)
capture_bench_unmended_130gbd     = $(ECO1_DESIGN)
capture_bench_mended_130gbd       = $(CAPTURE_130_DESIGN)
capture_bench_cancel_130gbd      := absent
capture_bench_title_130gbd       := 130 GBd top, release 1.1 copy

# Without CANCELLED, a STOP in the first armed cycle after a failure leaves
# the same registers and pins whether it cancels the new capture or fails it
# a second time, since CAPTURE_ERROR is already set. The part must pass on
# both RTLs of that grade.
capture_bench_same_130gbd        := mend_rearm_stop

capture_bench_runs_140gbd_lp      = $(design_json_dpd_ident_140gbd_lp)
capture_bench_unmended_140gbd_lp  = $(LOW_POWER_DESIGN)
capture_bench_mended_140gbd_lp    = $(CAPTURE_LP_DESIGN)
capture_bench_cancel_140gbd_lp   := present
capture_bench_same_140gbd_lp     :=
capture_bench_title_140gbd_lp    := 140 GBd low-power top, release 1.5 copy

# Grade, RTL (unmended or mended)
define capture_bench_rules
.PHONY: capture-bench-$(1)-$(2)
capture-bench-$(1)-$(2): $$(capture_bench_runs_$(1)) $$(capture_bench_$(2)_$(1))
	rm -rf $(CAPTURE_BENCH)/$(1)/$(2)
	mkdir -p $(CAPTURE_BENCH)/$(1)/$(2)
	python3 -c "$$$$eco_bench_inputs" $$(capture_bench_runs_$(1)) $$(capture_bench_$(2)_$(1)) $(CAPTURE_BENCH)/$(1)/$(2)
	grep -w -- '+test=$(CAPTURE_BENCH_TEST)' $(CAPTURE_BENCH)/$(1)/$(2)/runs.txt > $(CAPTURE_BENCH)/$(1)/$(2)/runs.selected
	mv $(CAPTURE_BENCH)/$(1)/$(2)/runs.selected $(CAPTURE_BENCH)/$(1)/$(2)/runs.txt
	$$(MAKE) --no-print-directory sim-bench-runs BENCH_DIR=$(CAPTURE_BENCH)/$(1)/$(2) BENCH_ARGS=+max_errors=1000000
endef
$(foreach grade,$(CAPTURE_BENCH_GRADES),$(foreach rtl,unmended mended,$(eval $(call capture_bench_rules,$(grade),$(rtl)))))

CAPTURE_BENCH_RUNS := $(foreach grade,$(CAPTURE_BENCH_GRADES),capture-bench-$(grade)-unmended capture-bench-$(grade)-mended)

# ----------------------------------------------------------------------------
# Record and check
# ----------------------------------------------------------------------------
# The record gives each part's result on both RTLs of each grade, and fails
# on a missing log or a run without a verdict. The check fails on those too,
# and unless every mend part fails on the unmended RTL of both grades, but
# for the parts listed as the same on both, and every part and every whole
# run passes on the mended RTL without a crash.
# Each run must also report IRQ_STATUS.CANCELLED as its grade's top has it,
# because the cases take their expected events from that bit.
empty := 
space := $(empty) $(empty)
capture_bench_judge = python3 -c "$$capture_bench_summary" $(1) $(CAPTURE_BENCH) "$(CAPTURE_BENCH_PARTS)" \
                      $(foreach grade,$(CAPTURE_BENCH_GRADES),"$(grade):$(capture_bench_cancel_$(grade)):$(subst $(space),$(comma),$(capture_bench_same_$(grade))):$(capture_bench_title_$(grade))")

.PHONY: capture-bench-runs capture-bench-record capture-bench-check
capture-bench-runs: $(CAPTURE_BENCH_RUNS)

capture-bench-record: capture-bench-runs
	$(call capture_bench_judge,record) | tee $(CAPTURE_BENCH)/summary.txt

capture-bench-check: capture-bench-runs
	$(call capture_bench_judge,check) | tee $(CAPTURE_BENCH)/check.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
define capture_bench_summary
import re, sys
from pathlib import Path

mode, root, parts = sys.argv[1], Path(sys.argv[2]), sys.argv[3].split()
grades = [entry.split(":", 3) for entry in sys.argv[4:]]
faults = []

def read_runs(folder):
    listed = folder / "runs.txt"
    runs = [line for line in listed.read_text().splitlines() if line.strip()] if listed.exists() else []
    if not runs:
        faults.append(f"{folder}: no runs")
    results = []
    for number, args in enumerate(runs, 1):
        status_path = folder / f"run_{number}.status"
        log_path = folder / f"run_{number}.log"
        if not status_path.exists() or not log_path.exists():
            faults.append(f"{folder}: run {number} has no log")
            results.append(None)
            continue
        status, seconds, _ = status_path.read_text().split(" ", 2)
        log = log_path.read_text()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)(?: \((\d+) errors\))?$$", log, re.M)
        if not verdicts:
            faults.append(f"{folder}: run {number} has no verdict")
        found = {}
        for name, checks, errors, cycles in re.findall(r"part (\w+): (\d+) checks, (\d+) errors, (\d+) cycles", log):
            if name in found:
                faults.append(f"{folder}: run {number} reports part {name} twice")
            found[name] = (int(checks), int(errors), int(cycles))
        results.append({
            "args": " ".join(arg for arg in args.split() if not arg.startswith(("+cases=", "+max_errors="))),
            "status": int(status),
            "seconds": int(seconds),
            "verdict": verdicts[-1][0] if verdicts else "no verdict",
            "errors": int(verdicts[-1][1] or 0) if verdicts else 0,
            "parts": found,
            "cancel": re.findall(r"capture mend: IRQ_STATUS\.CANCELLED (\w+)", log),
        })
    return results

def whole(run):
    if run is None:
        return "no log"
    errors = f" ({run['errors']} errors)" if run["errors"] else ""
    return f"{run['verdict']}{errors}, exit {run['status']}, {run['seconds']} s"

def part(run, name):
    if run is None or name not in run["parts"]:
        return "not reported"
    checks, errors, cycles = run["parts"][name]
    result = "pass" if errors == 0 else f"fail ({errors} errors)"
    return f"{result}, {checks} checks, {cycles} cycles"

def outside(run):
    if run is None:
        return "no log"
    errors = run["errors"] - sum(errors for _, errors, _ in run["parts"].values())
    return "pass" if errors == 0 else f"fail ({errors} errors)"

for grade, cancel, same, title in grades:
    same = set(filter(None, same.split(",")))
    before = read_runs(root / grade / "unmended")
    after = read_runs(root / grade / "mended")
    for number in range(max(len(before), len(after))):
        run_before = before[number] if number < len(before) else None
        run_after = after[number] if number < len(after) else None
        args = (run_after or run_before or {"args": "?"})["args"]
        names = list(parts) + [name for run in (run_before, run_after) if run for name in run["parts"] if name not in parts]
        labels = [(f"{name} (mend)" if name in parts else name, name) for name in dict.fromkeys(names)]
        width = max(len(label) for label, _ in labels + [("(checks outside the parts)", "")])
        print(f"{title}, {args}")
        print(f"  {'part':<{width}}  {'unmended RTL':<44}  mended RTL")
        print(f"  {'(whole run)':<{width}}  {whole(run_before):<44}  {whole(run_after)}")
        print(f"  {'(checks outside the parts)':<{width}}  {outside(run_before):<44}  {outside(run_after)}")
        for label, name in labels:
            print(f"  {label:<{width}}  {part(run_before, name):<44}  {part(run_after, name)}")
        print()

        # The rest is judged by the check only
        for rtl, run in (("unmended", run_before), ("mended", run_after)):
            if run is None:
                continue
            where = f"{grade} {rtl} RTL, {args}"
            if run["cancel"] != [cancel]:
                faults.append(f"{where}: CANCELLED reported {run['cancel'] or 'nowhere'}, expected {cancel}")
            for name in parts:
                if name not in run["parts"]:
                    faults.append(f"{where}: part {name} not reported")
                elif rtl == "unmended" and name in same and run["parts"][name][1] != 0:
                    faults.append(f"{where}: part {name} fails before the mend, listed as the same on both")
                elif rtl == "unmended" and name not in same and run["parts"][name][1] == 0:
                    faults.append(f"{where}: part {name} passes before the mend")
            if rtl == "mended":
                if run["status"] != 0 or run["verdict"] != "PASS" or run["errors"] != 0:
                    faults.append(f"{where}: {whole(run)}")
                for name, (_, errors, _) in run["parts"].items():
                    if errors:
                        faults.append(f"{where}: part {name} fails with {errors} errors")

missing = [fault for fault in faults if fault.endswith(("no runs", "no log", "no verdict"))]
if mode == "record":
    for fault in missing:
        print(f"missing: {fault}")
    sys.exit(1 if missing else 0)
for fault in faults:
    print(f"FAULT {fault}")
print(f"capture-bench-check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
sys.exit(1 if faults else 0)
endef
export capture_bench_summary
