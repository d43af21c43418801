# ============================================================================
# eco2_bench.mk : ECO2 bench on release 1.3's and the ECO2 RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Runs on both RTLs
# ----------------------------------------------------------------------------
# Every plusargs entry of the ECO2 grade description (with the copy's case
# folder and the grade's clock) runs the ECO2 bench on release 1.3's RTL,
# which is the ECO1 copy, and on the ECO2 copy, with no limit on errors so
# that every part reports. The two RTLs can run side by side with make -j2.
ECO2_BENCH         := $(ECO2)/bench
ECO2_BENCH_RUNS    := $(design_json_dpd_ident_140gbd_eco2)
ECO2_BENCH_RELEASE := $(design_json_dpd_ident_140gbd)

.PHONY: eco2-bench-on-release eco2-bench-on-eco2 eco2-bench-record
eco2-bench-on-release: $(ECO2_BENCH_RUNS) $(ECO2_BENCH_RELEASE)
	rm -rf $(ECO2_BENCH)/release_1.3
	mkdir -p $(ECO2_BENCH)/release_1.3
	python3 -c "$$eco_bench_inputs" $(ECO2_BENCH_RUNS) $(ECO2_BENCH_RELEASE) $(ECO2_BENCH)/release_1.3
	$(MAKE) --no-print-directory sim-bench-runs BENCH_DIR=$(ECO2_BENCH)/release_1.3 BENCH_ARGS=+max_errors=1000000

eco2-bench-on-eco2: $(ECO2_BENCH_RUNS)
	rm -rf $(ECO2_BENCH)/eco2
	mkdir -p $(ECO2_BENCH)/eco2
	python3 -c "$$eco_bench_inputs" $(ECO2_BENCH_RUNS) $(ECO2_BENCH_RUNS) $(ECO2_BENCH)/eco2
	$(MAKE) --no-print-directory sim-bench-runs BENCH_DIR=$(ECO2_BENCH)/eco2 BENCH_ARGS=+max_errors=1000000

eco2-bench-record: eco2-bench-on-release eco2-bench-on-eco2
	python3 -c "$$eco2_bench_summary" $(ECO2_BENCH) | tee $(ECO2_BENCH)/summary.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# One row for each run and one for each part, with the run's checks outside
# the parts as "(released tests)". A run that printed no verdict fails the
# summary.
define eco2_bench_summary
import glob, os, re, sys

root = sys.argv[1]
columns = (("release_1.3", "release 1.3 RTL"), ("eco2", "ECO2 RTL"))
results = {}
order = []
missing = []

def number(path):
    return int(re.search(r"run_(\d+)\.status$$", path).group(1))

for folder, _ in columns:
    for status_path in sorted(glob.glob(f"{root}/{folder}/run_*.status"), key=number):
        status, seconds, args = open(status_path).read().split(" ", 2)
        run = ",".join(arg.lstrip("+") for arg in args.split()
                       if not arg.startswith(("+cases=", "+period_ns=", "+max_errors=")))
        log = open(status_path[:-len(".status")] + ".log").read()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)(?: \((\d+) errors\))?", log, re.M)
        if not verdicts:
            missing.append(f"{folder} {run}")
            verdict, total = "no verdict", 0
        else:
            verdict, total = verdicts[-1][0], int(verdicts[-1][1] or 0)
        parts = re.findall(r"part (\w+): (\d+) checks, (\d+) errors, (\d+) cycles", log)
        rows = [("", (verdict, int(seconds))),
                ("(released tests)", (None, total - sum(int(errors) for _, _, errors, _ in parts), None))]
        rows += [(name, (int(checks), int(errors), int(cycles))) for name, checks, errors, cycles in parts]
        for name, value in rows:
            if (run, name) not in results:
                results[(run, name)] = {}
                order.append((run, name))
            results[(run, name)][folder] = value

def cell(name, value):
    if value is None:
        return "not run"
    if name == "":
        return f"{value[0]} in {value[1]} s"
    checks, errors, cycles = value
    result = "pass" if errors == 0 else f"fail ({errors} errors)"
    return result if checks is None else f"{result}, {checks} checks, {cycles} cycles"

width = max(len(run) for run, _ in order)
print(f"{'run':<{width}}  {'part':<36}  {columns[0][1]:<42}  {columns[1][1]}")
for run, name in order:
    values = results[(run, name)]
    print(f"{run:<{width}}  {name or '(whole run)':<36}  {cell(name, values.get(columns[0][0])):<42}  "
          f"{cell(name, values.get(columns[1][0]))}")
for entry in missing:
    print(f"no verdict: {entry}")
sys.exit(1 if missing else 0)
endef
export eco2_bench_summary
