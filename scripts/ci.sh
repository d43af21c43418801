#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
results=$log_dir/results.txt
mkdir -p "$log_dir"
: > "$results"

# The lanes below run side by side and share the results file, so each step
# writes its line there with one short append.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=pass
  "$@" >"$log_dir/$name.log" 2>&1 || verdict=FAIL
  local line="$verdict $name ($((SECONDS - start)) s)"
  echo "$line" >> "$results"
  echo "$line"
}

verdict_ok() {
  # signoff exits 0 on PARTIAL and OPEN; the last line must be one of them
  local log=$1
  tail -n 1 "$log" | grep -Eq "SIGNOFF (PARTIAL|OPEN|PASS)"
}

signoff_step() {
  local name=$1
  shift
  "$@" >"$log_dir/$name.out" 2>&1
  local code=$?
  cat "$log_dir/$name.out"
  [ $code -eq 0 ] && verdict_ok "$log_dir/$name.out"
}

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------
# The six lanes share the machine's 15 cores. The top's mutants take most of
# the run, so they get the largest share, and the lanes beside them share the
# rest. The mutant runs and proofs are held by CPU-time limits, not by the
# clock, so a busier machine makes CI slower but changes no verdict.
top_cores=5
bench_cores=3
early_cores=2

# ----------------------------------------------------------------------------
# Shared inputs
# ----------------------------------------------------------------------------
# The cell list and the patched source copies are read by several lanes, and
# their make rules are not safe to run twice at once, so they come first.
step model_selftest python3 model/dpd_model.py --selftest
step cell_list_rejects_bad make cell-list-selftest
step eco1_source make eco1-source
step eco2_source make eco2-source build/grade_140gbd/dpd_ident_eco2.json
step grade_source make grade-140gbd-source
step low_power_source make low-power-source
step capture_source make capture-source low-power-designs

# ----------------------------------------------------------------------------
# Top bench, mutants and coverage
# ----------------------------------------------------------------------------
top_bench_lane() {
  step signoff_top_bench signoff_step signoff_top_bench signoff run signoff/dpd_ident.toml \
    --only lock,design,bench,mutants,coverage -j $top_cores --out build/ci/signoff_top
}

# ----------------------------------------------------------------------------
# Lock, design and bench of the other levels
# ----------------------------------------------------------------------------
bench_lane() {
  # Partition, with mutants and coverage
  step signoff_lane_bench signoff_step signoff_lane_bench signoff run signoff/dpd_lane.toml \
    --only lock,design,bench,mutants,coverage -j $bench_cores --out build/ci/signoff_lane

  # 130 GBd top with the capture mend
  step signoff_eco1_bench signoff_step signoff_eco1_bench signoff run signoff/dpd_ident_eco1.toml \
    --only lock,design,bench -j $bench_cores --out build/ci/signoff_eco1

  # Low-power derivative
  step signoff_lane_140gbd_lp_bench signoff_step signoff_lane_140gbd_lp_bench signoff run signoff/dpd_lane_140gbd_lp.toml \
    --only lock,design,bench -j $bench_cores --out build/ci/signoff_lane_140gbd_lp
  step signoff_top_140gbd_lp_bench signoff_step signoff_top_140gbd_lp_bench signoff run signoff/dpd_ident_140gbd_lp.toml \
    --only lock,design,bench -j $bench_cores --out build/ci/signoff_top_140gbd_lp

  # Capture mend tests, failing on the unmended RTL of both tops
  step capture_bench make capture-bench-check

  # 140 GBd grade
  step signoff_lane_140gbd_design signoff_step signoff_lane_140gbd_design signoff run signoff/dpd_lane_140gbd.toml \
    --only lock,design -j $bench_cores --out build/ci/signoff_lane_140gbd
  step signoff_top_140gbd_design signoff_step signoff_top_140gbd_design signoff run signoff/dpd_ident_140gbd.toml \
    --only lock,design -j $bench_cores --out build/ci/signoff_top_140gbd
}

# ----------------------------------------------------------------------------
# Partition flow through global placement and top synthesis
# ----------------------------------------------------------------------------
# The scan and reset simulations of both levels share one cell model file,
# which make writes on first use, so they stay in this lane.
flow_lane() {
  # Partition
  step lane_synth make synth-dpd_lane
  step lane_excluded_cells make excluded-dpd_lane
  step lane_global_place make gpl-dpd_lane
  step lane_floorplan_check make check-floorplan-dpd_lane
  step lane_equivalence make equivalence-dpd_lane
  step lane_vt_mix make vt-mix-dpd_lane
  step lane_scan_shift make scan-shift-dpd_lane
  step lane_scan_shift_rejects_broken make scan-shift-selftest-dpd_lane
  step lane_reset_xcheck make xcheck-dpd_lane

  # Top
  step top_synth make synth-dpd_ident
  step top_excluded_cells make excluded-dpd_ident
  step top_vt_mix make vt-mix-dpd_ident
  step top_reset_xcheck make xcheck-dpd_ident

  # Early sign-off
  step signoff_lane_early signoff_step signoff_lane_early signoff run signoff/dpd_lane.toml \
    --early build/dpd_lane/flow/2_1_gpl.def -j $early_cores --out build/ci/early_lane
  step signoff_top_early signoff_step signoff_top_early signoff run signoff/dpd_ident.toml \
    --early build/dpd_ident/synth/dpd_ident.v -j $early_cores --out build/ci/early_top
}

# ----------------------------------------------------------------------------
# 140 GBd partition flow and self-tests
# ----------------------------------------------------------------------------
# The grade's partition runs through detailed placement with its spare cells.
# The top's grade layout is left to make signoff, since it needs the routed
# partition.
grade_lane() {
  # 140 GBd partition
  step lane_140gbd_synth make synth-dpd_lane_140gbd
  step lane_140gbd_excluded_cells make excluded-dpd_lane_140gbd
  step lane_140gbd_global_place make gpl-dpd_lane_140gbd
  step lane_140gbd_detail_place make place-dpd_lane_140gbd
  step lane_140gbd_floorplan_check make check-floorplan-dpd_lane_140gbd
  step lane_140gbd_spare_check_rejects_bad make spare-check-selftest-dpd_lane_140gbd
  step lane_140gbd_spare_report_rejects_bad make spare-report-selftest
  step lane_140gbd_equivalence make equivalence-dpd_lane_140gbd
  step signoff_lane_140gbd_early signoff_step signoff_lane_140gbd_early signoff run signoff/dpd_lane_140gbd.toml \
    --early build/dpd_lane_140gbd/flow/2_1_gpl.def -j $early_cores --out build/ci/early_lane_140gbd

  # Self-tests
  step vt_mix_rejects_bad make vt-mix-selftest
  step clock_check_rejects_bad make clock-check-selftest
  step drc_markers_rejects_bad make drc-markers-selftest
  step drc_coverage_rejects_bad make drc-coverage-selftest
  step handoff_rejects_bad make handoff-selftest
  step handoff_sdc_rejects_bad make handoff-sdc-selftest
  step eco1_cases_rejects_bad make eco1-cases-selftest
  step abstracts_rejects_bad make compare-abstracts-selftest
  step ir_split_rejects_bad make ir-split-selftest
  step release_layouts_rejects_bad make release-layouts-selftest
  step gap_list_rejects_bad make gap-list-selftest
  step power_groups_rejects_bad make power-groups-selftest
  step memory_accesses_rejects_bad make low-power-access-selftest
}

# ----------------------------------------------------------------------------
# Early sign-off of the levels without a flow in CI
# ----------------------------------------------------------------------------
# The tops of the later releases and the low-power partition are judged on
# their synthesized netlists, two at a time.
early_level() {
  local level=$1
  local design=$2
  step ${level}_synth make synth-$level THREADS=$early_cores
  step signoff_${level}_early signoff_step signoff_${level}_early signoff run signoff/$level.toml \
    --early build/$level/synth/$design.v -j $early_cores --out build/ci/early_$level
}

early_lane() {
  early_level dpd_ident_eco1 dpd_ident
  early_level dpd_lane_140gbd_lp dpd_lane
}

early_lane_2() {
  early_level dpd_ident_140gbd dpd_ident
  early_level dpd_ident_140gbd_lp dpd_ident
}

# ----------------------------------------------------------------------------
# Lanes side by side
# ----------------------------------------------------------------------------
top_bench_lane &
bench_lane &
flow_lane &
grade_lane &
early_lane &
early_lane_2 &
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
failures=$(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$results")
for name in $failures; do
  echo
  echo "---- $name"
  tail -n 30 "$log_dir/$name.log"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed:" $failures
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
